// Completion generator: one completion per command, and error log entries for failed commands.
module cpl_gen
  import pembroke_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RESULT
  input  logic        result_valid,
  output logic        result_ready,
  input  cmd_result_t result,

  // COMPLETION PORT
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data,

  // ERROR LOG
  output logic        log_push,
  output cmd_result_t log_entry
);

  // COMPLETION REGISTER
  // A result is taken only while the register is empty, so cpl_ready drives nothing but the register's own valid.
  logic cpl_full;
  logic result_take;

  assign result_ready = !cpl_full;
  assign result_take = result_valid & !cpl_full;
  assign cpl_valid = cpl_full & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_full <= 1'b0;
      log_push <= 1'b0;
    end else begin
      if (result_take) begin
        cpl_full <= 1'b1;
      end else if (cpl_ready) begin
        cpl_full <= 1'b0;
      end
      log_push <= result_take & (result.status != ST_SUCCESS);
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      cpl_data <= {15'h0000, result.blocks, 5'b00000, result.status, result.cid};
      log_entry <= result;
    end
  end

endmodule
