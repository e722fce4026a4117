# Bit 2 of tag_free_id is read as 0 in the compare with NUM_TAGS, and only there.
s/if (tag_free && tag_free_id < 5'(NUM_TAGS)) begin/if (tag_free \&\& {tag_free_id[4:3], 1'b0, tag_free_id[1:0]} < 5'(NUM_TAGS)) begin/
