// Two-port 64x64 register file with byte write enables, each port clocked only when accessed.
module sram_2p_64x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_be,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  // CLOCK GATES
  // The test enables are tied low: no flop sits behind these gates, and in shift mode the macro
  // then takes exactly the edges on which an ungated macro would act.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (1'b0),
    .gclk        (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (1'b0),
    .gclk        (read_clk)
  );

  // MACRO
  logic [63:0] bit_mask;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign bit_mask[8*byte_index +: 8] = {8{wr_be[byte_index]}};
  end

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (bit_mask),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
