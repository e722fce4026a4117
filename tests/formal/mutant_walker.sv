module mutant_walker
  import pembroke_pkg::*;
(
  input logic      clk,
  input logic      rst_n,
  input logic      cmd_valid,
  input cmd_info_t cmd,
  input logic      data_desc_valid,
  input desc_t     data_desc,
  input logic      meta_desc_valid,
  input desc_t     meta_desc,
  input logic      rd_ready,
  input logic      meta_room
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic                 cmd_take;
    logic                 data_desc_take;
    logic                 meta_desc_take;
    logic                 rd_valid;
    logic                 rd_meta;
    logic                 rd_stop;
    logic                 rd_cmd_last;
    logic [STG_OFF_W:0]   stg_tail;
    logic [META_OFF_W:0]  meta_tail;
    logic                 meta_short;
  } control_t;

  typedef struct packed {
    logic [1:0]           rd_reason;
    logic [63:0]          rd_addr;
    logic [8:0]           rd_len;
    logic [31:0]          rd_key;
    logic [STG_OFF_W-1:0] rd_offset;
    logic [META_OFF_W:0]  rd_meta_tail;
  } request_t;

  control_t design_control, mutant_control;
  request_t design_request, mutant_request;

  walker u_design (
    .clk, .rst_n, .cmd_valid, .cmd, .data_desc_valid, .data_desc, .meta_desc_valid, .meta_desc,
    .rd_ready, .meta_room,
    .cmd_take       (design_control.cmd_take),
    .data_desc_take (design_control.data_desc_take),
    .meta_desc_take (design_control.meta_desc_take),
    .rd_valid       (design_control.rd_valid),
    .rd_meta        (design_control.rd_meta),
    .rd_stop        (design_control.rd_stop),
    .rd_reason      (design_request.rd_reason),
    .rd_addr        (design_request.rd_addr),
    .rd_len         (design_request.rd_len),
    .rd_key         (design_request.rd_key),
    .rd_offset      (design_request.rd_offset),
    .rd_cmd_last    (design_control.rd_cmd_last),
    .rd_meta_tail   (design_request.rd_meta_tail),
    .stg_tail       (design_control.stg_tail),
    .meta_tail      (design_control.meta_tail),
    .meta_short     (design_control.meta_short)
  );

  walker_mutant u_mutant (
    .clk, .rst_n, .cmd_valid, .cmd, .data_desc_valid, .data_desc, .meta_desc_valid, .meta_desc,
    .rd_ready, .meta_room,
    .cmd_take       (mutant_control.cmd_take),
    .data_desc_take (mutant_control.data_desc_take),
    .meta_desc_take (mutant_control.meta_desc_take),
    .rd_valid       (mutant_control.rd_valid),
    .rd_meta        (mutant_control.rd_meta),
    .rd_stop        (mutant_control.rd_stop),
    .rd_reason      (mutant_request.rd_reason),
    .rd_addr        (mutant_request.rd_addr),
    .rd_len         (mutant_request.rd_len),
    .rd_key         (mutant_request.rd_key),
    .rd_offset      (mutant_request.rd_offset),
    .rd_cmd_last    (mutant_control.rd_cmd_last),
    .rd_meta_tail   (mutant_request.rd_meta_tail),
    .stg_tail       (mutant_control.stg_tail),
    .meta_tail      (mutant_control.meta_tail),
    .meta_short     (mutant_control.meta_short)
  );

  // LOADED STATE
  // Registers without reset differ between the two copies until they are first loaded after a
  // reset, so each is compared only from then on. The flags follow the design copy, whose load
  // enables are asserted equal to the mutant's, and start at 0 in the base case.
  logic reset_seen = 1'b0;
  logic command_loaded = 1'b0;
  logic command_settled = 1'b0;                  // the cycle after the first command load
  logic blocks_loaded = 1'b0;
  logic request_loaded = 1'b0;
  logic data_taken = 1'b0;
  logic meta_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && u_design.cmd_take) begin
      command_loaded <= 1'b1;
    end
    command_settled <= command_loaded;
    if (command_loaded && u_design.loading) begin
      blocks_loaded <= 1'b1;
    end
    if (reset_seen && (u_design.do_stop || u_design.do_meta || u_design.do_data)) begin
      request_loaded <= 1'b1;
    end
    if (reset_seen && u_design.data_desc_take) begin
      data_taken <= 1'b1;
    end
    if (reset_seen && u_design.meta_desc_take) begin
      meta_taken <= 1'b1;
    end
  end

  // PORTS
  always_comb begin
    if (reset_seen) begin
      control: assert (design_control == mutant_control);
      if (request_loaded) begin
        request: assert (design_request == mutant_request);
      end
    end
  end

  // REGISTERS
  always_comb begin
    loads_after_reset: assert ((!command_loaded && !request_loaded && !data_taken && !meta_taken) || reset_seen);
    settled_after_load: assert ((!command_settled && !blocks_loaded) || command_loaded);

    if (reset_seen) begin
      sequence_state: assert (u_design.loading == u_mutant.loading && u_design.starting == u_mutant.starting
        && u_design.active == u_mutant.active && u_design.stopped == u_mutant.stopped
        && u_design.update == u_mutant.update && u_design.short_seen == u_mutant.short_seen);
      block_state: assert (u_design.block_pending == u_mutant.block_pending
        && u_design.block_step_q == u_mutant.block_step_q && u_design.meta_fresh == u_mutant.meta_fresh
        && u_design.meta_issued == u_mutant.meta_issued && u_design.meta_next_block == u_mutant.meta_next_block);
      data_descriptor: assert (u_design.data_rem == u_mutant.data_rem && u_design.data_desc_cap == u_mutant.data_desc_cap
        && u_design.data_empty == u_mutant.data_empty && u_design.data_list_end == u_mutant.data_list_end);
      meta_descriptor: assert (u_design.meta_rem == u_mutant.meta_rem && u_design.meta_desc_cap == u_mutant.meta_desc_cap
        && u_design.meta_empty == u_mutant.meta_empty && u_design.meta_list_end == u_mutant.meta_list_end);
      counts: assert (u_design.data_left == u_mutant.data_left && u_design.data_left_cap == u_mutant.data_left_cap
        && u_design.data_left_small == u_mutant.data_left_small && u_design.meta_left == u_mutant.meta_left
        && u_design.meta_left_cap == u_mutant.meta_left_cap && u_design.data_allow == u_mutant.data_allow);

      // Helper invariants of the design copy
      command_after_load: assert (!(u_design.loading || u_design.starting || u_design.active) || command_loaded);
      active_after_load: assert (!(u_design.starting || u_design.active) || (blocks_loaded && command_settled));
      data_after_take: assert (u_design.data_empty || data_taken);
      meta_after_take: assert (u_design.meta_empty || meta_taken);
      stop_length: assert (!(u_design.update && u_design.rd_stop) || u_design.rd_len == 9'd0);
      data_length: assert (!(u_design.update && !u_design.rd_meta && !u_design.rd_stop) || u_design.rd_len <= u_design.data_bound);
    end

    if (command_loaded) begin
      command: assert (u_design.cmd_nlb == u_mutant.cmd_nlb && u_design.cmd_md_words == u_mutant.cmd_md_words
        && u_design.cmd_meta_list == u_mutant.cmd_meta_list && u_design.data_4k == u_mutant.data_4k
        && u_design.meta_limit == u_mutant.meta_limit && u_design.meta_block == u_mutant.meta_block);
    end
    if (command_settled) begin
      allow_cap: assert (u_design.data_allow_cap == u_mutant.data_allow_cap);
    end
    if (blocks_loaded) begin
      blocks: assert (u_design.cmd_blocks == u_mutant.cmd_blocks);
    end

    if (data_taken) begin
      data_pointer: assert (u_design.data_addr == u_mutant.data_addr && u_design.data_bound == u_mutant.data_bound
        && u_design.data_key == u_mutant.data_key);
      // A stop's update can only wrap data_bound from 0 to 256, so its range is carried here.
      data_bound: assert (u_design.data_bound >= 9'd1 && u_design.data_bound <= 9'd256);
    end
    if (meta_taken) begin
      meta_pointer: assert (u_design.meta_addr == u_mutant.meta_addr && u_design.meta_bound == u_mutant.meta_bound
        && u_design.meta_key == u_mutant.meta_key);
    end
  end

endmodule
