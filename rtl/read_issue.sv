// Read issue: tag allocation, ring space checks, reseq records and the AR channel.
module read_issue
  import pembroke_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUEST FROM THE WALKER
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic                  rd_meta,
  input  logic                  rd_stop,
  input  logic [1:0]            rd_reason,
  input  logic [63:0]           rd_addr,
  input  logic [8:0]            rd_len,
  input  logic [31:0]           rd_key,
  input  logic [STG_OFF_W-1:0]  rd_offset,
  input  logic                  rd_cmd_last,
  input  logic [META_OFF_W:0]   rd_meta_tail,
  output logic                  meta_room,
  input  logic [STG_OFF_W:0]    stg_tail,
  input  logic [META_OFF_W:0]   meta_tail,

  // RING POINTERS
  input  logic [STG_OFF_W:0]    stg_head,
  input  logic [META_OFF_W:0]   meta_freed,

  // RESEQ RECORDS
  output logic                  rec_push,
  output rec_t                  rec_push_data,
  input  logic [REC_W-1:0]      rec_tail,
  input  logic [REC_W:0]        rec_free,

  // TAGS
  input  logic [4:0]            tag_lookup_id,
  output tag_entry_t            tag_lookup,
  input  logic                  tag_free,
  input  logic [4:0]            tag_free_id,

  // AXI4 READ ADDRESS
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [4:0]            axi_arid,
  output logic [63:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arlock,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  output logic [3:0]            axi_arqos,
  output logic [31:0]           axi_aruser
);

  localparam int STG_BYTES = 1 << STG_OFF_W;
  localparam int META_BYTES = 1 << META_OFF_W;

  // LOCAL COPIES OF THE FAR POINTERS
  // Both pointers only move forward, so a copy one cycle old gives a safe space check and keeps the wire from reseq and meta_staging off the request path.
  logic [STG_OFF_W:0]  stg_head_q;
  logic [META_OFF_W:0] meta_freed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_head_q <= '0;
      meta_freed_q <= '0;
    end else begin
      stg_head_q <= stg_head;
      meta_freed_q <= meta_freed;
    end
  end

  // RING SPACE
  // stg_tail and meta_tail already include the bytes of the request on rd_*.
  logic [STG_OFF_W:0]  stg_used;
  logic [META_OFF_W:0] meta_used;
  logic                stg_ok;
  logic                meta_space_ok;
  logic                meta_space_ahead;

  assign stg_used = stg_tail - stg_head_q;
  assign meta_used = meta_tail - meta_freed_q;
  assign stg_ok = stg_used <= (STG_OFF_W + 1)'(STG_BYTES);
  assign meta_space_ok = meta_used <= (META_OFF_W + 1)'(META_BYTES);
  assign meta_space_ahead = meta_used <= (META_OFF_W + 1)'(META_BYTES - 256);

  // DATA TAG FREE LIST
  logic [NUM_TAGS-1:0] tag_idle;                 // 1: data tag free
  logic [NUM_TAGS-1:0] tag_idle_soon;
  logic [4:0]          tag_pick;
  logic                tag_pick_valid;
  logic [4:0]          tag_first;

  always_comb begin
    tag_idle_soon = tag_idle;
    if (tag_free && tag_free_id < 5'(NUM_TAGS)) begin
      tag_idle_soon[tag_free_id] = 1'b1;
    end
  end

  always_comb begin
    tag_first = '0;
    for (int index = NUM_TAGS - 1; index >= 0; index--) begin
      if (tag_idle_soon[index]) begin
        tag_first = 5'(index);
      end
    end
  end

  // METADATA TAGS
  logic       meta_turn;                         // 0: ID 30 is next, 1: ID 31
  logic [1:0] meta_busy;
  logic       meta_tag_ok;

  assign meta_tag_ok = !meta_busy[meta_turn];

  // RECORDS
  // A record pushed in the last two cycles may not show in rec_free yet.
  logic       push_recent;
  logic [1:0] push_pending;
  logic       rec_ok;

  assign push_pending = 2'(rec_push) + 2'(push_recent);
  assign rec_ok = rec_free > (REC_W + 1)'(push_pending);

  // ACCEPT
  logic arvalid_q;
  logic accept;
  logic accept_read;

  // A read waits for the AR register to empty, so reads are accepted at most every other cycle.
  always_comb begin
    rd_ready = 1'b0;
    if (rd_valid) begin
      if (rd_stop) begin
        rd_ready = rec_ok;
      end else if (rd_meta) begin
        rd_ready = !arvalid_q && meta_tag_ok && meta_space_ok;
      end else begin
        rd_ready = !arvalid_q && tag_pick_valid && rec_ok && stg_ok;
      end
    end
  end

  assign accept = rd_valid && rd_ready;
  assign accept_read = accept && !rd_stop;

  // Low while a metadata read is on rd_*, whose tag and ring bytes are not yet counted here.
  assign meta_room = meta_tag_ok && meta_space_ahead && !(rd_valid && rd_meta);

  // AR REGISTER
  logic [4:0]  arid_q;
  logic [63:0] araddr_q;
  logic [7:0]  arlen_q;
  logic        armeta_q;
  logic [31:0] aruser_q;
  logic [4:0]  issue_id;
  logic [7:0]  data_beats;                       // beats minus one
  logic [7:0]  meta_beats;

  assign issue_id = rd_meta ? 5'(META_TAG0) + 5'(meta_turn) : tag_pick;
  assign data_beats = 8'((9'(rd_addr[4:0]) + rd_len - 9'd1) >> 5);
  assign meta_beats = 8'((9'(rd_addr[2:0]) + rd_len - 9'd1) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (accept_read) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_read) begin
      arid_q <= issue_id;
      araddr_q <= rd_addr;
      arlen_q <= rd_meta ? meta_beats : data_beats;
      armeta_q <= rd_meta;
      aruser_q <= rd_key;
    end
  end

  assign axi_arvalid = arvalid_q && rst_n;
  assign axi_arid = arid_q;
  assign axi_araddr = araddr_q;
  assign axi_arlen = arlen_q;
  assign axi_arsize = armeta_q ? 3'd3 : 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'd0;
  assign axi_aruser = aruser_q;

  // TAG STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_idle <= '1;
      tag_pick <= '0;
      tag_pick_valid <= 1'b0;
      meta_turn <= 1'b0;
      meta_busy <= '0;
    end else begin
      tag_idle <= tag_idle_soon;
      if (accept_read && !rd_meta) begin
        tag_idle[tag_pick] <= 1'b0;
      end

      // The pick can name the tag taken in this cycle, but the AR register is then full and no read is accepted in the next cycle.
      tag_pick <= tag_first;
      tag_pick_valid <= |tag_idle_soon;

      if (accept_read && rd_meta) begin
        meta_turn <= !meta_turn;
      end
      for (int turn = 0; turn < 2; turn++) begin
        if (accept_read && rd_meta && meta_turn == turn[0]) begin
          meta_busy[turn] <= 1'b1;
        end else if (tag_free && tag_free_id == 5'(META_TAG0 + turn)) begin
          meta_busy[turn] <= 1'b0;
        end
      end
    end
  end

  // RESEQ PUSH AND TAG TABLE WRITE
  // Both happen in the cycle after the accept, in which the AR register is already valid but no beat of the read can have returned.
  logic                 push_q;
  logic                 write_q;
  rec_t                 push_data_q;
  logic [STG_OFF_W-1:0] issue_start;
  logic [8:0]           issue_len;
  tag_entry_t           table_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      write_q <= 1'b0;
      push_recent <= 1'b0;
    end else begin
      push_q <= accept && !rd_meta;
      write_q <= accept_read;
      push_recent <= push_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      push_data_q.stop <= rd_stop;
      push_data_q.reason <= rd_stop ? rd_reason : STOP_NONE;
      push_data_q.start <= rd_offset;
      push_data_q.len <= rd_stop ? 9'd0 : rd_len;
      push_data_q.cmd_last <= rd_cmd_last;
      push_data_q.meta_tail <= rd_meta_tail;
      issue_start <= rd_offset;
      issue_len <= rd_len;
    end
  end

  assign rec_push = push_q;
  assign rec_push_data = push_data_q;

  assign table_entry.rec = armeta_q ? '0 : rec_tail;
  assign table_entry.start = issue_start;
  assign table_entry.len = issue_len;
  assign table_entry.addr_low = araddr_q[4:0];

  tag_table u_tag_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_en     (write_q),
    .wr_id     (arid_q),
    .wr_entry  (table_entry),
    .lookup_id (tag_lookup_id),
    .lookup    (tag_lookup)
  );

endmodule
