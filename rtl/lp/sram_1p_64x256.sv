// Single-port 64x256 memory, clocked only when accessed.
module sram_1p_64x256 (
  input  logic         clk,
  input  logic         en,
  input  logic         wr_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  // CLOCK GATE
  // The test enable is tied low: no flop sits behind this gate, and in shift mode the macro then
  // takes exactly the edges on which an ungated macro would act.
  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  // MACRO
  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (en),
    .we_in  (wr_en),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
