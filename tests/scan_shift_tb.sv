`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int PERIOD_NS = 10;
  localparam int CHECKED_BITS = 200;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  // CLOCKS
  // Both clocks run at 100 MHz in phase, as the tester gives them in shift mode.
  always #(PERIOD_NS / 2.0) core_clk = !core_clk;
  always #(PERIOD_NS / 2.0) pclk = !pclk;

  pembroke_sgl dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .cmd_data    (128'h0),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_data   (128'h0),
    .desc_meta   (1'b0),
    .desc_last   (1'b0),
    .axi_arvalid (),
    .axi_arready (1'b0),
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
    .axi_rready  (),
    .axi_rid     (5'h0),
    .axi_rdata   (256'h0),
    .axi_rresp   (2'h0),
    .axi_rlast   (1'b0),
    .media_valid (),
    .media_ready (1'b0),
    .media_data  (),
    .media_be    (),
    .media_last  (),
    .media_end   (),
    .media_abort (),
    .cpl_valid   (),
    .cpl_ready   (1'b0),
    .cpl_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN LENGTHS
  // Each chain's length comes from the layout's chain list as +length_N=L. A scan flop has
  // only QN, so a chain of odd length returns its input inverted.
  int lengths [CHAINS];
  int longest;
  int seed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // SHIFT
  // A new bit enters every chain at each falling edge, and the output is sampled just before
  // it, so bit k of a chain of length L is expected at the sample taken in cycle k + L.
  logic [CHAINS-1:0] sent [$];
  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains;

  initial begin
    int cycles;
    int random_state;

    #1;
    random_state = seed;
    cycles = longest + CHECKED_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        logic expected;
        age = cycle - lengths[chain];
        if (age >= 0) begin
          expected = sent[age][chain] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", chain, cycle,
                       scan_out[chain], expected, age);
            end
            errors[chain]++;
          end
        end
      end
      sent.push_back($random(random_state));
      scan_in = sent[cycle];
    end

    // REPORT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d: %0d bits checked, %0d wrong", chain, lengths[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan: %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
