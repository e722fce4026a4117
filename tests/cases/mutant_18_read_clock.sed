# Applied to both staging.sv and lib/sram_2p_128x64.sv. The wrapper takes a parameter that inverts
# the macro's read clock, and staging sets it for the even macro of lane 3 alone.
s/^module sram_2p_128x64 (/module sram_2p_128x64 #(\
  parameter bit READ_CLOCK_INVERTED = 1'b0\
) (/
s/^    \.rclk      (clk),/    .rclk      (READ_CLOCK_INVERTED ? !clk : clk),/
s/^    sram_2p_128x64 u_even (/    sram_2p_128x64 #(.READ_CLOCK_INVERTED(lane == 3)) u_even (/
