// Lockstep walker of a command's data and metadata lists.
module walker
  import pembroke_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // COMMAND
  input  logic                  cmd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  cmd_info_t             cmd,             // identifier, LBA and PI fields are the engine's
  // verilator lint_on UNUSEDSIGNAL
  output logic                  cmd_take,

  // DESCRIPTOR HEADS
  input  logic                  data_desc_valid,
  input  desc_t                 data_desc,
  output logic                  data_desc_take,
  input  logic                  meta_desc_valid,
  input  desc_t                 meta_desc,
  output logic                  meta_desc_take,

  // REQUESTS
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic                  rd_meta,
  output logic                  rd_stop,
  output logic [1:0]            rd_reason,
  output logic [63:0]           rd_addr,
  output logic [8:0]            rd_len,
  output logic [31:0]           rd_key,
  output logic [STG_OFF_W-1:0]  rd_offset,
  output logic                  rd_cmd_last,
  output logic [META_OFF_W:0]   rd_meta_tail,
  input  logic                  meta_room,
  output logic [STG_OFF_W:0]    stg_tail,
  output logic [META_OFF_W:0]   meta_tail,

  // STATUS
  (* keep *) output logic       meta_short           // kept for a later status bit; no load in the base
);

  function automatic logic [8:0] capped(input logic [28:0] value);
    capped = (|value[28:8]) ? 9'd256 : {1'b0, value[7:0]};
  endfunction

  // COMMAND STATE
  logic        loading;                          // command taken, block count worked out in this cycle
  logic        starting;                         // counts set up in this cycle
  logic        active;
  logic [15:0] cmd_nlb;
  logic [16:0] cmd_blocks;
  logic [2:0]  cmd_md_words;
  logic        cmd_meta_list;
  logic        data_4k;
  logic        meta_limit;                       // data reads wait for the metadata reads of their blocks
  logic [5:0]  meta_block;                       // metadata bytes per block
  logic        stopped;
  logic        short_seen;

  // COMMAND COUNTS
  logic [28:0] data_left;                        // command data bytes not yet read
  logic [8:0]  data_left_cap;
  logic        data_left_small;                  // data_left is 256 or less
  logic [21:0] meta_left;                        // command metadata bytes not yet read
  logic [8:0]  meta_left_cap;
  logic [28:0] data_allow;                       // data bytes whose blocks have all their metadata read
  logic [8:0]  data_allow_cap;
  logic [21:0] meta_issued;
  logic        meta_pace;                        // the data reads are near the end of the blocks whose metadata is read
  logic [21:0] meta_next_block;                  // metadata bytes that complete the next block

  // CURRENT DESCRIPTORS
  logic [63:0] data_addr;
  logic [8:0]  data_bound;                       // bytes up to the next 256-byte host boundary
  logic [23:0] data_rem;
  logic [8:0]  data_desc_cap;
  logic        data_empty;                       // data_rem is zero
  logic [31:0] data_key;
  logic        data_list_end;                    // the list's last descriptor has been taken
  logic [63:0] meta_addr;
  logic [8:0]  meta_bound;
  logic [23:0] meta_rem;
  logic [8:0]  meta_desc_cap;
  logic        meta_empty;
  logic [31:0] meta_key;
  logic        meta_list_end;

  // REQUEST STATE
  logic update;                                  // second cycle of a request: counts and addresses move
  logic data_update;
  logic meta_update;

  assign data_update = update && !rd_meta && !rd_stop;
  assign meta_update = update && rd_meta;

  // STEP LIMITS
  // Each count keeps a copy capped at 256, updated with it, and every pair of caps is compared at once, to keep the decision path short.
  logic       data_desc_le_bound;
  logic       data_desc_le_left;
  logic       data_desc_le_allow;
  logic       data_bound_le_left;
  logic       data_bound_le_allow;
  logic       data_left_le_allow;
  logic       data_left_le_desc;
  logic       data_left_le_bound;
  logic       pick_desc;
  logic       pick_bound;
  logic       pick_left;
  logic       pick_allow;
  logic [8:0] data_step;
  logic       data_ends_cmd;                     // a read of data_step bytes ends the command

  assign data_desc_le_bound = data_desc_cap <= data_bound;
  assign data_desc_le_left = data_desc_cap <= data_left_cap;
  assign data_desc_le_allow = data_desc_cap <= data_allow_cap;
  assign data_bound_le_left = data_bound <= data_left_cap;
  assign data_bound_le_allow = data_bound <= data_allow_cap;
  assign data_left_le_allow = data_left_cap <= data_allow_cap;
  assign data_left_le_desc = data_left_cap <= data_desc_cap;
  assign data_left_le_bound = data_left_cap <= data_bound;

  assign pick_desc = data_desc_le_bound && data_desc_le_left && data_desc_le_allow;
  assign pick_bound = !data_desc_le_bound && data_bound_le_left && data_bound_le_allow;
  assign pick_left = !data_desc_le_left && !data_bound_le_left && data_left_le_allow;
  assign pick_allow = !data_desc_le_allow && !data_bound_le_allow && !data_left_le_allow;

  assign data_step = ({9{pick_desc}} & data_desc_cap) | ({9{pick_bound}} & data_bound) | ({9{pick_left}} & data_left_cap) | ({9{pick_allow}} & data_allow_cap);
  assign data_ends_cmd = data_left_small && data_left_le_desc && data_left_le_bound && data_left_le_allow;

  logic       meta_desc_le_bound;
  logic       meta_desc_le_left;
  logic       meta_bound_le_left;
  logic [8:0] meta_step;

  assign meta_desc_le_bound = meta_desc_cap <= meta_bound;
  assign meta_desc_le_left = meta_desc_cap <= meta_left_cap;
  assign meta_bound_le_left = meta_bound <= meta_left_cap;

  // A metadata read carries at most 128 bytes, 16 beats on R, so that the data in staging ahead of
  // the media port covers the time that the read takes on R.
  always_comb begin
    if (meta_desc_le_bound && meta_desc_le_left) begin
      meta_step = meta_desc_cap;
    end else if (meta_bound_le_left && !meta_desc_le_bound) begin
      meta_step = meta_bound;
    end else begin
      meta_step = meta_left_cap;
    end
    if (meta_step > 9'd128) begin
      meta_step = 9'd128;
    end
  end

  // BLOCKS COVERED BY METADATA READS
  // The count compares registered values and steps at most every other cycle, so that each compare sees the last step.
  logic block_pending;                           // metadata of one more block had been read a cycle ago
  logic block_step;
  logic block_step_q;
  logic meta_fresh;                              // meta_issued moved in the last cycle
  logic blocks_settled;                          // the count has caught up with the metadata reads

  assign block_step = active && block_pending && !block_step_q;
  assign blocks_settled = !block_pending && !block_step_q && !meta_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_pending <= 1'b0;
      block_step_q <= 1'b0;
      meta_fresh <= 1'b0;
    end else begin
      block_pending <= active && meta_limit && meta_issued >= meta_next_block;
      block_step_q <= block_step;
      meta_fresh <= meta_update;
    end
  end

  // METADATA PACE
  // A metadata read goes only while the data reads are less than 16 KiB from the end of the blocks
  // whose metadata has been read, once the block count has caught up. A command's second metadata
  // read then does not land on R together with its first, which R could not absorb at full rate.
  // The flag is a cycle late, which at most moves a metadata read by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_pace <= 1'b1;
    end else begin
      meta_pace <= (data_allow < 29'd16384) && !block_pending && !block_step && !meta_update && !meta_fresh;
    end
  end

  // DECISION
  logic data_done;                               // data list consumed up to its last descriptor
  logic meta_done;
  logic data_go;
  logic meta_go;
  logic stop_data;
  logic stop_meta;
  logic decide;
  logic do_stop;
  logic do_meta;
  logic do_data;

  assign data_done = data_list_end && data_empty;
  assign meta_done = meta_list_end && meta_empty;

  // While the block count catches up with a metadata read, a read that the stale count would cut short waits, so that data reads end at no block end but the real limit.
  assign data_go = active && !stopped && !data_empty && data_left_cap != '0 && data_allow_cap != '0 && (data_allow_cap == 9'd256 || blocks_settled);
  assign meta_go = active && !stopped && !meta_empty && meta_left_cap != '0 && meta_room && meta_pace;
  assign stop_data = active && !stopped && data_left_cap != '0 && data_done;

  // A metadata stop waits until the data list is known to go on, so that a data list that ends on the same block reports the data stop.
  assign stop_meta = active && !stopped && meta_limit && meta_left_cap != '0 && meta_done && data_allow_cap == '0 && blocks_settled && !data_empty;

  assign decide = !update && (!rd_valid || rd_ready);
  assign do_stop = decide && (stop_data || stop_meta);
  assign do_meta = decide && !(stop_data || stop_meta) && meta_go;
  assign do_data = decide && !(stop_data || stop_meta) && !meta_go && data_go;

  // DESCRIPTOR TAKES AND DISCARDS
  logic data_drop;
  logic meta_drop;

  assign data_desc_take = active && data_empty && !data_list_end && data_desc_valid;
  assign meta_desc_take = active && meta_empty && !meta_list_end && meta_desc_valid;
  assign data_drop = active && !data_empty && (stopped || data_left_cap == '0);
  assign meta_drop = active && !meta_empty && (stopped || meta_left_cap == '0);

  // COMMAND START AND END
  logic        finish;
  logic [18:0] meta_words;

  assign finish = active && !update && data_done && meta_done && (stopped || (data_left_cap == '0 && meta_left_cap == '0));
  assign cmd_take = !active && !loading && !starting && cmd_valid;
  assign meta_words = 19'(cmd_blocks) * 19'(cmd_md_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      starting <= 1'b0;
      active <= 1'b0;
    end else begin
      loading <= cmd_take;
      starting <= loading;
      if (starting) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // The counts are worked out over two cycles after the take, to keep their arithmetic off the path from the command FIFO.
  always_ff @(posedge clk) begin
    if (cmd_take) begin
      cmd_nlb <= cmd.nlb;
      cmd_md_words <= cmd.md_words;
      cmd_meta_list <= cmd.meta_list;
      data_4k <= cmd.data_4k;
      meta_limit <= cmd.meta_list && cmd.md_words != '0;
      meta_block <= {cmd.md_words, 3'b000};
    end
    if (loading) begin
      cmd_blocks <= 17'(cmd_nlb) + 17'd1;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      rd_valid <= 1'b0;
      rd_meta <= 1'b0;
      rd_stop <= 1'b0;
      rd_cmd_last <= 1'b0;
      stopped <= 1'b0;
    end else begin
      update <= do_stop || do_meta || do_data;
      if (update) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end

      if (do_stop || do_meta || do_data) begin
        rd_meta <= do_meta;
        rd_stop <= do_stop;
        rd_cmd_last <= do_stop || (do_data && data_ends_cmd);
      end

      if (starting) begin
        stopped <= 1'b0;
      end else if (do_stop) begin
        stopped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_stop) begin
      rd_reason <= stop_data ? STOP_DATA_SHORT : STOP_META_SHORT;
      rd_addr <= '0;
      rd_len <= '0;
      rd_key <= '0;
      rd_offset <= stg_tail[STG_OFF_W-1:0];
    end else if (do_meta) begin
      rd_reason <= STOP_NONE;
      rd_addr <= meta_addr;
      rd_len <= meta_step;
      rd_key <= meta_key;
      rd_offset <= STG_OFF_W'(meta_tail[META_OFF_W-1:0]);
    end else if (do_data) begin
      rd_reason <= STOP_NONE;
      rd_addr <= data_addr;
      rd_len <= data_step;
      rd_key <= data_key;
      rd_offset <= stg_tail[STG_OFF_W-1:0];
    end
    if (do_stop || do_meta || do_data) begin
      rd_meta_tail <= meta_tail;
    end
  end

  // RING TAILS
  // Both tails move in the update cycle, before the request is shown on rd_*, so that read_issue checks the space with the request already counted.
  logic                 stg_round;
  logic [STG_OFF_W:0]   stg_add;
  logic [STG_OFF_W:0]   stg_end;
  logic [STG_OFF_W-5:0] stg_end_line;            // line count after the request, rounded up

  assign stg_round = rd_stop || rd_cmd_last;
  assign stg_add = (STG_OFF_W + 1)'(rd_stop || rd_meta ? 9'd0 : rd_len);
  assign stg_end = stg_tail + stg_add;
  assign stg_end_line = (STG_OFF_W - 4)'((stg_tail + stg_add + (STG_OFF_W + 1)'(31)) >> 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_tail <= '0;
      meta_tail <= '0;
    end else if (update) begin
      if (stg_round) begin
        stg_tail <= {stg_end_line, 5'b00000};
      end else begin
        stg_tail <= stg_end;
      end
      if (rd_meta) begin
        meta_tail <= meta_tail + (META_OFF_W + 1)'(rd_len);
      end else if (stg_round) begin
        meta_tail <= (meta_tail + (META_OFF_W + 1)'(7)) & ~(META_OFF_W + 1)'(7);
      end
    end
  end

  // DATA DESCRIPTOR
  logic [23:0] data_rem_next;

  always_comb begin
    data_rem_next = data_rem;
    if (data_desc_take) begin
      data_rem_next = data_desc.len;
    end else if (data_drop) begin
      data_rem_next = '0;
    end else if (data_update) begin
      data_rem_next = data_rem - 24'(rd_len);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_rem <= '0;
      data_desc_cap <= '0;
      data_empty <= 1'b1;
      data_list_end <= 1'b0;
    end else begin
      data_rem <= data_rem_next;
      data_desc_cap <= capped(29'(data_rem_next));
      data_empty <= data_rem_next == '0;
      if (starting) begin
        data_list_end <= 1'b0;
      end else if (data_desc_take) begin
        data_list_end <= data_desc.last;
      end
    end
  end

  // The boundary count follows the address, so the decision needs no subtraction of its own.
  always_ff @(posedge clk) begin
    if (data_desc_take) begin
      data_addr <= data_desc.addr;
      data_bound <= 9'd256 - {1'b0, data_desc.addr[7:0]};
      data_key <= data_desc.key;
    end else if (data_update) begin
      data_addr <= data_addr + 64'(rd_len);
      data_bound <= (data_bound == rd_len) ? 9'd256 : data_bound - rd_len;
    end
  end

  // METADATA DESCRIPTOR
  logic [23:0] meta_rem_next;

  always_comb begin
    meta_rem_next = meta_rem;
    if (meta_desc_take) begin
      meta_rem_next = meta_desc.len;
    end else if (meta_drop) begin
      meta_rem_next = '0;
    end else if (meta_update) begin
      meta_rem_next = meta_rem - 24'(rd_len);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_rem <= '0;
      meta_desc_cap <= '0;
      meta_empty <= 1'b1;
      meta_list_end <= 1'b0;
    end else begin
      meta_rem <= meta_rem_next;
      meta_desc_cap <= capped(29'(meta_rem_next));
      meta_empty <= meta_rem_next == '0;
      if (starting) begin
        meta_list_end <= !cmd_meta_list;
      end else if (meta_desc_take) begin
        meta_list_end <= meta_desc.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_desc_take) begin
      meta_addr <= meta_desc.addr;
      meta_bound <= 9'd256 - {1'b0, meta_desc.addr[7:0]};
      meta_key <= meta_desc.key;
    end else if (meta_update) begin
      meta_addr <= meta_addr + 64'(rd_len);
      meta_bound <= (meta_bound == rd_len) ? 9'd256 : meta_bound - rd_len;
    end
  end

  // COUNT UPDATES
  logic [28:0] data_left_next;
  logic [21:0] meta_left_next;
  logic [28:0] data_allow_next;
  logic [28:0] data_allow_add;
  logic [28:0] data_allow_sub;

  assign data_allow_add = block_step ? (data_4k ? 29'd4096 : 29'd512) : 29'd0;
  assign data_allow_sub = data_update ? 29'(rd_len) : 29'd0;

  always_comb begin
    data_left_next = data_left;
    meta_left_next = meta_left;
    data_allow_next = data_allow + data_allow_add - data_allow_sub;
    if (starting) begin
      data_left_next = data_4k ? {cmd_blocks, 12'd0} : {3'd0, cmd_blocks, 9'd0};
      meta_left_next = cmd_meta_list ? {meta_words, 3'b000} : '0;
      data_allow_next = '0;
    end else begin
      if (data_update) begin
        data_left_next = data_left - 29'(rd_len);
      end
      // Dropped metadata descriptors still count after a stop, so that meta_short also sees a list that ends short behind a data stop.
      if (meta_update) begin
        meta_left_next = meta_left - 22'(rd_len);
      end else if (meta_drop) begin
        meta_left_next = (meta_rem >= {2'b00, meta_left}) ? '0 : meta_left - meta_rem[21:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_left <= '0;
      data_left_cap <= '0;
      data_left_small <= 1'b1;
      meta_left <= '0;
      meta_left_cap <= '0;
      data_allow <= '0;
      data_allow_cap <= '0;
    end else begin
      data_left <= data_left_next;
      data_left_cap <= capped(data_left_next);
      data_left_small <= data_left_next <= 29'd256;
      meta_left <= meta_left_next;
      meta_left_cap <= capped(29'(meta_left_next));
      data_allow <= data_allow_next;
      data_allow_cap <= meta_limit ? capped(data_allow_next) : 9'd256;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_issued <= '0;
      meta_next_block <= '0;
    end else if (starting) begin
      meta_issued <= '0;
      meta_next_block <= {16'd0, meta_block};
    end else begin
      if (meta_update) begin
        meta_issued <= meta_issued + 22'(rd_len);
      end
      if (block_step) begin
        meta_next_block <= meta_next_block + 22'(meta_block);
      end
    end
  end

  // METADATA SHORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_seen <= 1'b0;
      meta_short <= 1'b0;
    end else begin
      meta_short <= active && !short_seen && meta_done && meta_left_cap != '0;
      if (starting) begin
        short_seen <= 1'b0;
      end else if (active && meta_done && meta_left_cap != '0) begin
        short_seen <= 1'b1;
      end
    end
  end

endmodule
