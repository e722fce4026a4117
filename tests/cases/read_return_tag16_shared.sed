# Failed bits out of the tag loop
/^            data_failed\[tag\] <= 1'b[01];$/d

# The failed bits get a loop of their own in which the compare of tag 16 alone is stuck at 1, so
# that any beat sets or clears the bit of tag 16 while the beat counts stay per tag.
/^      if (port_meta) begin$/i\
      for (int tag = 0; tag < NUM_TAGS; tag++) begin\
        if ((port_id == 5'(tag)) || (tag == 16)) begin\
          if (port_last) begin\
            data_failed[tag] <= 1'b0;\
          end else if (beat_failed) begin\
            data_failed[tag] <= 1'b1;\
          end\
        end\
      end
