// Stand-in for the block with the real ports, whose media_last and apb_pslverr come from registers without a reset.
module pembroke_sgl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // COMMAND CONTEXT
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         desc_meta,
  input  logic         desc_last,

  // AXI4 READ ADDRESS
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic [31:0]  axi_aruser,

  // AXI4 READ DATA
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // MEDIA OUTPUT
  output logic         media_valid,
  input  logic         media_ready,
  output logic [255:0] media_data,
  output logic [31:0]  media_be,
  output logic         media_last,
  output logic         media_end,
  output logic         media_abort,

  // COMPLETION
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic last_q;                                  // no reset, loaded only by a command
  logic error_q;                                 // no reset, loaded only by an APB access

  always_ff @(posedge core_clk) begin
    if (cmd_valid) begin
      last_q <= cmd_data[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      error_q <= apb_pwrite;
    end
  end

  assign cmd_ready = 1'b0;
  assign desc_ready = 1'b0;
  assign axi_arvalid = 1'b0;
  assign axi_arid = '0;
  assign axi_araddr = '0;
  assign axi_arlen = '0;
  assign axi_arsize = '0;
  assign axi_arburst = '0;
  assign axi_arlock = 1'b0;
  assign axi_arcache = '0;
  assign axi_arprot = '0;
  assign axi_arqos = '0;
  assign axi_aruser = '0;
  assign axi_rready = core_rst_n;
  assign media_valid = 1'b0;
  assign media_data = '0;
  assign media_be = '0;
  assign media_last = last_q;
  assign media_end = 1'b0;
  assign media_abort = 1'b0;
  assign cpl_valid = 1'b0;
  assign cpl_data = '0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = error_q;
  assign scan_out = '0;

endmodule
