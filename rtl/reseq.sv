// Resequencer: drains staging lines in read issue order as items for the protection engine.
module reseq
  import pembroke_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // RECORDS
  input  logic                  rec_push,
  // verilator lint_off UNUSEDSIGNAL
  input  rec_t                  rec_push_data,   // start is implied, since records are contiguous in staging
  // verilator lint_on UNUSEDSIGNAL
  output logic [REC_W-1:0]      rec_tail,
  output logic [REC_W:0]        rec_free,
  input  logic                  update_valid,
  input  rec_update_t           update,
  input  logic [1:0]            soon_valid,      // data beats written in the next two cycles
  input  logic [1:0][REC_W-1:0] soon_rec,

  // STAGING READS
  output logic                  stg_rd_valid,
  input  logic                  stg_rd_ready,
  output logic [7:0]            stg_rd_line,
  input  logic [255:0]          stg_rd_data,
  output logic [STG_OFF_W:0]    stg_head,
  output logic                  last_pushed,     // a command's last record is queued whose last item has not been taken

  // ITEMS
  output logic                  item_valid,
  input  logic                  item_ready,
  output logic                  item_stop,
  output logic [1:0]            item_reason,
  output logic                  item_error,
  output logic [4:0]            item_lo,
  output logic [5:0]            item_hi,
  output logic [255:0]          item_data,
  output logic                  item_cmd_last,
  output logic [META_OFF_W:0]   item_meta_tail
);

  // RECORD FIELDS
  typedef struct packed {
    logic                  stop;
    logic [1:0]            reason;
    logic [8:0]            len;
    logic                  cmd_last;
    logic [META_OFF_W:0]   meta_tail;
  } rec_fixed_t;

  typedef struct packed {
    logic [8:0] written;
    logic       last;
    logic       error;
  } rec_progress_t;

  typedef struct packed {
    logic                  stop;
    logic [1:0]            reason;
    logic                  error;
    logic [4:0]            lo;
    logic [5:0]            hi;
    logic                  cmd_last;
    logic [META_OFF_W:0]   meta_tail;
  } item_fields_t;

  rec_fixed_t    push_fixed;
  rec_progress_t update_progress;

  assign push_fixed.stop = rec_push_data.stop;
  assign push_fixed.reason = rec_push_data.reason;
  assign push_fixed.len = rec_push_data.len;
  assign push_fixed.cmd_last = rec_push_data.cmd_last;
  assign push_fixed.meta_tail = rec_push_data.meta_tail;
  assign update_progress.written = update.written;
  assign update_progress.last = update.last;
  assign update_progress.error = update.error;

  // RING POINTERS
  logic [REC_W-1:0] head_index;
  logic [REC_W-1:0] next_index;                  // head + 1
  logic [REC_W-1:0] third_index;                 // head + 2
  logic [REC_W-1:0] tail_index;
  logic [REC_W:0]   count;
  logic             head_valid;
  logic             next_valid;
  logic             third_valid;
  logic             retire;

  assign rec_tail = tail_index;
  assign head_valid = (count != '0);
  assign next_valid = (count > (REC_W + 1)'(1));
  assign third_valid = (count > (REC_W + 1)'(2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      next_index <= REC_W'(1);
      third_index <= REC_W'(2);
      tail_index <= '0;
      count <= '0;
      rec_free <= (REC_W + 1)'(REC_NUM);
    end else begin
      if (retire) begin
        head_index <= next_index;
        next_index <= third_index;
        third_index <= third_index + 1'b1;
      end
      if (rec_push) begin
        tail_index <= tail_index + 1'b1;
      end
      if (rec_push && !retire) begin
        count <= count + 1'b1;
        rec_free <= rec_free - 1'b1;
      end else if (retire && !rec_push) begin
        count <= count - 1'b1;
        rec_free <= rec_free + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rec_push && rec_free == '0));
    end
  end

  // COMMANDS WHOSE LAST RECORD IS QUEUED
  logic [REC_W:0] last_count;

  assign last_pushed = (last_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_count <= '0;
    end else if (rec_push && rec_push_data.cmd_last && !(item_valid && item_ready && item_cmd_last)) begin
      last_count <= last_count + 1'b1;
    end else if (!(rec_push && rec_push_data.cmd_last) && item_valid && item_ready && item_cmd_last) begin
      last_count <= last_count - 1'b1;
    end
  end

  // RECORD TABLE
  rec_fixed_t    table_fixed [REC_NUM];
  rec_progress_t table_progress [REC_NUM];

  for (genvar entry = 0; entry < REC_NUM; entry++) begin : g_entry
    logic          fixed_write;
    logic          progress_write;
    logic          fixed_clk;
    logic          progress_clk;
    rec_fixed_t    fixed_q;
    rec_progress_t progress_q;

    assign fixed_write = rec_push & (tail_index == REC_W'(entry));
    assign progress_write = fixed_write | (update_valid & (update.rec == REC_W'(entry)));

    clock_gate u_fixed_gate (
      .clk         (clk),
      .enable      (fixed_write | !rst_n),
      .test_enable (scan_en),
      .gclk        (fixed_clk)
    );

    clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (progress_write | !rst_n),
      .test_enable (scan_en),
      .gclk        (progress_clk)
    );

    always_ff @(posedge fixed_clk) begin
      fixed_q <= push_fixed;
    end

    always_ff @(posedge progress_clk) begin
      progress_q <= fixed_write ? '0 : update_progress;
    end

    assign table_fixed[entry] = fixed_q;
    assign table_progress[entry] = progress_q;
  end

  // HEAD AND NEXT RECORD COPIES
  // The two oldest records are held in registers, with the progress of this cycle passed around them, so that a beat that completes the oldest line is read from staging in the next cycle.
  rec_fixed_t    head_fixed;
  rec_progress_t head_held;
  rec_fixed_t    next_fixed;
  rec_progress_t next_held;
  rec_progress_t head_now;
  rec_progress_t next_now;
  rec_progress_t third_now;

  assign head_now = (update_valid && update.rec == head_index) ? update_progress : head_held;
  assign next_now = (update_valid && update.rec == next_index) ? update_progress : next_held;
  assign third_now = (update_valid && update.rec == third_index) ? update_progress : table_progress[third_index];

  always_ff @(posedge clk) begin
    if (retire) begin
      if (next_valid) begin
        head_fixed <= next_fixed;
        head_held <= next_now;
      end else begin
        head_fixed <= push_fixed;
        head_held <= '0;
      end
      if (third_valid) begin
        next_fixed <= table_fixed[third_index];
        next_held <= third_now;
      end else begin
        next_fixed <= push_fixed;
        next_held <= '0;
      end
    end else begin
      if (!head_valid) begin
        head_fixed <= push_fixed;
        head_held <= '0;
      end else begin
        head_held <= head_now;
      end
      if (!next_valid) begin
        next_fixed <= push_fixed;
        next_held <= '0;
      end else begin
        next_held <= next_now;
      end
    end
  end

  // DRAIN POSITION
  logic [STG_OFF_W:0]   drain_head;              // start of the oldest record, with wrap bit
  logic [STG_OFF_W:0]   drain_pos;               // staging offset of the next byte to drain, with wrap bit
  logic [8:0]           drained;                 // bytes of the oldest record drained
  logic [9:0]           need;                    // bytes of the oldest record that complete the line at drain_pos
  logic                 discard;                 // the command has stopped, so its later records pass no bytes
  logic                 spent;                   // the oldest record has passed its stop item
  logic                 carried;                 // the line at drain_pos holds unsent bytes of retired records
  logic [STG_OFF_W:0]   head_end;
  logic [STG_OFF_W:0]   head_end_line;
  logic [STG_OFF_W:0]   retire_start;
  logic [4:0]           end_low;
  logic [4:0]           written_low;
  logic [5:0]           join_need;

  assign head_end = drain_head + (STG_OFF_W + 1)'(head_fixed.len);
  assign head_end_line = {head_end[STG_OFF_W:5] + (STG_OFF_W - 4)'(|head_end[4:0]), 5'b00000};
  assign retire_start = head_fixed.cmd_last ? head_end_line : head_end;
  assign end_low = head_end[4:0];
  assign written_low = drain_head[4:0] + head_now.written[4:0];
  assign join_need = 6'd32 - {1'b0, end_low};

  // ITEM CHOICE
  logic         full_line;
  logic         complete;
  logic         join_next;
  logic         joined;
  logic         last_update_valid;               // a read's last beat was written in the cycle before
  logic [REC_W-1:0]   last_update_rec;
  logic         fresh_now;                       // the oldest record's last beat is written in this cycle
  logic         fresh_before;                    // or was written in the cycle before
  logic         head_fresh;
  logic         queue_ahead;
  logic [2:0]   req_count;                       // drain requests queued
  logic         head_soon;
  logic         next_soon;
  logic         carry_next;
  logic         carry;
  logic         flush;
  logic         want_item;
  logic         want_retire;
  logic         item_read;
  logic         error_stop;
  logic         partial_error;
  item_fields_t choice;
  logic         issue_ok;
  logic         act;

  assign full_line = ({1'b0, head_now.written} >= need);
  assign complete = head_now.last & !head_now.error;
  assign join_next = complete & !head_fixed.cmd_last & next_valid & !next_fixed.stop & !next_fixed.cmd_last & ({1'b0, next_now.written} >= {4'b0000, join_need});
  // A line with a read's last bytes is held for the next read only where the head of line loses nothing
  // by it: a beat of the next read writes the line within two cycles of the last beat's write, which the
  // budget counts as contention, at least two requests wait ahead of it, or the next read has all come
  // and the last beat was written more than a cycle ago. Beats of other reads never hold it.
  assign head_soon = (soon_valid[0] & (soon_rec[0] == head_index)) | (soon_valid[1] & (soon_rec[1] == head_index));
  assign fresh_now = update_valid & update.last & (update.rec == head_index);
  assign fresh_before = last_update_valid & (last_update_rec == head_index);
  assign head_fresh = fresh_now | fresh_before;
  assign next_soon = (soon_valid[0] & (soon_rec[0] == next_index) & head_fresh) | (soon_valid[1] & (soon_rec[1] == next_index) & fresh_now);
  assign queue_ahead = (req_count >= 3'd2);
  assign carry_next = complete & !head_fixed.cmd_last & next_valid & !next_fixed.stop & (next_soon | queue_ahead | (next_now.last & !head_fresh));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_update_valid <= 1'b0;
    end else begin
      last_update_valid <= update_valid & update.last;
    end
  end

  always_ff @(posedge clk) begin
    last_update_rec <= update.rec;
  end

  always_comb begin
    want_item = 1'b0;
    want_retire = 1'b0;
    joined = 1'b0;
    carry = 1'b0;
    flush = 1'b0;
    item_read = 1'b0;
    error_stop = 1'b0;
    partial_error = 1'b0;
    choice.stop = 1'b0;
    choice.reason = STOP_NONE;
    choice.error = 1'b0;
    choice.lo = drain_pos[4:0];
    choice.hi = 6'd32;
    choice.cmd_last = 1'b0;
    choice.meta_tail = head_fixed.meta_tail;
    if (head_valid) begin
      if (head_fixed.stop) begin
        want_item = 1'b1;
        want_retire = 1'b1;
        choice.stop = 1'b1;
        choice.reason = head_fixed.reason;
        choice.cmd_last = head_fixed.cmd_last;
      end else if (discard || spent) begin
        want_retire = head_now.last;
        want_item = head_now.last & discard & head_fixed.cmd_last;
        choice.stop = 1'b1;
        choice.cmd_last = 1'b1;
      end else if (full_line) begin
        want_item = 1'b1;
        item_read = 1'b1;
        want_retire = ({1'b0, head_fixed.len} == need) & head_now.last;
        choice.cmd_last = head_fixed.cmd_last & want_retire;
      end else if (complete) begin
        want_retire = 1'b1;
        if (drained != head_fixed.len && !join_next && carry_next) begin
          carry = 1'b1;
        end else if (drained != head_fixed.len) begin
          want_item = 1'b1;
          item_read = 1'b1;
          joined = join_next;
          choice.hi = join_next ? 6'd32 : {1'b0, end_low};
          choice.cmd_last = head_fixed.cmd_last;
        end
      end else if (head_now.error) begin
        want_item = 1'b1;
        if (head_now.written != drained || carried) begin
          item_read = 1'b1;
          partial_error = 1'b1;
          choice.hi = {1'b0, written_low};
        end else begin
          error_stop = 1'b1;
          want_retire = head_now.last;
          choice.stop = 1'b1;
          choice.error = 1'b1;
          choice.cmd_last = head_fixed.cmd_last;
        end
      end else if (carried && !head_soon && !queue_ahead) begin
        want_item = 1'b1;
        item_read = 1'b1;
        flush = 1'b1;
        choice.hi = {1'b0, written_low};
      end
    end
  end

  assign act = want_item ? issue_ok : want_retire;
  assign retire = act & want_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_head <= '0;
      drain_pos <= '0;
      drained <= '0;
      need <= 10'd32;
      discard <= 1'b0;
      spent <= 1'b0;
      carried <= 1'b0;
    end else if (act) begin
      carried <= carry;
      if (retire) begin
        drain_head <= retire_start;
        spent <= 1'b0;
        if (carry) begin
          drained <= '0;
          need <= {5'b00000, join_need};
        end else if (joined) begin
          drain_pos <= head_end_line;
          drained <= {3'b000, join_need};
          need <= {4'b0000, join_need} + 10'd32;
        end else begin
          drain_pos <= retire_start;
          drained <= '0;
          need <= 10'd32 - {5'b00000, retire_start[4:0]};
        end
      end else if (item_read && !partial_error && !flush) begin
        drain_pos <= {drain_pos[STG_OFF_W:5] + 1'b1, 5'b00000};
        drained <= need[8:0];
        need <= need + 10'd32;
      end else if (partial_error || flush) begin
        drain_pos[4:0] <= written_low;
        drained <= head_now.written;
      end else if (error_stop) begin
        spent <= 1'b1;
      end
      if (error_stop) begin
        discard <= !head_fixed.cmd_last;
      end else if (retire && head_fixed.cmd_last) begin
        discard <= 1'b0;
      end
    end
  end

  // READ REQUESTS, READ DATA AND ITEM STAGES
  // Requests wait in a short queue, so that the drain can run ahead while the engine holds its items
  // and a later cycle that retires a record without an item costs no media beat. A request is read
  // from staging only when the two item registers will have room for it, so the read data never
  // needs to wait.
  localparam int REQ_DEPTH = 4;

  logic [REQ_DEPTH-1:0] req_read;
  logic [8:0]          req_line [REQ_DEPTH];    // line with wrap bit
  item_fields_t        req_item [REQ_DEPTH];
  logic                req_push;
  logic                dat_valid;
  item_fields_t        dat_item;
  logic                main_valid;
  item_fields_t        main_item;
  logic [255:0]        main_data;
  logic                skid_valid;
  item_fields_t        skid_item;
  logic [255:0]        skid_data;
  logic                pop;
  logic                room;
  logic                req_go;

  assign pop = main_valid & item_ready;
  assign room = ((2'(main_valid) + 2'(skid_valid) + 2'(dat_valid) - 2'(pop)) <= 2'd1);
  assign req_go = (req_count != '0) & room & (!req_read[0] | stg_rd_ready);
  assign issue_ok = (req_count != 3'(REQ_DEPTH));
  assign req_push = act & want_item;
  assign stg_rd_valid = (req_count != '0) & req_read[0] & room;
  assign stg_rd_line = req_line[0][7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_count <= '0;
      dat_valid <= 1'b0;
    end else begin
      req_count <= req_count + 3'(req_push) - 3'(req_go);
      dat_valid <= req_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < REQ_DEPTH; slot++) begin
      if (req_push && 3'(slot) == req_count - 3'(req_go)) begin
        req_read[slot] <= item_read;
        req_line[slot] <= drain_pos[STG_OFF_W:5];
        req_item[slot] <= choice;
      end else if (req_go && slot < REQ_DEPTH - 1) begin
        req_read[slot] <= req_read[slot + 1];
        req_line[slot] <= req_line[slot + 1];
        req_item[slot] <= req_item[slot + 1];
      end
    end
    if (req_go) begin
      dat_item <= req_item[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(req_push && req_count == 3'(REQ_DEPTH)));
    end
  end

  // FREED STAGING
  // A record retires when its last item enters the request queue, where the item can wait while
  // the engine stalls. Until the oldest queued read is done, its line stays reserved, so that no
  // new read overwrites it. After a stop or behind a long media stall, drain_head can run up to the
  // whole ring past that line, so the distance is taken with the wrap bits.
  logic                 pending_found;
  logic [8:0]           pending_line;
  logic [8:0]           pending_back;            // lines from the oldest queued read to drain_head's line
  logic                 pending_behind;

  always_comb begin
    pending_found = 1'b0;
    pending_line = '0;
    for (int slot = REQ_DEPTH - 1; slot >= 0; slot--) begin
      if (3'(slot) < req_count && req_read[slot]) begin
        pending_found = 1'b1;
        pending_line = req_line[slot];
      end
    end
  end

  assign pending_back = drain_head[STG_OFF_W:5] - pending_line;
  assign pending_behind = pending_found & (pending_back <= 9'd256);

  always_comb begin
    if (pending_behind) begin
      stg_head = {pending_line, 5'b00000};
    end else if (carried) begin
      stg_head = {drain_head[STG_OFF_W:5], drain_pos[4:0]};
    end else begin
      stg_head = drain_head;
    end
  end

  // ITEM REGISTERS
  logic skid_load;
  logic skid_clk;

  assign skid_load = dat_valid & !((!main_valid | pop) & !skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!main_valid || pop) begin
        main_valid <= skid_valid | dat_valid;
        skid_valid <= skid_valid & dat_valid;
      end else if (dat_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || pop) begin
      if (skid_valid) begin
        main_item <= skid_item;
        main_data <= skid_data;
      end else if (dat_valid) begin
        main_item <= dat_item;
        main_data <= stg_rd_data;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_item <= dat_item;
    skid_data <= stg_rd_data;
  end

  assign item_valid = main_valid;
  assign item_stop = main_item.stop;
  assign item_reason = main_item.reason;
  assign item_error = main_item.error;
  assign item_lo = main_item.lo;
  assign item_hi = main_item.hi;
  assign item_data = main_data;
  assign item_cmd_last = main_item.cmd_last;
  assign item_meta_tail = main_item.meta_tail;

endmodule
