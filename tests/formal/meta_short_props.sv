module meta_short_props (
  input logic        clk,
  input logic        rst_n,
  input logic        meta_short,
  input logic        access,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic [3:0]  reg_strb,
  input logic [31:0] status_q
);

  // CLEARING WRITE
  // Taken from the ports and the access cycle, not from the decode under test.
  logic clear_write;

  assign clear_write = access & reg_write & (reg_addr == 12'h008) & reg_strb[0] & reg_wdata[1];

  // PREVIOUS CYCLE
  logic past_valid = 1'b0;
  logic past_reset;
  logic past_set;
  logic past_clear;
  logic past_bit;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset <= !rst_n;
    past_set <= meta_short;
    past_clear <= clear_write;
    past_bit <= status_q[1];
  end

  // META_SHORT
  // The checks are combinational, not clocked. Clocked checks would be skipped in steps without a
  // clock edge, which lets the induction start from a state that no run can reach.
  always_comb begin
    if (past_valid) begin
      if (!past_reset && past_set) begin
        set_wins: assert (status_q[1]);
      end
      if (!past_reset && !past_set && past_clear) begin
        clear: assert (!status_q[1]);
      end
      if (!past_reset && !past_set && !past_clear) begin
        hold: assert (status_q[1] == past_bit);
      end
      if (past_reset) begin
        reset: assert (!status_q[1]);
      end
    end
  end

  // REACHABILITY FROM RESET
`ifdef FROM_RESET
  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end
`endif

  always_comb begin
    if (past_valid) begin
      set_with_clear: cover (!past_reset && past_set && past_clear);
      clear_alone: cover (!past_reset && !past_set && past_clear && past_bit);
    end
  end

endmodule

bind regs meta_short_props u_meta_short_props (.*);
