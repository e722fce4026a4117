// Metadata ring of 128 words of 8 bytes, with its written and freed pointers.
module meta_staging
  import pembroke_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // WRITES
  input  logic                  wr,
  input  logic [5:0]            wr_even_addr,    // word 2a of the even macro
  input  logic [5:0]            wr_odd_addr,     // word 2a+1 of the odd macro
  input  logic [7:0]            wr_even_be,
  input  logic [7:0]            wr_odd_be,
  input  logic [63:0]           wr_even_data,
  input  logic [63:0]           wr_odd_data,
  input  logic                  wr_error,
  input  logic                  done,
  input  logic                  done_tag,        // 0: ID 30, 1: ID 31
  input  logic [META_OFF_W-1:0] done_end,

  // READS
  input  logic                  rd_valid,
  input  logic [6:0]            rd_word,
  output logic [63:0]           rd_lo,
  output logic [63:0]           rd_hi,

  // POINTERS AND ERRORS
  output logic [META_OFF_W:0]   written,
  output logic [META_WORDS-1:0] word_error,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [META_OFF_W:0]   head,            // bytes within a word do not matter here
  // verilator lint_on UNUSEDSIGNAL
  output logic [META_OFF_W:0]   freed
);

  // MACROS
  logic [5:0]  even_read_addr;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        odd_first;

  assign even_read_addr = rd_word[6:1] + {5'd0, rd_word[0]};

  sram_2p_64x64 u_even (
    .clk     (clk),
    .wr_en   (wr & !wr_error & (|wr_even_be)),
    .wr_addr (wr_even_addr),
    .wr_data (wr_even_data),
    .wr_be   (wr_even_be),
    .rd_en   (rd_valid),
    .rd_addr (even_read_addr),
    .rd_data (even_data)
  );

  sram_2p_64x64 u_odd (
    .clk     (clk),
    .wr_en   (wr & !wr_error & (|wr_odd_be)),
    .wr_addr (wr_odd_addr),
    .wr_data (wr_odd_data),
    .wr_be   (wr_odd_be),
    .rd_en   (rd_valid),
    .rd_addr (rd_word[6:1]),
    .rd_data (odd_data)
  );

  always_ff @(posedge clk) begin
    odd_first <= rd_word[0];
  end

  assign rd_lo = odd_first ? odd_data : even_data;
  assign rd_hi = odd_first ? even_data : odd_data;

  // WRITTEN POINTER IN ISSUE ORDER
  // A read may finish before the one issued ahead of it, so each tag keeps its end until its turn
  // comes. A read that finishes in its turn moves the pointer at once.
  logic [1:0]                  done_pending;
  logic [1:0][META_OFF_W-1:0]  done_offset;
  logic                        turn;
  logic                        turn_done;
  logic                        turn_direct;      // the read in turn ends in this cycle
  logic [META_OFF_W-1:0]       turn_end;
  logic                        turn_wraps;

  assign turn_direct = done & (done_tag == turn) & !done_pending[turn];
  assign turn_done = done_pending[turn] | turn_direct;
  assign turn_end = done_pending[turn] ? done_offset[turn] : done_end;
  assign turn_wraps = (turn_end <= written[META_OFF_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= '0;
      turn <= 1'b0;
      written <= '0;
    end else begin
      if (turn_done) begin
        written <= {written[META_OFF_W] ^ turn_wraps, turn_end};
        done_pending[turn] <= 1'b0;
        turn <= !turn;
      end
      if (done && !turn_direct) begin
        done_pending[done_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      done_offset[done_tag] <= done_end;
    end
  end

  // FREED POINTER
  // Freed stops at the start of the word that holds head, so that a partly consumed word is not
  // reserved again while its error bit may still belong to the older read.
  logic [META_OFF_W-3:0] freed_word;
  logic                  freeing;

  assign freeing = (freed_word != head[META_OFF_W:3]);
  assign freed = {freed_word, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_word <= '0;
    end else if (freeing) begin
      freed_word <= freed_word + 1'b1;
    end
  end

  // WORD ERROR BITS
  logic error_write;
  logic error_clk;

  assign error_write = freeing | (wr & wr_error);

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_write | !rst_n),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      word_error <= '0;
    end else begin
      if (freeing) begin
        word_error[freed_word[META_OFF_W-4:0]] <= 1'b0;
      end
      if (wr && wr_error && (|wr_even_be)) begin
        word_error[{wr_even_addr, 1'b0}] <= 1'b1;
      end
      if (wr && wr_error && (|wr_odd_be)) begin
        word_error[{wr_odd_addr, 1'b1}] <= 1'b1;
      end
    end
  end

endmodule
