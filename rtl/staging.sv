// Staging ring of 256 lines of 32 bytes, held in eight two-port macros.
module staging (
  input  logic         clk,
  input  logic         rst_n,

  // WRITES
  input  logic         wr_even,
  input  logic [6:0]   wr_even_line,             // even line 2n is word n of the even macros
  input  logic [31:0]  wr_even_be,
  input  logic         wr_odd,
  input  logic [6:0]   wr_odd_line,              // odd line 2n+1 is word n of the odd macros
  input  logic [31:0]  wr_odd_be,
  input  logic [255:0] wr_data,

  // READS
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_line,
  output logic [255:0] rd_data
);

  // READ AND WRITE OF ONE LINE
  // The request waits while its line is written, because the macro returns X for a word read and written at once.
  logic even_clash;
  logic odd_clash;
  logic read_even;
  logic read_odd;
  logic odd_selected;

  assign even_clash = wr_even & !rd_line[0] & (rd_line[7:1] == wr_even_line);
  assign odd_clash = wr_odd & rd_line[0] & (rd_line[7:1] == wr_odd_line);
  assign rd_ready = rst_n & !even_clash & !odd_clash;
  assign read_even = rd_valid & rd_ready & !rd_line[0];
  assign read_odd = rd_valid & rd_ready & rd_line[0];

  always_ff @(posedge clk) begin
    odd_selected <= rd_line[0];
  end

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] even_data;
    logic [63:0] odd_data;

    sram_2p_128x64 u_even (
      .clk     (clk),
      .wr_en   (wr_even & (|wr_even_be[8*lane +: 8])),
      .wr_addr (wr_even_line),
      .wr_data (wr_data[64*lane +: 64]),
      .wr_be   (wr_even_be[8*lane +: 8]),
      .rd_en   (read_even),
      .rd_addr (rd_line[7:1]),
      .rd_data (even_data)
    );

    sram_2p_128x64 u_odd (
      .clk     (clk),
      .wr_en   (wr_odd & (|wr_odd_be[8*lane +: 8])),
      .wr_addr (wr_odd_line),
      .wr_data (wr_data[64*lane +: 64]),
      .wr_be   (wr_odd_be[8*lane +: 8]),
      .rd_en   (read_odd),
      .rd_addr (rd_line[7:1]),
      .rd_data (odd_data)
    );

    assign rd_data[64*lane +: 64] = odd_selected ? odd_data : even_data;
  end

endmodule
