// APB slave on pclk that holds BRIDGE_STATUS and passes every other access to the core registers.
module apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // ACCESS TO THE CORE REGISTERS
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  // RESET FLAGS
  input  logic        core_flag,
  output logic        core_flag_ack,
  output logic        apb_flag,
  input  logic        apb_flag_ack
);

  localparam logic [11:0] ADDR_BRIDGE_STATUS = 12'h00C;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_flag_sync;
  logic apb_flag_ack_sync;

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (reg_ack),
    .q     (ack_sync)
  );

  sync_2ff u_core_flag_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_flag),
    .q     (core_flag_sync)
  );

  sync_2ff u_apb_flag_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (apb_flag_ack),
    .q     (apb_flag_ack_sync)
  );

  // RESET FLAGS
  // The core flag is acknowledged only while reg_req is low, so an aborted request falls at least
  // one cycle before the acknowledge rises. The pclk flag is raised by reset and lowered when the
  // core acknowledges it. The core raises that acknowledge only with reg_ack low and keeps reg_ack
  // low until it sees a new request, so once the exchange has ended, ack_sync cannot show an
  // acknowledge from before the pclk reset.
  logic core_blocked;
  logic apb_flag_done;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      core_flag_ack <= 1'b0;
      apb_flag <= 1'b1;
    end else begin
      if (!core_flag_sync) begin
        core_flag_ack <= 1'b0;
      end else if (!reg_req) begin
        core_flag_ack <= 1'b1;
      end
      if (apb_flag_ack_sync) begin
        apb_flag <= 1'b0;
      end
    end
  end

  assign core_blocked = core_flag_sync | core_flag_ack;
  assign apb_flag_done = !apb_flag & !apb_flag_ack_sync;

  // BRIDGE_STATUS
  logic        access_phase;
  logic        status_hit;
  logic        status_done;
  logic        status_clear;
  logic        core_reset_seen;
  logic [31:0] status_value;

  assign access_phase = apb_psel & apb_penable;
  assign status_hit = apb_paddr == ADDR_BRIDGE_STATUS;
  assign status_done = prst_n & access_phase & status_hit;
  assign status_clear = status_done & apb_pwrite & apb_pstrb[0] & apb_pwdata[0];
  assign status_value = {30'd0, core_blocked, core_reset_seen};

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      core_reset_seen <= 1'b0;
    end else if (core_flag_sync) begin
      core_reset_seen <= 1'b1;
    end else if (status_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

  // ACCESS STATE
  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    DRAIN
  } state_t;

  state_t state;
  logic   refuse;
  logic   launch;
  logic   capture;
  logic   respond;
  logic   respond_error;

  // A core access is refused at once while the core flag is up, and waits while the pclk flag is up.
  // After a core reset, reg_ack falls and the core flag rises together, and either can be seen
  // first. An acknowledge seen first was raised before the reset, so that access was done and its
  // answer is good. Once the flag is seen, the access ends with PSLVERR, even with an acknowledge
  // in the same cycle.
  assign refuse = prst_n & access_phase & !status_hit & core_blocked & !respond & ((state == IDLE) | (state == DRAIN));
  assign launch = prst_n & apb_psel & !status_hit & !core_blocked & apb_flag_done & !ack_sync & (state == IDLE);
  assign capture = prst_n & ack_sync & (state == WAIT_ACK);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= IDLE;
      reg_req <= 1'b0;
      respond <= 1'b0;
      respond_error <= 1'b0;
    end else begin
      respond <= 1'b0;
      case (state)
        IDLE: begin
          if (launch) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (core_flag_sync) begin
            state <= DRAIN;
            respond <= 1'b1;
            respond_error <= 1'b1;
          end else begin
            state <= WAIT_ACK;
            reg_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (core_flag_sync) begin
            state <= DRAIN;
            reg_req <= 1'b0;
            respond <= 1'b1;
            respond_error <= 1'b1;
          end else if (ack_sync) begin
            state <= DRAIN;
            reg_req <= 1'b0;
            respond <= 1'b1;
            respond_error <= reg_error;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PAYLOAD
  // The payload has no reset and its gate is not forced on in reset: it must hold through a pclk
  // reset, because the core may still take a request that was pending when the reset came.
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    reg_write <= apb_pwrite;
    reg_addr <= apb_paddr;
    reg_wdata <= apb_pwdata;
    reg_strb <= apb_pstrb;
  end

  // READ DATA
  logic        response_clk;
  logic [31:0] rdata_q;

  clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_q <= reg_rdata;
  end

  // APB RESPONSE
  logic respond_good;

  assign respond_good = prst_n & respond & !respond_error;
  assign apb_pready = status_done | refuse | (prst_n & respond);
  assign apb_pslverr = refuse | (prst_n & respond & respond_error);

  always_comb begin
    if (status_done) begin
      apb_prdata = status_value;
    end else if (respond_good) begin
      apb_prdata = rdata_q;
    end else begin
      apb_prdata = 32'd0;
    end
  end

endmodule
