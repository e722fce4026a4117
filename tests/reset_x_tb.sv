`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real APB_PERIOD_NS = 5.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int SETTLE_APB_CYCLES = 4;        // both synchronizers have asserted by then
  localparam int AFTER_CORE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  wire  cmd_ready;
  wire  desc_ready;
  wire  axi_arvalid;
  wire  axi_rready;
  wire  media_valid;
  wire  media_last;
  wire  media_end;
  wire  media_abort;
  wire  cpl_valid;
  wire  apb_pready;
  wire  apb_pslverr;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(APB_PERIOD_NS / 2) pclk = !pclk;

  // Every input but the resets is held at a known idle value: valids and selects low, readies
  // high, data zero, scan off.
  pembroke_sgl dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (128'h0),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (128'h0),
    .desc_meta   (1'b0),
    .desc_last   (1'b0),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arlock  (),
    .axi_arcache (),
    .axi_arprot  (),
    .axi_arqos   (),
    .axi_aruser  (),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rid     (5'h0),
    .axi_rdata   (256'h0),
    .axi_rresp   (2'h0),
    .axi_rlast   (1'b0),
    .media_valid (media_valid),
    .media_ready (1'b1),
    .media_data  (),
    .media_be    (),
    .media_last  (media_last),
    .media_end   (media_end),
    .media_abort (media_abort),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b1),
    .cpl_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (17'h0),
    .scan_out    ()
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{
    "cmd_ready", "desc_ready", "axi_arvalid", "axi_rready", "media_valid", "media_last",
    "media_end", "media_abort", "cpl_valid", "apb_pready", "apb_pslverr"
  };
  wire [OUTPUTS-1:0] controls = {
    apb_pslverr, apb_pready, cpl_valid, media_abort, media_end, media_last, media_valid,
    axi_rready, axi_arvalid, desc_ready, cmd_ready
  };

  // CHECK
  // Outputs are sampled at the falling edge of each clock while the check is armed.
  bit armed;
  string phase;
  int unknown [OUTPUTS];
  real first_ns [OUTPUTS];
  int samples;

  task automatic sample();
    if (!armed) begin
      return;
    end
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) begin
          first_ns[index] = $realtime;
          $display("reset: %s is %b at %0.3f ns, %s", NAMES[index], controls[index], $realtime, phase);
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge pclk) sample();

  // RESET SEQUENCE
  initial begin
    int failed;

    phase = "in reset";
    repeat (SETTLE_APB_CYCLES) @(posedge pclk);
    armed = 1'b1;
    repeat (RESET_APB_CYCLES - SETTLE_APB_CYCLES) @(posedge pclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    phase = "after reset";
    repeat (AFTER_CORE_CYCLES) @(posedge core_clk);
    armed = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("reset: %s unknown in %0d of %0d samples, first at %0.3f ns", NAMES[index], unknown[index],
                 samples, first_ns[index]);
        failed++;
      end
    end
    $display("reset: %0d control outputs, %0d samples", OUTPUTS, samples);
    if (failed != 0 || samples == 0) begin
      $error("reset: %0d control outputs unknown", failed);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
