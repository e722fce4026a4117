// Core-domain registers, error log and the core half of the register access handshake.
module regs
  import pembroke_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // ACCESS FROM THE APB BRIDGE
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  input  logic [3:0]      reg_strb,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic            reg_error,

  // RESET FLAGS
  output logic            core_flag,
  input  logic            core_flag_ack,
  input  logic            apb_flag,
  output logic            apb_flag_ack,

  // CONFIGURATION
  output logic            cmd_enable,
  output logic [3:0][6:0] lbaf,

  // ERROR LOG
  input  logic            log_push,
  input  cmd_result_t     log_entry
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LBAF0 = 12'h010;
  localparam logic [11:0] ADDR_LBAF1 = 12'h014;
  localparam logic [11:0] ADDR_LBAF2 = 12'h018;
  localparam logic [11:0] ADDR_LBAF3 = 12'h01C;
  localparam logic [11:0] ADDR_LOG_HEAD0 = 12'h020;
  localparam logic [11:0] ADDR_LOG_HEAD1 = 12'h024;
  localparam logic [11:0] ADDR_LOG_POP = 12'h028;
  localparam logic [11:0] ADDR_LOG_COUNT = 12'h02C;
  localparam logic [27:0] BLOCK_ID = 28'h5053_000;

  // SYNCHRONIZERS
  logic req_sync;
  logic apb_flag_sync;
  logic core_flag_ack_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  sync_2ff u_apb_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_flag),
    .q     (apb_flag_sync)
  );

  sync_2ff u_core_flag_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_flag_ack),
    .q     (core_flag_ack_sync)
  );

  // CORE RESET FLAG
  // The flag is raised by reset and lowered after the bridge acknowledges it. Accesses stay closed
  // until the acknowledge has also fallen. The bridge drops reg_req at least one pclk cycle before it
  // acknowledges, and lowers the acknowledge only after it has seen the flag fall through its own
  // synchronizer, so a request that was pending at the reset has left req_sync long before this
  // side opens, whichever of the two synchronizers is the slower.
  // A reset that comes while the acknowledge of the previous exchange is still high would see that
  // old acknowledge at once. The flag is therefore held for at least 16 cycles, nearly three pclk
  // cycles, so that the bridge sees every reset however short.
  logic       flag_release;                      // flag lowered, acknowledge not yet fallen
  logic [3:0] flag_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_flag <= 1'b1;
      flag_release <= 1'b0;
      flag_hold <= 4'd0;
    end else begin
      if (core_flag && (flag_hold != 4'd15)) begin
        flag_hold <= flag_hold + 4'd1;
      end
      if (core_flag && core_flag_ack_sync && (flag_hold == 4'd15)) begin
        core_flag <= 1'b0;
        flag_release <= 1'b1;
      end
      if (flag_release && !core_flag_ack_sync) begin
        flag_release <= 1'b0;
      end
    end
  end

  // ACCESS HANDSHAKE
  // A request is taken in one cycle and done in the next (access), so that the flags stay off the
  // paths into the write enables and clock gates. reg_ack rises with the read data.
  logic access_open;
  logic take;
  logic access;

  // PCLK RESET FLAG
  // A pclk reset drops reg_req and raises the flag together, and either can be seen first. A request
  // seen first is still whole in the bridge's payload, which has no reset, so it is done once. A
  // request still showing after the flag is ignored, because accesses stay closed until the flag
  // falls, and the bridge lowers the flag only after this acknowledge has crossed, long after
  // reg_req fell. The acknowledge rises only with reg_ack low, so the bridge never meets an old one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_flag_ack <= 1'b0;
    end else if (!apb_flag_sync) begin
      apb_flag_ack <= 1'b0;
    end else if (!reg_ack && !access) begin
      apb_flag_ack <= 1'b1;
    end
  end

  assign access_open = !core_flag & !flag_release & !apb_flag_sync & !apb_flag_ack;
  assign take = access_open & req_sync & !reg_ack & !access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      access <= take;
      if (access) begin
        reg_ack <= 1'b1;
      end else if (!req_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // DECODE
  logic        write_access;
  logic [31:0] write_mask;
  logic [31:0] write_bits;
  logic [3:0]  lbaf_write;
  logic        ctrl_write;
  logic        status_write;
  logic        pop_write;
  logic        config_write;

  assign write_access = access & reg_write;
  assign write_mask = {{8{reg_strb[3]}}, {8{reg_strb[2]}}, {8{reg_strb[1]}}, {8{reg_strb[0]}}};
  assign write_bits = reg_wdata & write_mask;
  assign ctrl_write = write_access & reg_strb[0] & (reg_addr == ADDR_CTRL);
  assign lbaf_write[0] = write_access & reg_strb[0] & (reg_addr == ADDR_LBAF0);
  assign lbaf_write[1] = write_access & reg_strb[0] & (reg_addr == ADDR_LBAF1);
  assign lbaf_write[2] = write_access & reg_strb[0] & (reg_addr == ADDR_LBAF2);
  assign lbaf_write[3] = write_access & reg_strb[0] & (reg_addr == ADDR_LBAF3);
  assign status_write = write_access & (reg_addr == ADDR_STATUS);
  assign pop_write = write_access & write_bits[0] & (reg_addr == ADDR_LOG_POP);
  assign config_write = ctrl_write | (|lbaf_write);

  // CTRL AND LBAF
  logic            config_clk;
  logic            enable_q;
  logic [3:0][6:0] lbaf_q;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | !rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      lbaf_q <= '0;
    end else begin
      if (ctrl_write) begin
        enable_q <= reg_wdata[0];
      end
      for (int i = 0; i < 4; i++) begin
        if (lbaf_write[i]) begin
          lbaf_q[i] <= reg_wdata[6:0];
        end
      end
    end
  end

  assign cmd_enable = enable_q;
  assign lbaf = lbaf_q;

  // ERROR LOG POINTERS
  // A pop acts on the log as it was before the cycle, so a push that meets the pop of a full log is kept.
  logic [2:0] log_write_ptr;
  logic [2:0] log_read_ptr;
  logic [3:0] log_count;
  logic       log_empty;
  logic       log_full;
  logic       log_pop;
  logic       log_store_write;
  logic       log_overflow;

  assign log_empty = log_count == 4'd0;
  assign log_full = log_count == 4'(ERRLOG_DEPTH);
  assign log_pop = pop_write & !log_empty;
  assign log_store_write = log_push & (!log_full | log_pop);
  assign log_overflow = log_push & log_full & !log_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write_ptr <= 3'd0;
      log_read_ptr <= 3'd0;
      log_count <= 4'd0;
    end else begin
      if (log_store_write) begin
        log_write_ptr <= log_write_ptr + 3'd1;
      end
      if (log_pop) begin
        log_read_ptr <= log_read_ptr + 3'd1;
      end
      log_count <= log_count + {3'd0, log_store_write} - {3'd0, log_pop};
    end
  end

  // ERROR LOG ENTRIES
  cmd_result_t log_store [ERRLOG_DEPTH];

  for (genvar i = 0; i < ERRLOG_DEPTH; i++) begin : g_log
    logic        entry_clk;
    cmd_result_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((log_store_write & (log_write_ptr == 3'(i))) | !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= log_entry;
    end

    assign log_store[i] = stored;
  end

  // STATUS
  // Bits 31:1 are flops that nothing sets yet, kept with their clear and read paths so that a
  // metal-only change can give one a set term from a spare gate. They sit on the ungated clock,
  // and each next value is a kept net ahead of the reset.
  logic [31:0] status_q;
  logic [31:0] status_set;
  logic [31:0] status_clear;
  (* dont_touch *) logic [31:0] status_next;

  assign status_set = {31'd0, log_overflow};
  assign status_clear = status_write ? write_bits : 32'd0;
  assign status_next = (status_q & ~status_clear) | status_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 32'd0;
    end else begin
      status_q <= status_next;
    end
  end

  // REVISION
  // Each bit comes from a tie cell of its own, so that a metal-only revision changes it by moving
  // the bit's read pin to a spare tie cell.
  localparam logic [3:0] REVISION = 4'd1;
  logic [3:0] revision;

  for (genvar i = 0; i < 4; i++) begin : g_revision
    tie_cell #(.VALUE(REVISION[i])) u_tie (
      .y (revision[i])
    );
  end

  // READ DATA
  cmd_result_t head;
  logic [31:0] read_value;
  logic        mapped;

  assign head = log_store[log_read_ptr];

  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    case (reg_addr)
      ADDR_ID:        read_value = {BLOCK_ID, revision};
      ADDR_CTRL:      read_value = {31'd0, enable_q};
      ADDR_STATUS:    read_value = status_q;
      ADDR_LBAF0:     read_value = {25'd0, lbaf_q[0]};
      ADDR_LBAF1:     read_value = {25'd0, lbaf_q[1]};
      ADDR_LBAF2:     read_value = {25'd0, lbaf_q[2]};
      ADDR_LBAF3:     read_value = {25'd0, lbaf_q[3]};
      ADDR_LOG_HEAD0: read_value = log_empty ? 32'd0 : {1'b1, 4'd0, head.status, head.cid};
      ADDR_LOG_HEAD1: read_value = log_empty ? 32'd0 : {16'd0, head.blocks[15:0]};
      ADDR_LOG_POP:   read_value = 32'd0;
      ADDR_LOG_COUNT: read_value = {28'd0, log_count};
      default:        mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
      reg_error <= !mapped;
    end
  end

endmodule
