// Protection engine: guard and tag check or insert, and metadata interleave into the media stream.
module pi_engine
  import pembroke_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // COMMAND
  input  logic                  cmd_valid,
  input  cmd_info_t             cmd,
  output logic                  cmd_take,

  // ITEMS
  input  logic                  item_valid,
  output logic                  item_ready,
  input  logic                  item_stop,
  input  logic [1:0]            item_reason,
  input  logic                  item_error,
  input  logic [4:0]            item_lo,
  input  logic [5:0]            item_hi,
  input  logic [255:0]          item_data,
  input  logic                  item_cmd_last,
  input  logic [META_OFF_W:0]   item_meta_tail,  // with wrap bit
  input  logic                  last_pushed,     // a command's last record is queued whose last item has not come

  // METADATA RING
  output logic                  meta_rd_valid,
  output logic [6:0]            meta_rd_word,
  input  logic [63:0]           meta_rd_lo,
  input  logic [63:0]           meta_rd_hi,
  input  logic [META_OFF_W:0]   meta_written,
  input  logic [META_WORDS-1:0] meta_word_error,
  output logic [META_OFF_W:0]   meta_head,

  // MEDIA STREAM
  output logic                  media_valid,
  input  logic                  media_ready,
  output logic [255:0]          media_data,
  output logic [31:0]           media_be,
  output logic                  media_last,
  output logic                  media_end,
  output logic                  media_abort,

  // RESULT
  output logic                  result_valid,
  input  logic                  result_ready,
  output cmd_result_t           result
);

  typedef enum logic [2:0] {
    ENG_IDLE,
    ENG_DATA,
    ENG_GUARD,
    ENG_DISCARD,
    ENG_TAIL
  } engine_state_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_FIELDS,
    FETCH_READY
  } fetch_state_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  be;
    logic         last;
    logic         end_cmd;
    logic         failed;
  } beat_t;

  engine_state_t engine_state;
  fetch_state_t  fetch_state;

  // COMMAND FIELDS AT LOAD
  logic [2:0] load_md;
  logic [2:0] load_pi_words;
  logic       load_pi;
  logic       load_check;
  logic       load_insert;
  logic [1:0] load_pi_word;

  assign load_md = (cmd.md_words > 3'd4) ? 3'd0 : cmd.md_words;

  always_comb begin
    case (cmd.pi_type)
      PI_8B:   load_pi_words = 3'd1;
      PI_16B:  load_pi_words = 3'd2;
      default: load_pi_words = 3'd0;
    endcase
  end

  assign load_pi = (load_pi_words != 3'd0) && (load_md >= load_pi_words);
  assign load_check = load_pi && (cmd.action == ACT_CHECK);
  assign load_insert = load_pi && (cmd.action == ACT_INSERT);
  assign load_pi_word = cmd.pi_first ? 2'd0 : 2'(load_md - load_pi_words);

  // COMMAND REGISTERS
  logic        cmd_started;                      // its first item has come and the command was taken
  logic [15:0] cmd_id;
  logic [15:0] cmd_nlb;
  logic [15:0] cmd_apptag;
  logic [15:0] cmd_appmask;
  logic        cmd_data_4k;
  logic [2:0]  cmd_md_words;
  logic [31:0] cmd_md_mask;                      // byte enables of the metadata beat
  logic        cmd_pi16;
  logic        cmd_check;
  logic        cmd_insert;
  logic        cmd_guard;                        // the guard is computed
  logic [1:0]  cmd_pi_word;                      // PI position in the metadata, in words
  logic [1:0]  cmd_prefix_words;                 // metadata words ahead of the PI that the guard covers
  logic        cmd_fetch;                        // the host sends the metadata
  logic        cmd_build;                        // each block has a metadata beat
  logic        cmd_load;
  logic        cmd_end;

  assign cmd_load = cmd_valid & ((engine_state == ENG_IDLE) | cmd_end);

  always_ff @(posedge clk) begin
    if (cmd_load) begin
      cmd_id <= cmd.cid;
      cmd_nlb <= cmd.nlb;
      cmd_apptag <= cmd.apptag;
      cmd_appmask <= cmd.appmask;
      cmd_data_4k <= cmd.data_4k;
      cmd_md_words <= load_md;
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        cmd_md_mask[byte_index] <= (byte_index < 8 * int'(load_md));
      end
      cmd_pi16 <= (load_pi_words == 3'd2);
      cmd_check <= load_check;
      cmd_insert <= load_insert;
      cmd_guard <= load_check | load_insert;
      cmd_pi_word <= load_pi_word;
      cmd_prefix_words <= ((load_check || load_insert) && !cmd.pi_first) ? load_pi_word : 2'd0;
      cmd_fetch <= cmd.meta_list && (load_md != 3'd0);
      cmd_build <= (load_md != 3'd0);
    end
  end

  // ITEM ACCEPTANCE
  logic item_take;
  logic data_take;
  logic stop_take;
  logic line_done;
  logic block_done;
  logic in_data;
  logic skid_valid;
  logic result_held;
  logic check_stop;                              // a check failed on a block before the last, and the command stops
  logic block_last;
  logic [6:0] line_index;
  logic line_last;                               // the next line to complete is the block's last
  logic line_first;

  assign in_data = (engine_state == ENG_DATA);

  always_comb begin
    item_ready = 1'b0;
    if (engine_state == ENG_DISCARD) begin
      item_ready = 1'b1;
    end else if (in_data) begin
      item_ready = !skid_valid && !check_stop && !(result_held && (item_stop || (item_hi[5] && line_last && block_last && !cmd_build)));
    end
  end

  assign item_take = item_valid & item_ready;
  assign data_take = item_take & in_data & !item_stop;
  assign stop_take = item_take & in_data & item_stop;
  assign line_done = data_take & item_hi[5];
  assign line_first = (line_index == 7'd0);
  assign block_done = line_done & line_last;
  assign cmd_take = item_take & in_data & !cmd_started;

  // LINE ASSEMBLY
  // Bytes below item_lo come from earlier items of the line. Outside the data state the guard units
  // take the prefix line instead, built straight from the fetched words.
  logic [255:0] assembly;
  logic [255:0] merged;
  logic [255:0] prefix_line;
  logic [31:0]  item_mask;
  logic         assembly_keep;
  logic         assembly_clk;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (!in_data) begin
        merged[8*byte_index +: 8] = prefix_line[8*byte_index +: 8];
      end else if (5'(byte_index) >= item_lo) begin
        merged[8*byte_index +: 8] = item_data[8*byte_index +: 8];
      end else begin
        merged[8*byte_index +: 8] = assembly[8*byte_index +: 8];
      end
      item_mask[byte_index] = (5'(byte_index) >= item_lo) && (6'(byte_index) < item_hi);
    end
  end

  assign assembly_keep = data_take & !item_hi[5];

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_keep | !rst_n),
    .test_enable (scan_en),
    .gclk        (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= merged;
  end

  // GUARD UNITS
  logic        crc_line;
  logic        prefix_step;
  logic [15:0] crc16_state;
  logic [63:0] crc64_state;

  assign crc_line = line_done & cmd_guard;

  crc16_t10dif u_crc16 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_valid   (crc_line & !cmd_pi16),
    .line_first   (line_first),
    .line         (merged),
    .prefix_valid (prefix_step & !cmd_pi16),
    .prefix_words (cmd_prefix_words),
    .crc          (crc16_state)
  );

  crc64_nvme u_crc64 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_valid   (crc_line & cmd_pi16),
    .line_first   (line_first),
    .line         (merged),
    .prefix_valid (prefix_step & cmd_pi16),
    .prefix_words (cmd_prefix_words),
    .crc          (crc64_state)
  );

  // METADATA FETCH
  // Every command's metadata starts on a word of the ring and a block's metadata is whole words, so
  // the head is on a word whenever a block is fetched (assertion below).
  logic             fetch_go;
  logic             fetch_rd;
  logic [6:0]       fetch_word;
  logic             fetch_slot;
  logic             fetch_last_slot;
  logic             capture_valid;
  logic             capture_slot;
  logic             capture_last;
  logic [1:0]       capture_error;
  logic [3:0][63:0] raw;                         // words of the block's metadata, at most four
  logic [255:0]     raw_bytes;
  logic             raw_low;                     // words 0 and 1 are in raw
  logic             raw_clk;
  logic             meta_error;
  logic             meta_ready;
  logic             meta_avail;
  logic [META_OFF_W:0] meta_present;
  logic             meta_behind;
  logic             fetch_stop;

  assign meta_present = meta_written - meta_head;

  // After a stop whose metadata ends mid-word the head is rounded up past written by up to 7 bytes,
  // which reads here as a distance of 2,041 or more (a real one is at most 1,024). It counts as none,
  // and the head must not follow written back.
  assign meta_behind = meta_present[META_OFF_W] & meta_present[META_OFF_W-1];
  assign meta_avail = !meta_behind & (meta_present >= (META_OFF_W + 1)'({cmd_md_words, 3'b000}));
  assign meta_ready = (fetch_state == FETCH_READY);
  assign fetch_go = (fetch_state == FETCH_IDLE) & cmd_build & (in_data | (engine_state == ENG_GUARD)) & (!cmd_fetch | meta_avail);
  assign meta_rd_valid = fetch_rd;
  assign meta_rd_word = fetch_word;

  always_ff @(posedge clk) begin
    if (rst_n && fetch_go && cmd_fetch) begin
      assert (meta_head[2:0] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rd <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_rd;
      if (fetch_stop) begin
        fetch_rd <= 1'b0;
      end else if (fetch_go) begin
        fetch_rd <= cmd_fetch;
      end else if (fetch_rd && fetch_slot == fetch_last_slot) begin
        fetch_rd <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      fetch_word <= meta_head[META_OFF_W-1:3];
      fetch_slot <= 1'b0;
      fetch_last_slot <= (cmd_md_words > 3'd2);
    end else if (fetch_rd) begin
      fetch_word <= fetch_word + 7'd2;
      fetch_slot <= 1'b1;
    end
    capture_slot <= fetch_slot;
    capture_last <= (fetch_slot == fetch_last_slot);
    capture_error[0] <= meta_word_error[fetch_word] && ({1'b0, fetch_slot, 1'b0} < cmd_md_words);
    capture_error[1] <= meta_word_error[fetch_word + 7'd1] && ({1'b0, fetch_slot, 1'b1} < cmd_md_words);
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (capture_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (capture_slot) begin
      raw[2] <= meta_rd_lo;
      raw[3] <= meta_rd_hi;
    end else begin
      raw[0] <= meta_rd_lo;
      raw[1] <= meta_rd_hi;
    end
  end

  // A capture in the cycle after a stop belongs to the stopped fetch and does not count.
  always_ff @(posedge clk) begin
    if (!rst_n || fetch_go || fetch_stop) begin
      raw_low <= 1'b0;
    end else if (capture_valid && !capture_slot && fetch_state == FETCH_READ) begin
      raw_low <= 1'b1;
    end
  end

  // METADATA LINE AND PI FIELDS
  logic [255:0] meta_line;                       // byte 0 of the block's metadata in lane 0, zero past its end
  logic [255:0] meta_aligned;
  logic [255:0] meta_inserted;
  logic [31:0]  guard_mask;                      // bytes that take the computed guard
  logic [31:0]  guard_place;
  logic [63:0]  guard_expect;                    // host guard in the form of the CRC state
  logic         apptag_bad;
  logic         reftag_bad;
  logic [127:0] pi_window;
  logic [127:0] pi_image;                        // inserted application and reference tags, guard bytes zero
  logic [15:0]  pi_image_mask;
  logic [15:0]  host_apptag;
  logic [47:0]  host_reftag;
  logic [63:0]  host_guard;
  logic [47:0]  ref_tag;
  logic         meta_line_clk;
  logic         meta_line_write;

  assign raw_bytes = raw;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (cmd_fetch && cmd_md_mask[byte_index]) begin
        meta_aligned[8*byte_index +: 8] = raw_bytes[8*byte_index +: 8];
      end else begin
        meta_aligned[8*byte_index +: 8] = 8'h00;
      end
    end
  end

  assign pi_window = 128'({128'h0, meta_aligned} >> (64 * cmd_pi_word));

  always_comb begin
    if (cmd_pi16) begin
      host_guard = {pi_window[7:0], pi_window[15:8], pi_window[23:16], pi_window[31:24], pi_window[39:32], pi_window[47:40], pi_window[55:48], pi_window[63:56]};
      host_apptag = {pi_window[71:64], pi_window[79:72]};
      host_reftag = {pi_window[87:80], pi_window[95:88], pi_window[103:96], pi_window[111:104], pi_window[119:112], pi_window[127:120]};
      pi_image = {ref_tag[7:0], ref_tag[15:8], ref_tag[23:16], ref_tag[31:24], ref_tag[39:32], ref_tag[47:40], cmd_apptag[7:0], cmd_apptag[15:8], 64'h0};
      pi_image_mask = 16'hFF00;
    end else begin
      host_guard = {48'h0, pi_window[7:0], pi_window[15:8]};
      host_apptag = {pi_window[23:16], pi_window[31:24]};
      host_reftag = {16'h0, pi_window[39:32], pi_window[47:40], pi_window[55:48], pi_window[63:56]};
      pi_image = {64'h0, ref_tag[7:0], ref_tag[15:8], ref_tag[23:16], ref_tag[31:24], cmd_apptag[7:0], cmd_apptag[15:8], 16'h0};
      pi_image_mask = 16'h00FC;
    end
  end

  always_comb begin
    meta_inserted = meta_aligned;

    // Destination bytes are indexed by constants, one candidate word position at a time.
    for (int word = 0; word < 4; word++) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (8 * word + byte_index < 32) begin
          if (cmd_pi_word == 2'(word) && pi_image_mask[byte_index]) begin
            meta_inserted[8*(8*word + byte_index) +: 8] = pi_image[8*byte_index +: 8];
          end
        end
      end
    end
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      guard_place[byte_index] = (byte_index >= 8 * int'(cmd_pi_word)) && (byte_index < 8 * int'(cmd_pi_word) + (cmd_pi16 ? 8 : 2));
    end
  end

  assign meta_line_write = (fetch_state == FETCH_FIELDS);

  clock_gate u_meta_line_gate (
    .clk         (clk),
    .enable      (meta_line_write | !rst_n),
    .test_enable (scan_en),
    .gclk        (meta_line_clk)
  );

  always_ff @(posedge meta_line_clk) begin
    if (cmd_insert) begin
      meta_line <= meta_inserted;
    end else begin
      meta_line <= meta_aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_FIELDS) begin
      guard_mask <= cmd_insert ? guard_place : 32'h0;
      guard_expect <= cmd_pi16 ? ~host_guard : host_guard;
      apptag_bad <= |((host_apptag ^ cmd_apptag) & cmd_appmask);
      reftag_bad <= cmd_pi16 ? (host_reftag != ref_tag) : (host_reftag[31:0] != ref_tag[31:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      meta_error <= 1'b0;
    end else if (fetch_stop) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_go) begin
            fetch_state <= cmd_fetch ? FETCH_READ : FETCH_FIELDS;
            meta_error <= 1'b0;
          end
        end
        FETCH_READ: begin
          if (capture_valid) begin
            meta_error <= meta_error | (|capture_error);
            if (capture_last) begin
              fetch_state <= FETCH_FIELDS;
            end
          end
        end
        FETCH_FIELDS: begin
          fetch_state <= FETCH_READY;
        end
        default: begin
        end
      endcase
    end
  end

  // PREFIX LINE
  // The metadata bytes ahead of the PI end the line, so that a zero state runs over the leading zeros unchanged.
  always_comb begin
    case (cmd_prefix_words)
      2'd1:    prefix_line = {raw_bytes[63:0], 192'h0};
      2'd2:    prefix_line = {raw_bytes[127:0], 128'h0};
      2'd3:    prefix_line = {raw_bytes[191:0], 64'h0};
      default: prefix_line = '0;
    endcase
  end

  // GUARD STEP
  // The prefix step starts as soon as its words are fetched, alongside the PI fields.
  logic crc_busy;                                // the block's last line, or the CRC-64 prefix step, is in stage 2
  logic prefix_done;
  logic prefix_wanted;
  logic prefix_fetched;
  logic guard_ready;

  assign prefix_wanted = (cmd_prefix_words != 2'd0);
  assign prefix_fetched = (cmd_prefix_words[1] & cmd_prefix_words[0]) ? (fetch_state == FETCH_FIELDS || meta_ready) : (raw_low || fetch_state == FETCH_FIELDS || meta_ready);
  assign prefix_step = (engine_state == ENG_GUARD) & prefix_wanted & prefix_fetched & !meta_error & !prefix_done & !crc_busy;
  assign guard_ready = !cmd_guard | (!crc_busy & (!prefix_wanted | prefix_done));

  // GUARD COMPARE AND METADATA BEAT
  // Every input here is a register. The compare drives only the beat's flags and the check
  // registers, so a block ends in the metadata step whatever the compare gives, and a failed
  // check stops the command in the cycle after.
  logic [63:0]  guard_bytes;                     // computed guard, byte 0 first
  logic [255:0] guard_line;
  logic [255:0] meta_beat_line;
  logic         guard_bad;
  logic         check_fail;
  logic         meta_step;
  logic         check_last_failed;               // the check of the command's last block failed
  logic         check_guard_bad;
  logic         check_apptag_bad;
  logic [10:0]  check_status;

  // RESPIN PROVISIONS
  // The respin reconnects these nets in metal alone (specification, Late changes), so synthesis
  // keeps each of them with gates of its own. guard_take is 0 here. It selects the computed guard
  // and inverts its low bit, and the respin drives it from the registered tag flags.
  (* keep *) logic            guard_take;
  (* dont_touch *) logic      tag_bad;           // a tag of the block fails under the check action
  (* dont_touch *) logic      check_step;        // a metadata step under the check action
  (* dont_touch *) logic      step_fail;
  (* dont_touch *) logic      load_clear;        // cmd_load, cut so that the respin can read it
  (* dont_touch *) logic      check_stop_next;
  (* dont_touch *) logic      check_last_next;
  (* dont_touch *) logic      beat_fail;         // the metadata beat ends the command as failed

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_take <= 1'b0;
    end else begin
      guard_take <= 1'b0;
    end
  end

  always_comb begin
    if (cmd_pi16) begin
      guard_bytes = ~{crc64_state[7:1], crc64_state[0] ^ guard_take, crc64_state[15:8], crc64_state[23:16], crc64_state[31:24], crc64_state[39:32], crc64_state[47:40], crc64_state[55:48], crc64_state[63:56]};
    end else begin
      guard_bytes = {48'h0, crc16_state[7:1], crc16_state[0] ^ guard_take, crc16_state[15:8]};
    end
  end

  assign guard_line = {192'h0, guard_bytes} << (64 * cmd_pi_word);

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (guard_mask[byte_index] | (guard_place[byte_index] & guard_take)) begin
        meta_beat_line[8*byte_index +: 8] = guard_line[8*byte_index +: 8];
      end else begin
        meta_beat_line[8*byte_index +: 8] = meta_line[8*byte_index +: 8];
      end
    end
  end

  assign guard_bad = cmd_pi16 ? (crc64_state != guard_expect) : (crc16_state != guard_expect[15:0]);
  assign tag_bad = cmd_check & (apptag_bad | reftag_bad);
  assign check_fail = !meta_error & (tag_bad | (cmd_check & guard_bad));
  assign beat_fail = check_fail;
  assign meta_step = (engine_state == ENG_GUARD) & meta_ready & (meta_error | guard_ready) & !skid_valid & !(result_held & (block_last | cmd_check | meta_error));

  // CHECK REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stop <= 1'b0;
      check_last_failed <= 1'b0;
    end else begin
      check_stop <= check_stop_next;
      check_last_failed <= check_last_next;
    end
  end

  assign check_step = meta_step & cmd_check;
  assign step_fail = check_step & !meta_error & (tag_bad | guard_bad);
  // A failed step on a block before the last never meets a command load, so load_clear changes
  // nothing here. It gives the respin's poisoned flag its clear.
  assign load_clear = cmd_load;
  assign check_stop_next = step_fail & !block_last & !load_clear;
  assign check_last_next = step_fail & block_last;

  always_ff @(posedge clk) begin
    if (meta_step) begin
      check_guard_bad <= guard_bad;
      check_apptag_bad <= apptag_bad;
    end
  end

  assign check_status = check_guard_bad ? ST_GUARD : (check_apptag_bad ? ST_APPTAG : ST_REFTAG);

  // STOPS AND RESULT
  logic        stop_now;
  logic [10:0] stop_status;
  logic        block_advance;
  logic        normal_end;
  logic        tail_done_now;
  logic        last_seen;
  logic [15:0] block_index;
  logic        advance_q;                        // block_advance in the cycle before
  logic [16:0] blocks_before;                    // blocks sent whole ahead of the current one
  logic        result_beat_done;
  logic        result_tail_done;
  (* dont_touch *) logic result_load;            // kept for the respin, which loads the result at every check step
  logic        end_accepted;

  always_comb begin
    stop_status = ST_XFER_ERROR;
    if (check_stop) begin
      stop_status = check_status;
    end else if (stop_take && !item_error) begin
      if (item_reason == STOP_META_SHORT) begin
        stop_status = ST_META_SGL_SHORT;
      end else begin
        stop_status = ST_DATA_SGL_SHORT;
      end
    end
  end

  // A check stop comes with the step of the failing block still in advance_q, which is taken out.
  assign stop_now = stop_take | (meta_step & meta_error) | check_stop;
  assign block_advance = (block_done & !cmd_build) | (meta_step & !meta_error);
  assign normal_end = block_advance & block_last;
  assign blocks_before = {1'b0, block_index} + 17'(advance_q & !check_stop);
  assign fetch_stop = stop_now | block_advance;
  assign end_accepted = media_valid & media_ready & media_end;
  assign result_valid = result_held & result_beat_done & result_tail_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_held <= 1'b0;
      result_beat_done <= 1'b0;
      result_tail_done <= 1'b0;
    end else begin
      // A check stop comes a cycle after its closing beat, which may be accepted in that cycle.
      if (stop_now || normal_end) begin
        result_held <= 1'b1;
        result_beat_done <= end_accepted;
        result_tail_done <= normal_end;
      end else begin
        if (result_valid && result_ready) begin
          result_held <= 1'b0;
        end
        if (end_accepted) begin
          result_beat_done <= 1'b1;
        end
        if (tail_done_now) begin
          result_tail_done <= 1'b1;
        end
      end
    end
  end

  // A failed check on the last block ends the command as normal, with the next command loaded in
  // that cycle, and its result is corrected in the cycle after, before it can be passed. A load
  // and a correction never meet (assertion below), so the correction selects the data, and the
  // load enable reaches only the clock gate.
  logic result_clk;

  assign result_load = stop_now | normal_end;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | check_last_failed),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (check_last_failed) begin
      result.status <= check_status;
      result.blocks <= result.blocks - 17'd1;
    end else begin
      result.cid <= cmd_id;
      result.status <= stop_now ? stop_status : ST_SUCCESS;
      result.blocks <= stop_now ? blocks_before : {1'b0, block_index} + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_last_failed) begin
      assert (!result_load);
    end
  end

  // STOP TAIL
  // The tail that the command's last record carries is not rounded up to a word, since after a metadata list that
  // ends short mid-word the rest of that word is never written. The head takes the tail rounded up, as the walker does.
  logic [META_OFF_W:0] tail_offset;              // metadata ring tail after the command, with wrap bit
  logic                follow;
  logic                tail_ready;
  logic                tail_reached;
  logic [META_OFF_W:0] tail_distance;
  logic [META_OFF_W:0] meta_head_next;

  // The compare is registered, so the command switch that follows does not hang on the metadata pointer.
  assign tail_done_now = (engine_state == ENG_TAIL) & tail_reached;

  // A stopped command frees its metadata as it is written until its last record is queued, so that a walk held by a full metadata ring can finish.
  assign follow = (engine_state == ENG_DISCARD) & !last_pushed & cmd_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ready <= 1'b0;
      tail_reached <= 1'b0;
    end else begin
      tail_ready <= (engine_state == ENG_TAIL) & !tail_done_now;
      tail_reached <= (engine_state == ENG_TAIL) & tail_ready & !tail_done_now & ((tail_distance == '0) | (!meta_behind & (meta_present >= tail_distance)));
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENG_TAIL && !tail_ready) begin
      tail_distance <= tail_offset - meta_head;
    end
    if (item_take && item_cmd_last) begin
      tail_offset <= item_meta_tail;
    end
  end

  always_comb begin
    meta_head_next = meta_head;
    if (follow && !meta_behind) begin
      meta_head_next = meta_written;
    end
    // The head passes a block's metadata in its step, before a failed check is known, since a stop
    // only moves it further.
    if (meta_step && !meta_error && cmd_fetch) begin
      meta_head_next = meta_head + (META_OFF_W + 1)'({cmd_md_words, 3'b000});
    end
    if (tail_done_now) begin
      meta_head_next = (tail_offset + (META_OFF_W + 1)'(7)) & ~(META_OFF_W + 1)'(7);
    end
  end

  // The head never moves back, which a follow behind written would do.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((meta_head_next - meta_head) <= (META_OFF_W + 1)'(1024));
    end
  end

  // ENGINE STATE
  always_comb begin
    cmd_end = 1'b0;
    if (normal_end) begin
      cmd_end = 1'b1;
    end
    if (tail_done_now) begin
      cmd_end = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENG_IDLE;
      cmd_started <= 1'b0;
      last_seen <= 1'b0;
      crc_busy <= 1'b0;
      prefix_done <= 1'b0;
      meta_head <= '0;
    end else begin
      crc_busy <= (block_done & cmd_guard & cmd_build) | (prefix_step & cmd_pi16);
      if (prefix_step) begin
        prefix_done <= 1'b1;
      end
      if (cmd_take) begin
        cmd_started <= 1'b1;
      end
      if (item_take && item_cmd_last) begin
        last_seen <= 1'b1;
      end
      meta_head <= meta_head_next;
      if (block_advance) begin
        prefix_done <= 1'b0;
      end

      case (engine_state)
        ENG_IDLE: begin
        end
        ENG_DATA: begin
          if (check_stop) begin
            engine_state <= last_seen ? ENG_TAIL : ENG_DISCARD;
          end else if (stop_take) begin
            engine_state <= item_cmd_last ? ENG_TAIL : ENG_DISCARD;
          end else if (block_done && cmd_build) begin
            engine_state <= ENG_GUARD;
          end
        end
        ENG_GUARD: begin
          if (stop_now) begin
            engine_state <= last_seen ? ENG_TAIL : ENG_DISCARD;
          end else if (block_advance) begin
            engine_state <= ENG_DATA;
          end
        end
        ENG_DISCARD: begin
          if (item_take && item_cmd_last) begin
            engine_state <= ENG_TAIL;
          end
        end
        default: begin
        end
      endcase

      if (cmd_end) begin
        engine_state <= ENG_IDLE;
      end
      if (cmd_load) begin
        engine_state <= ENG_DATA;
        cmd_started <= 1'b0;
        last_seen <= 1'b0;
        prefix_done <= 1'b0;
      end
    end
  end

  // BLOCK COUNTERS
  // line_last is a register of its own, so that item_ready stays a few gates from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_index <= '0;
      line_last <= 1'b0;
    end else if (cmd_load || stop_now) begin
      line_index <= '0;
      line_last <= 1'b0;
    end else if (line_done) begin
      line_index <= line_last ? 7'd0 : line_index + 7'd1;
      line_last <= !line_last && (line_index == (cmd_data_4k ? 7'd126 : 7'd14));
    end
  end

  // The counters step in the cycle after block_advance, and the reference tag loads in the cycle
  // after cmd_load, to keep the guard compare off their wide inputs. Neither is read in that cycle:
  // no block ends within a cycle of the last, a stop then adds the step itself, and the first tag
  // check comes three cycles after the load at the earliest.
  logic cmd_fresh;                               // first cycle of a command

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
      cmd_fresh <= 1'b0;
    end else begin
      advance_q <= block_advance & !block_last;
      cmd_fresh <= cmd_load;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load) begin
      block_index <= '0;
      block_last <= (cmd.nlb == 16'd0);
    end else if (advance_q) begin
      block_index <= block_index + 16'd1;
      block_last <= (block_index + 16'd1 == cmd_nlb);
    end
    if (cmd_fresh) begin
      ref_tag <= cmd.slba;
    end else if (advance_q) begin
      ref_tag <= ref_tag + 48'd1;
    end
  end

  // BEAT CHOICE
  logic  push;
  beat_t push_beat;

  assign push = data_take | stop_take | meta_step;

  always_comb begin
    push_beat.data = '0;
    push_beat.be = '0;
    push_beat.last = 1'b1;
    push_beat.end_cmd = 1'b1;
    push_beat.failed = 1'b1;
    if (data_take) begin
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        push_beat.data[8*byte_index +: 8] = item_mask[byte_index] ? item_data[8*byte_index +: 8] : 8'h00;
      end
      push_beat.be = item_mask;
      push_beat.last = block_done & !cmd_build;
      push_beat.end_cmd = block_done & !cmd_build & block_last;
      push_beat.failed = 1'b0;
    end else if (meta_step && !meta_error) begin
      push_beat.data = meta_beat_line;
      push_beat.be = cmd_md_mask;
      push_beat.end_cmd = beat_fail | block_last;
      push_beat.failed = beat_fail;
    end
  end

  // MEDIA REGISTER AND SKID
  // The skid keeps item_ready off media_ready, so the port input reaches only the two beat registers.
  logic  media_fire;
  logic  media_free;
  logic  media_full;
  beat_t media_beat;
  beat_t skid_beat;
  logic  skid_load;
  logic  skid_clk;

  assign media_fire = media_full & media_ready;
  assign media_free = !media_full | media_fire;
  assign skid_load = push & !media_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_full <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (media_free) begin
        media_full <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (media_free) begin
      media_beat <= skid_valid ? skid_beat : push_beat;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= push_beat;
  end

  assign media_valid = media_full & rst_n;
  assign media_data = media_beat.data;
  assign media_be = media_beat.be;
  assign media_last = media_beat.last;
  assign media_end = media_beat.end_cmd;
  assign media_abort = media_beat.failed;

endmodule
