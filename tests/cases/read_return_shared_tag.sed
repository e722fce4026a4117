# Failed bits out of the tag loop
/^            data_failed\[tag\] <= 1'b[01];$/d

# The failed bits get a loop of their own whose tag compare is stuck at 1, so that any beat sets
# or clears the bit of every tag while the beat counts stay per tag.
/^      if (port_meta) begin$/i\
      for (int tag = 0; tag < NUM_TAGS; tag++) begin\
        if (1'b1) begin\
          if (port_last) begin\
            data_failed[tag] <= 1'b0;\
          end else if (beat_failed) begin\
            data_failed[tag] <= 1'b1;\
          end\
        end\
      end
