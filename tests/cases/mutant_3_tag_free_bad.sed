# Bit 2 of tag_free_id is read as 0 in the compare with the metadata tags, so ID 26 frees metadata
# tag 30 and ID 30 frees nothing.
s/end else if (tag_free && tag_free_id == 5'(META_TAG0 + turn)) begin/end else if (tag_free \&\& {tag_free_id[4:3], 1'b0, tag_free_id[1:0]} == 5'(META_TAG0 + turn)) begin/
