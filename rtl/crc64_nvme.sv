// CRC-64 NVMe guard over 32-byte lines, in two pipeline stages.
module crc64_nvme (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_valid,               // a whole line enters stage 1
  input  logic         line_first,               // first line of a block
  input  logic [255:0] line,                     // byte k on bits 8k+7 to 8k, byte 0 first
  input  logic         prefix_valid,             // prefix step on the prefix line given on line, through both stages
  input  logic [1:0]   prefix_words,             // prefix length in 8-byte words, 1 to 3
  output logic [63:0]  crc                       // state before the final inversion
);

  // Reflected form of 0xAD93D23594C93659, since bits enter least significant first.
  localparam logic [63:0] POLY = 64'h9A6C9329AC4BC9B5;
  localparam logic [63:0] INIT = '1;

  // MATRICES
  function automatic logic [63:0] advance(logic [63:0] state, logic [255:0] data);
    logic [63:0] next;
    logic        feedback;
    next = state;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      feedback = next[0] ^ data[bit_index];
      next = {1'b0, next[63:1]};
      if (feedback) begin
        next = next ^ POLY;
      end
    end
    return next;
  endfunction

  function automatic logic [63:0][255:0] line_rows();
    logic [63:0][255:0] rows;
    logic [63:0]        column;
    for (int in_bit = 0; in_bit < 256; in_bit++) begin
      column = advance(64'h0, 256'(1) << in_bit);
      for (int out_bit = 0; out_bit < 64; out_bit++) begin
        rows[out_bit][in_bit] = column[out_bit];
      end
    end
    return rows;
  endfunction

  function automatic logic [63:0][63:0] state_rows();
    logic [63:0][63:0] rows;
    logic [63:0]       column;
    for (int in_bit = 0; in_bit < 64; in_bit++) begin
      column = advance(64'(1) << in_bit, '0);
      for (int out_bit = 0; out_bit < 64; out_bit++) begin
        rows[out_bit][in_bit] = column[out_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [63:0][255:0] LINE_ROWS = line_rows();
  localparam logic [63:0][63:0] STATE_ROWS = state_rows();

  // LANE INPUTS
  // A prefix step runs from a zero state with the state folded into the first eight prefix bytes, which fill lane 4 - prefix_words.
  // It takes both stages like a line, because the wide trees cannot also take the final sum in one cycle.
  logic [3:0][63:0] lane_in;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_in[lane] = line[64*lane +: 64];
      if (prefix_valid && lane != 0 && prefix_words == 2'(4 - lane)) begin
        lane_in[lane] = line[64*lane +: 64] ^ crc;
      end
    end
  end

  // STAGE 1 XOR TREES, ONE A LANE
  logic [3:0][63:0] lane_out;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar out_bit = 0; out_bit < 64; out_bit++) begin : g_out
      assign lane_out[lane][out_bit] = ^(lane_in[lane] & LINE_ROWS[out_bit][64*lane +: 64]);
    end
  end

  logic             stage_valid;
  logic             stage_first;
  logic             stage_zero;
  logic [3:0][63:0] partial;
  logic             partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (line_valid | prefix_valid | !rst_n),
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
      stage_valid <= line_valid | prefix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid || prefix_valid) begin
      stage_first <= line_first;
      stage_zero <= prefix_valid;
    end
  end

  // STAGE 2 STATE UPDATE
  logic [63:0] state_in;
  logic [63:0] state_term;
  logic [63:0] line_term;

  always_comb begin
    if (stage_zero) begin
      state_in = '0;
    end else if (stage_first) begin
      state_in = INIT;
    end else begin
      state_in = crc;
    end
  end

  assign line_term = partial[0] ^ partial[1] ^ partial[2] ^ partial[3];

  for (genvar out_bit = 0; out_bit < 64; out_bit++) begin : g_state
    assign state_term[out_bit] = ^(state_in & STATE_ROWS[out_bit]);
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      crc <= state_term ^ line_term;
    end
  end

endmodule
