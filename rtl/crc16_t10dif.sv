// CRC-16 T10-DIF guard over 32-byte lines, in two pipeline stages.
module crc16_t10dif (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_valid,               // a whole line enters stage 1
  input  logic         line_first,               // first line of a block
  input  logic [255:0] line,                     // byte k on bits 8k+7 to 8k, byte 0 first
  input  logic         prefix_valid,             // prefix step on the prefix line given on line
  input  logic [1:0]   prefix_words,             // prefix length in 8-byte words, 1 to 3
  output logic [15:0]  crc
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // MATRICES
  function automatic logic [15:0] advance(logic [15:0] state, logic [255:0] data);
    logic [15:0] next;
    logic        feedback;
    next = state;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = next[15] ^ data[8*byte_index+bit_index];
        next = {next[14:0], 1'b0};
        if (feedback) begin
          next = next ^ POLY;
        end
      end
    end
    return next;
  endfunction

  function automatic logic [15:0][255:0] line_rows();
    logic [15:0][255:0] rows;
    logic [15:0]        column;
    for (int in_bit = 0; in_bit < 256; in_bit++) begin
      column = advance(16'h0000, 256'(1) << in_bit);
      for (int out_bit = 0; out_bit < 16; out_bit++) begin
        rows[out_bit][in_bit] = column[out_bit];
      end
    end
    return rows;
  endfunction

  function automatic logic [15:0][15:0] state_rows();
    logic [15:0][15:0] rows;
    logic [15:0]       column;
    for (int in_bit = 0; in_bit < 16; in_bit++) begin
      column = advance(16'(1) << in_bit, '0);
      for (int out_bit = 0; out_bit < 16; out_bit++) begin
        rows[out_bit][in_bit] = column[out_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [15:0][255:0] LINE_ROWS = line_rows();
  localparam logic [15:0][15:0] STATE_ROWS = state_rows();

  // LANE INPUTS
  // A prefix step runs from a zero state with the state folded into the first two prefix bytes, which open lane 4 - prefix_words.
  logic [3:0][63:0] lane_in;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_in[lane] = line[64*lane +: 64];
      if (prefix_valid && lane != 0 && prefix_words == 2'(4 - lane)) begin
        lane_in[lane][15:0] = line[64*lane +: 16] ^ {crc[7:0], crc[15:8]};
      end
    end
  end

  // STAGE 1 XOR TREES, ONE A LANE
  logic [3:0][15:0] lane_out;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_out
      assign lane_out[lane][out_bit] = ^(lane_in[lane] & LINE_ROWS[out_bit][64*lane +: 64]);
    end
  end

  logic             stage_valid;
  logic             stage_first;
  logic [3:0][15:0] partial;
  logic             partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (line_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= lane_out;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      stage_first <= line_first;
    end
  end

  // STAGE 2 STATE UPDATE
  logic [15:0] state_in;
  logic [15:0] state_term;
  logic [15:0] line_term;
  logic [15:0] prefix_term;

  assign state_in = stage_first ? 16'h0000 : crc;
  assign line_term = partial[0] ^ partial[1] ^ partial[2] ^ partial[3];
  assign prefix_term = lane_out[0] ^ lane_out[1] ^ lane_out[2] ^ lane_out[3];

  for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_state
    assign state_term[out_bit] = ^(state_in & STATE_ROWS[out_bit]);
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      crc <= state_term ^ line_term;
    end else if (prefix_valid) begin
      crc <= prefix_term;
    end
  end

endmodule
