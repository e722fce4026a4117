module read_return_tb;
  import pembroke_pkg::*;

  localparam int TIMEOUT_CYCLES = 2000;
  localparam int RETURN_CYCLES = 4;            // from the R handshake to rec_update

  localparam logic [4:0] TAG_A = 5'd3;
  localparam logic [4:0] TAG_B = 5'd12;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] EXOKAY = 2'd1;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // R CHANNEL
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [4:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = OKAY;
  logic         axi_rlast = 1'b0;

  // TAG TABLE MODEL
  // Entries of unused IDs read 0, as in the tag table.
  tag_entry_t  tag_table [32];
  logic [4:0]  tag_lookup_id;
  tag_entry_t  tag_lookup;

  assign tag_lookup = tag_table[tag_lookup_id];

  initial begin
    for (int id = 0; id < 32; id++) begin
      tag_table[id] = '0;
    end
  end

  task automatic issue(input logic [4:0] id, input logic [REC_W-1:0] rec, input logic [STG_OFF_W-1:0] start,
                       input logic [8:0] len, input logic [4:0] addr_low);
    tag_table[id] = '{rec: rec, start: start, len: len, addr_low: addr_low};
  endtask

  // DEVICE UNDER TEST
  logic        rec_update_valid;
  rec_update_t rec_update;
  logic        stg_wr_even;
  logic        stg_wr_odd;

  read_return dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .tag_lookup_id     (tag_lookup_id),
    .tag_lookup        (tag_lookup),
    .tag_free          (),
    .tag_free_id       (),
    .rec_update_valid  (rec_update_valid),
    .rec_update        (rec_update),
    .soon_valid        (),
    .soon_rec          (),
    .stg_wr_even       (stg_wr_even),
    .stg_wr_even_line  (),
    .stg_wr_even_be    (),
    .stg_wr_odd        (stg_wr_odd),
    .stg_wr_odd_line   (),
    .stg_wr_odd_be     (),
    .stg_wr_data       (),
    .meta_wr           (),
    .meta_wr_even_addr (),
    .meta_wr_odd_addr  (),
    .meta_wr_even_be   (),
    .meta_wr_odd_be    (),
    .meta_wr_even_data (),
    .meta_wr_odd_data  (),
    .meta_wr_error     (),
    .meta_done         (),
    .meta_done_tag     (),
    .meta_done_end     ()
  );

  // BEATS SENT
  typedef struct {
    string            name;
    int               cycle;
    logic [REC_W-1:0] rec;
    int               written;
    logic             last;
    logic             error;
  } beat_t;

  beat_t expected [$];
  int    cycle;
  int    sent;
  int    checked;
  int    mismatches;
  string phase;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic mismatch(input string message);
    mismatches++;
    $display("read_return_tb: %s", message);
  endtask

  // Inputs change at the falling edge, so that each beat is taken at the next rising edge.
  task automatic send(input string name, input logic [4:0] id, input logic [1:0] resp, input logic last,
                      input int written, input logic error);
    axi_rvalid = 1'b1;
    axi_rid = id;
    axi_rresp = resp;
    axi_rlast = last;
    axi_rdata = {32{8'(sent + 1)}};
    expected.push_back('{name: {phase, ", ", name}, cycle: cycle, rec: tag_table[id].rec,
                         written: written, last: last, error: error});
    sent++;
    @(negedge clk);
    axi_rvalid = 1'b0;
    axi_rresp = OKAY;
    axi_rlast = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // PROGRESS CHECK
  // A failed beat must write nothing to staging, and a good one must write at least one line.
  always @(negedge clk) begin
    if (rst_n && rec_update_valid) begin
      if (expected.size() == 0) begin
        mismatch($sformatf("rec_update for record %0d with no beat sent", rec_update.rec));
      end else begin
        automatic beat_t beat = expected.pop_front();
        automatic logic write = stg_wr_even | stg_wr_odd;
        checked++;
        if (cycle != beat.cycle + RETURN_CYCLES) begin
          mismatch($sformatf("%s: rec_update %0d cycles after the beat, expected %0d", beat.name,
                             cycle - beat.cycle, RETURN_CYCLES));
        end
        if (rec_update.rec != beat.rec) begin
          mismatch($sformatf("%s: record %0d, expected %0d", beat.name, rec_update.rec, beat.rec));
        end
        if (rec_update.error != beat.error) begin
          mismatch($sformatf("%s: error %0b, expected %0b", beat.name, rec_update.error, beat.error));
        end
        if (rec_update.last != beat.last) begin
          mismatch($sformatf("%s: last %0b, expected %0b", beat.name, rec_update.last, beat.last));
        end
        if (int'(rec_update.written) != beat.written) begin
          mismatch($sformatf("%s: written %0d, expected %0d", beat.name, rec_update.written, beat.written));
        end
        if (write != !beat.error) begin
          mismatch($sformatf("%s: staging write %0b, expected %0b", beat.name, write, !beat.error));
        end
      end
    end
  end

  // TIMEOUT
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("read_return_tb: FAIL, no end after %0d cycles", TIMEOUT_CYCLES);
    $fatal(1);
  end

  // DIRECTED READS
  initial begin
    idle(4);
    rst_n = 1'b1;
    idle(1);
    if (axi_rready !== 1'b1) begin
      mismatch("axi_rready is not high after reset");
    end

    // Middle beat of A fails
    // Tag B's beats interleave with A's, and B's last beat comes before the last two of A.
    phase = "A fails, B interleaved";
    issue(TAG_A, 6'd10, 13'h0200, 9'd160, 5'd0);
    issue(TAG_B, 6'd11, 13'h0484, 9'd120, 5'd4);
    send("A beat 0", TAG_A, OKAY, 1'b0, 32, 1'b0);
    send("B beat 0", TAG_B, OKAY, 1'b0, 28, 1'b0);
    send("A beat 1", TAG_A, SLVERR, 1'b0, 32, 1'b1);
    send("B beat 1", TAG_B, OKAY, 1'b0, 60, 1'b0);
    send("A beat 2", TAG_A, OKAY, 1'b0, 32, 1'b1);
    send("B beat 2", TAG_B, EXOKAY, 1'b0, 92, 1'b0);
    send("B beat 3", TAG_B, OKAY, 1'b1, 120, 1'b0);
    send("A beat 3", TAG_A, OKAY, 1'b0, 32, 1'b1);
    send("A beat 4", TAG_A, EXOKAY, 1'b1, 32, 1'b1);
    idle(4);

    // First beat of B fails
    // Tag A is issued again after its failed read and must start clean.
    phase = "B fails, A issued again";
    issue(TAG_A, 6'd12, 13'h0600, 9'd96, 5'd0);
    issue(TAG_B, 6'd13, 13'h0700, 9'd64, 5'd0);
    send("B beat 0", TAG_B, DECERR, 1'b0, 0, 1'b1);
    send("A beat 0", TAG_A, OKAY, 1'b0, 32, 1'b0);
    send("B beat 1", TAG_B, OKAY, 1'b1, 0, 1'b1);
    send("A beat 1", TAG_A, OKAY, 1'b0, 64, 1'b0);
    send("A beat 2", TAG_A, OKAY, 1'b1, 96, 1'b0);
    idle(4);

    // Both tags issued again
    phase = "both issued again";
    issue(TAG_A, 6'd14, 13'h0800, 9'd32, 5'd0);
    issue(TAG_B, 6'd15, 13'h0900, 9'd32, 5'd0);
    send("B beat 0", TAG_B, OKAY, 1'b1, 32, 1'b0);
    send("A beat 0", TAG_A, OKAY, 1'b1, 32, 1'b0);
    idle(RETURN_CYCLES + 4);

    // Every data tag beside another
    // Each tag has a read in flight while its partner fails and ends, and then fails while its
    // partner runs to its last beat, so that a failed bit that any other tag can set or clear
    // shows on the tag's own beats.
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      automatic logic [4:0] own = 5'(tag);
      automatic logic [4:0] partner = 5'((tag + 1) % NUM_TAGS);
      automatic logic [STG_OFF_W-1:0] own_start = STG_OFF_W'(tag * 256);
      automatic logic [STG_OFF_W-1:0] partner_start = STG_OFF_W'(tag * 256 + 128);

      phase = $sformatf("tag %0d beside failing tag %0d", own, partner);
      issue(own, REC_W'(tag), own_start, 9'd96, 5'd0);
      issue(partner, REC_W'(tag + 32), partner_start, 9'd96, 5'd0);
      send("own beat 0", own, OKAY, 1'b0, 32, 1'b0);
      send("partner beat 0", partner, SLVERR, 1'b0, 0, 1'b1);
      send("own beat 1", own, OKAY, 1'b0, 64, 1'b0);
      send("partner beat 1", partner, OKAY, 1'b0, 0, 1'b1);
      send("partner beat 2", partner, OKAY, 1'b1, 0, 1'b1);
      send("own beat 2", own, OKAY, 1'b1, 96, 1'b0);

      phase = $sformatf("tag %0d failing beside tag %0d", own, partner);
      issue(own, REC_W'(tag), own_start, 9'd96, 5'd0);
      issue(partner, REC_W'(tag + 32), partner_start, 9'd96, 5'd0);
      send("own beat 0", own, DECERR, 1'b0, 0, 1'b1);
      send("partner beat 0", partner, OKAY, 1'b0, 32, 1'b0);
      send("partner beat 1", partner, OKAY, 1'b0, 64, 1'b0);
      send("partner beat 2", partner, OKAY, 1'b1, 96, 1'b0);
      send("own beat 1", own, OKAY, 1'b0, 0, 1'b1);
      send("own beat 2", own, OKAY, 1'b1, 0, 1'b1);
      idle(2);
    end
    idle(RETURN_CYCLES + 4);

    // RESULT
    if (expected.size() != 0) begin
      mismatch($sformatf("%0d beats gave no rec_update", expected.size()));
    end
    if (mismatches == 0 && checked == sent) begin
      $display("read_return_tb: PASS");
      $finish;
    end else begin
      $display("read_return_tb: FAIL, %0d mismatches, %0d of %0d beats checked", mismatches, checked, sent);
      $fatal(1);
    end
  end

endmodule
