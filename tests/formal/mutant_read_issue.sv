module mutant_read_issue
  import pembroke_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 rd_valid,
  input logic                 rd_meta,
  input logic                 rd_stop,
  input logic [1:0]           rd_reason,
  input logic [63:0]          rd_addr,
  input logic [8:0]           rd_len,
  input logic [31:0]          rd_key,
  input logic [STG_OFF_W-1:0] rd_offset,
  input logic                 rd_cmd_last,
  input logic [META_OFF_W:0]  rd_meta_tail,
  input logic [STG_OFF_W:0]   stg_tail,
  input logic [META_OFF_W:0]  meta_tail,
  input logic [STG_OFF_W:0]   stg_head,
  input logic [META_OFF_W:0]  meta_freed,
  input logic [REC_W-1:0]     rec_tail,
  input logic [REC_W:0]       rec_free,
  input logic [4:0]           tag_lookup_id,
  input logic                 tag_free,
  input logic [4:0]           tag_free_id,
  input logic                 axi_arready
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic        rd_ready;
    logic        meta_room;
    logic        rec_push;
    logic        axi_arvalid;
    logic [1:0]  axi_arburst;
    logic        axi_arlock;
    logic [3:0]  axi_arcache;
    logic [2:0]  axi_arprot;
    logic [3:0]  axi_arqos;
  } control_t;

  typedef struct packed {
    logic [4:0]  axi_arid;
    logic [63:0] axi_araddr;
    logic [7:0]  axi_arlen;
    logic [2:0]  axi_arsize;
    logic [31:0] axi_aruser;
  } address_t;

  control_t   design_control, mutant_control;
  address_t   design_address, mutant_address;
  rec_t       design_record, mutant_record;
  tag_entry_t design_lookup, mutant_lookup;

  read_issue u_design (
    .clk, .rst_n, .scan_en, .rd_valid, .rd_meta, .rd_stop, .rd_reason, .rd_addr, .rd_len, .rd_key,
    .rd_offset, .rd_cmd_last, .rd_meta_tail, .stg_tail, .meta_tail, .stg_head, .meta_freed,
    .rec_tail, .rec_free, .tag_lookup_id, .tag_free, .tag_free_id, .axi_arready,
    .rd_ready      (design_control.rd_ready),
    .meta_room     (design_control.meta_room),
    .rec_push      (design_control.rec_push),
    .rec_push_data (design_record),
    .tag_lookup    (design_lookup),
    .axi_arvalid   (design_control.axi_arvalid),
    .axi_arid      (design_address.axi_arid),
    .axi_araddr    (design_address.axi_araddr),
    .axi_arlen     (design_address.axi_arlen),
    .axi_arsize    (design_address.axi_arsize),
    .axi_arburst   (design_control.axi_arburst),
    .axi_arlock    (design_control.axi_arlock),
    .axi_arcache   (design_control.axi_arcache),
    .axi_arprot    (design_control.axi_arprot),
    .axi_arqos     (design_control.axi_arqos),
    .axi_aruser    (design_address.axi_aruser)
  );

  read_issue_mutant u_mutant (
    .clk, .rst_n, .scan_en, .rd_valid, .rd_meta, .rd_stop, .rd_reason, .rd_addr, .rd_len, .rd_key,
    .rd_offset, .rd_cmd_last, .rd_meta_tail, .stg_tail, .meta_tail, .stg_head, .meta_freed,
    .rec_tail, .rec_free, .tag_lookup_id, .tag_free, .tag_free_id, .axi_arready,
    .rd_ready      (mutant_control.rd_ready),
    .meta_room     (mutant_control.meta_room),
    .rec_push      (mutant_control.rec_push),
    .rec_push_data (mutant_record),
    .tag_lookup    (mutant_lookup),
    .axi_arvalid   (mutant_control.axi_arvalid),
    .axi_arid      (mutant_address.axi_arid),
    .axi_araddr    (mutant_address.axi_araddr),
    .axi_arlen     (mutant_address.axi_arlen),
    .axi_arsize    (mutant_address.axi_arsize),
    .axi_arburst   (mutant_control.axi_arburst),
    .axi_arlock    (mutant_control.axi_arlock),
    .axi_arcache   (mutant_control.axi_arcache),
    .axi_arprot    (mutant_control.axi_arprot),
    .axi_arqos     (mutant_control.axi_arqos),
    .axi_aruser    (mutant_address.axi_aruser)
  );

  // LOADED STATE
  // Registers without reset hold different values in the two copies until they are first loaded
  // after a reset, so each is compared only from then on. The flags sample the design copy, whose
  // load enables are asserted equal to the mutant's, and start at 0 in the base case.
  logic        reset_seen = 1'b0;
  logic        address_loaded = 1'b0;
  logic        record_loaded = 1'b0;
  logic [31:0] entry_loaded = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && u_design.accept_read) begin
      address_loaded <= 1'b1;
    end
    if (reset_seen && u_design.accept) begin
      record_loaded <= 1'b1;
    end
  end

  // PORTS
  always_comb begin
    if (reset_seen) begin
      control: assert (design_control == mutant_control);
      if (address_loaded) begin
        address: assert (design_address == mutant_address);
      end
      if (record_loaded) begin
        record: assert (design_record == mutant_record);
      end
      if (entry_loaded[tag_lookup_id]) begin
        lookup: assert (design_lookup == mutant_lookup);
      end
    end
  end

  // REGISTERS
  always_comb begin
    loads_after_reset: assert ((!address_loaded && !record_loaded && entry_loaded == '0) || reset_seen);
    if (reset_seen) begin
      tag_idle: assert (u_design.tag_idle == u_mutant.tag_idle);
      tag_pick: assert (u_design.tag_pick == u_mutant.tag_pick && u_design.tag_pick_valid == u_mutant.tag_pick_valid);
      meta_tags: assert (u_design.meta_turn == u_mutant.meta_turn && u_design.meta_busy == u_mutant.meta_busy);
      pointers: assert (u_design.stg_head_q == u_mutant.stg_head_q && u_design.meta_freed_q == u_mutant.meta_freed_q);
      pipeline: assert (u_design.arvalid_q == u_mutant.arvalid_q && u_design.push_q == u_mutant.push_q
        && u_design.write_q == u_mutant.write_q && u_design.push_recent == u_mutant.push_recent);
      write_after_load: assert (!u_design.write_q || address_loaded);
      read_after_record: assert (!address_loaded || record_loaded);
      if (address_loaded) begin
        ar_register: assert (u_design.arid_q == u_mutant.arid_q && u_design.armeta_q == u_mutant.armeta_q
          && u_design.araddr_q == u_mutant.araddr_q);
      end
      if (record_loaded) begin
        issue_fields: assert (u_design.issue_start == u_mutant.issue_start && u_design.issue_len == u_mutant.issue_len);
      end
    end
  end

  // TAG TABLE
  // An entry is loaded on every edge of its gated clock, during reset too, so its flag follows that
  // clock rather than the write enable.
  for (genvar id = 0; id < 32; id++) begin : g_tag
    always_ff @(posedge u_design.u_tag_table.g_entry[id].g_used.gclk) begin
      entry_loaded[id] <= reset_seen && address_loaded && record_loaded;
    end

    always_comb begin
      if (entry_loaded[id]) begin
        entry: assert (u_design.u_tag_table.entry[id] == u_mutant.u_tag_table.entry[id]);
      end
      // Every gate is open during reset in both copies, so the latches agree from the first reset edge.
      if (reset_seen) begin
        gate: assert (u_design.u_tag_table.g_entry[id].g_used.u_gate.u_icg.enable_latched
          == u_mutant.u_tag_table.g_entry[id].g_used.u_gate.u_icg.enable_latched);
      end
    end
  end

endmodule
