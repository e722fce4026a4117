# Bit 3 of the next flag hold count is stuck at 1 out of reset, so the count runs 9 to 15.
/^        flag_hold <= flag_hold + 4'd1;$/{
n
a\
      flag_hold[3] <= 1'b1;
}
