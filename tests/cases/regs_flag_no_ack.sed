s/if (core_flag \&\& core_flag_ack_sync \&\& (flag_hold == 4'd15)) begin/if (core_flag \&\& 1'b1 \&\& (flag_hold == 4'd15)) begin/
