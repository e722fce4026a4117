// Keyed-SGL and metadata-interleave walker on the write path.
module pembroke_sgl
  import pembroke_pkg::*;
(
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

  // RESETS
  logic core_rst_sync_n;
  logic prst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (prst_sync_n)
  );

  // Chains are stitched after placement; the ports stand here so that the RTL and the layout agree.
  assign scan_out = '0;

  // REGISTER ACCESS CROSSING
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        core_flag;
  logic        core_flag_ack;
  logic        apb_flag;
  logic        apb_flag_ack;

  apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .prst_n        (prst_sync_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .core_flag     (core_flag),
    .core_flag_ack (core_flag_ack),
    .apb_flag      (apb_flag),
    .apb_flag_ack  (apb_flag_ack)
  );

  // CONFIGURATION AND ERROR LOG
  logic              cmd_enable;
  logic [3:0][6:0]   lbaf;
  logic              log_push;
  cmd_result_t       log_entry;

  regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .core_flag     (core_flag),
    .core_flag_ack (core_flag_ack),
    .apb_flag      (apb_flag),
    .apb_flag_ack  (apb_flag_ack),
    .cmd_enable    (cmd_enable),
    .lbaf          (lbaf),
    .log_push      (log_push),
    .log_entry     (log_entry)
  );

  // COMMAND INTAKE
  logic      walk_cmd_valid;
  cmd_info_t walk_cmd;
  logic      walk_cmd_take;
  logic      eng_cmd_valid;
  cmd_info_t eng_cmd;
  logic      eng_cmd_take;

  cmd_intake u_cmd_intake (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_enable     (cmd_enable),
    .lbaf           (lbaf),
    .walk_cmd_valid (walk_cmd_valid),
    .walk_cmd       (walk_cmd),
    .walk_cmd_take  (walk_cmd_take),
    .eng_cmd_valid  (eng_cmd_valid),
    .eng_cmd        (eng_cmd),
    .eng_cmd_take   (eng_cmd_take)
  );

  // DESCRIPTOR QUEUES
  logic  data_desc_valid;
  desc_t data_desc;
  logic  data_desc_take;
  logic  meta_desc_valid;
  desc_t meta_desc;
  logic  meta_desc_take;

  desc_queue u_desc_queue (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_meta       (desc_meta),
    .desc_last       (desc_last),
    .data_desc_valid (data_desc_valid),
    .data_desc       (data_desc),
    .data_desc_take  (data_desc_take),
    .meta_desc_valid (meta_desc_valid),
    .meta_desc       (meta_desc),
    .meta_desc_take  (meta_desc_take)
  );

  // WALKER
  logic                  rd_valid;                 // next read or stop record
  logic                  rd_ready;
  logic                  rd_meta;                  // metadata read
  logic                  rd_stop;                  // stop record, no read
  logic [1:0]            rd_reason;
  logic [63:0]           rd_addr;
  logic [8:0]            rd_len;
  logic [31:0]           rd_key;
  logic [STG_OFF_W-1:0]  rd_offset;                // staging or metadata ring byte offset
  logic                  rd_cmd_last;
  logic [META_OFF_W:0]   rd_meta_tail;             // metadata ring tail after the command, with wrap bit
  logic                  meta_room;                // a metadata read could be accepted at once
  logic [STG_OFF_W:0]    stg_tail;                 // staging bytes reserved, with wrap bit
  logic [META_OFF_W:0]   meta_tail;                // metadata bytes reserved, with wrap bit
  logic                  meta_short;               // metadata list ended short of the command

  walker u_walker (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cmd_valid       (walk_cmd_valid),
    .cmd             (walk_cmd),
    .cmd_take        (walk_cmd_take),
    .data_desc_valid (data_desc_valid),
    .data_desc       (data_desc),
    .data_desc_take  (data_desc_take),
    .meta_desc_valid (meta_desc_valid),
    .meta_desc       (meta_desc),
    .meta_desc_take  (meta_desc_take),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_meta         (rd_meta),
    .rd_stop         (rd_stop),
    .rd_reason       (rd_reason),
    .rd_addr         (rd_addr),
    .rd_len          (rd_len),
    .rd_key          (rd_key),
    .rd_offset       (rd_offset),
    .rd_cmd_last     (rd_cmd_last),
    .rd_meta_tail    (rd_meta_tail),
    .meta_room       (meta_room),
    .stg_tail        (stg_tail),
    .meta_tail       (meta_tail),
    .meta_short      (meta_short)
  );

  // READ ISSUE AND TAGS
  logic                  rec_push;
  rec_t                  rec_push_data;
  logic [REC_W-1:0]      rec_tail;
  logic [REC_W:0]        rec_free;
  logic [STG_OFF_W:0]    stg_head;                 // staging bytes freed, with wrap bit
  logic [META_OFF_W:0]   meta_head;                // metadata bytes consumed by the engine, with wrap bit
  logic [META_OFF_W:0]   meta_freed;               // metadata bytes free for reuse, with wrap bit
  logic [4:0]            tag_lookup_id;
  tag_entry_t            tag_lookup;
  logic                  tag_free;
  logic [4:0]            tag_free_id;

  read_issue u_read_issue (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_meta       (rd_meta),
    .rd_stop       (rd_stop),
    .rd_reason     (rd_reason),
    .rd_addr       (rd_addr),
    .rd_len        (rd_len),
    .rd_key        (rd_key),
    .rd_offset     (rd_offset),
    .rd_cmd_last   (rd_cmd_last),
    .rd_meta_tail  (rd_meta_tail),
    .meta_room     (meta_room),
    .stg_tail      (stg_tail),
    .meta_tail     (meta_tail),
    .stg_head      (stg_head),
    .meta_freed    (meta_freed),
    .rec_push      (rec_push),
    .rec_push_data (rec_push_data),
    .rec_tail      (rec_tail),
    .rec_free      (rec_free),
    .tag_lookup_id (tag_lookup_id),
    .tag_lookup    (tag_lookup),
    .tag_free      (tag_free),
    .tag_free_id   (tag_free_id),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arlock    (axi_arlock),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arqos     (axi_arqos),
    .axi_aruser    (axi_aruser)
  );

  // READ RETURN, ROTATOR AND STAGING WRITES
  logic                  rec_update_valid;
  rec_update_t           rec_update;
  logic [1:0]            return_soon_valid;        // data beats written in the next two cycles
  logic [1:0][REC_W-1:0] return_soon_rec;
  logic                  stg_wr_even;
  logic [6:0]            stg_wr_even_line;
  logic [31:0]           stg_wr_even_be;
  logic                  stg_wr_odd;
  logic [6:0]            stg_wr_odd_line;
  logic [31:0]           stg_wr_odd_be;
  logic [255:0]          stg_wr_data;              // rotated beat, byte k in lane k mod 32
  logic                  meta_wr;
  logic [5:0]            meta_wr_even_addr;        // word 2a of the even macro
  logic [5:0]            meta_wr_odd_addr;         // word 2a+1 of the odd macro
  logic [7:0]            meta_wr_even_be;
  logic [7:0]            meta_wr_odd_be;
  logic [63:0]           meta_wr_even_data;
  logic [63:0]           meta_wr_odd_data;
  logic                  meta_wr_error;
  logic                  meta_done;                // last beat of a metadata read
  logic                  meta_done_tag;            // 0: ID 30, 1: ID 31
  logic [META_OFF_W-1:0] meta_done_end;            // ring offset after that read; meta_staging keeps the wrap

  read_return u_read_return (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .tag_lookup_id     (tag_lookup_id),
    .tag_lookup        (tag_lookup),
    .tag_free          (tag_free),
    .tag_free_id       (tag_free_id),
    .rec_update_valid  (rec_update_valid),
    .rec_update        (rec_update),
    .soon_valid        (return_soon_valid),
    .soon_rec          (return_soon_rec),
    .stg_wr_even       (stg_wr_even),
    .stg_wr_even_line  (stg_wr_even_line),
    .stg_wr_even_be    (stg_wr_even_be),
    .stg_wr_odd        (stg_wr_odd),
    .stg_wr_odd_line   (stg_wr_odd_line),
    .stg_wr_odd_be     (stg_wr_odd_be),
    .stg_wr_data       (stg_wr_data),
    .meta_wr           (meta_wr),
    .meta_wr_even_addr (meta_wr_even_addr),
    .meta_wr_odd_addr  (meta_wr_odd_addr),
    .meta_wr_even_be   (meta_wr_even_be),
    .meta_wr_odd_be    (meta_wr_odd_be),
    .meta_wr_even_data (meta_wr_even_data),
    .meta_wr_odd_data  (meta_wr_odd_data),
    .meta_wr_error     (meta_wr_error),
    .meta_done         (meta_done),
    .meta_done_tag     (meta_done_tag),
    .meta_done_end     (meta_done_end)
  );

  // STAGING BUFFER
  logic                  stg_rd_valid;
  logic                  stg_rd_ready;             // low when the line is written in this cycle
  logic [7:0]            stg_rd_line;
  logic [255:0]          stg_rd_data;              // the cycle after the accepted request

  staging u_staging (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .wr_even          (stg_wr_even),
    .wr_even_line     (stg_wr_even_line),
    .wr_even_be       (stg_wr_even_be),
    .wr_odd           (stg_wr_odd),
    .wr_odd_line      (stg_wr_odd_line),
    .wr_odd_be        (stg_wr_odd_be),
    .wr_data          (stg_wr_data),
    .rd_valid         (stg_rd_valid),
    .rd_ready         (stg_rd_ready),
    .rd_line          (stg_rd_line),
    .rd_data          (stg_rd_data)
  );

  // METADATA STAGING
  logic                  meta_rd_valid;
  logic [6:0]            meta_rd_word;             // reads this word and the next
  logic [63:0]           meta_rd_lo;               // the cycle after the request
  logic [63:0]           meta_rd_hi;
  logic [META_OFF_W:0]   meta_written;             // metadata bytes written in order, with wrap bit
  logic [META_WORDS-1:0] meta_word_error;

  meta_staging u_meta_staging (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .wr            (meta_wr),
    .wr_even_addr  (meta_wr_even_addr),
    .wr_odd_addr   (meta_wr_odd_addr),
    .wr_even_be    (meta_wr_even_be),
    .wr_odd_be     (meta_wr_odd_be),
    .wr_even_data  (meta_wr_even_data),
    .wr_odd_data   (meta_wr_odd_data),
    .wr_error      (meta_wr_error),
    .done          (meta_done),
    .done_tag      (meta_done_tag),
    .done_end      (meta_done_end),
    .rd_valid      (meta_rd_valid),
    .rd_word       (meta_rd_word),
    .rd_lo         (meta_rd_lo),
    .rd_hi         (meta_rd_hi),
    .written       (meta_written),
    .word_error    (meta_word_error),
    .head          (meta_head),
    .freed         (meta_freed)
  );

  // RESEQUENCER
  logic                  item_valid;
  logic                  item_ready;
  logic                  item_stop;                // stop, no data
  logic [1:0]            item_reason;              // STOP_* or, with item_error, a read error
  logic                  item_error;
  logic [4:0]            item_lo;                  // first byte of the line in this beat
  logic [5:0]            item_hi;                  // one past the last byte, 1 to 32
  logic [255:0]          item_data;
  logic                  item_cmd_last;            // last item of the command
  logic [META_OFF_W:0]   item_meta_tail;           // with wrap bit
  logic                  last_pushed;              // a command's last record is queued whose last item has not been taken

  reseq u_reseq (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .rec_push       (rec_push),
    .rec_push_data  (rec_push_data),
    .rec_tail       (rec_tail),
    .rec_free       (rec_free),
    .update_valid   (rec_update_valid),
    .update         (rec_update),
    .soon_valid     (return_soon_valid),
    .soon_rec       (return_soon_rec),
    .stg_rd_valid   (stg_rd_valid),
    .stg_rd_ready   (stg_rd_ready),
    .stg_rd_line    (stg_rd_line),
    .stg_rd_data    (stg_rd_data),
    .stg_head       (stg_head),
    .last_pushed    (last_pushed),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_stop      (item_stop),
    .item_reason    (item_reason),
    .item_error     (item_error),
    .item_lo        (item_lo),
    .item_hi        (item_hi),
    .item_data      (item_data),
    .item_cmd_last  (item_cmd_last),
    .item_meta_tail (item_meta_tail)
  );

  // PROTECTION ENGINE
  logic        result_valid;
  logic        result_ready;
  cmd_result_t result;

  pi_engine u_pi_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cmd_valid       (eng_cmd_valid),
    .cmd             (eng_cmd),
    .cmd_take        (eng_cmd_take),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_stop       (item_stop),
    .item_reason     (item_reason),
    .item_error      (item_error),
    .item_lo         (item_lo),
    .item_hi         (item_hi),
    .item_data       (item_data),
    .item_cmd_last   (item_cmd_last),
    .item_meta_tail  (item_meta_tail),
    .last_pushed     (last_pushed),
    .meta_rd_valid   (meta_rd_valid),
    .meta_rd_word    (meta_rd_word),
    .meta_rd_lo      (meta_rd_lo),
    .meta_rd_hi      (meta_rd_hi),
    .meta_written    (meta_written),
    .meta_word_error (meta_word_error),
    .meta_head       (meta_head),
    .media_valid     (media_valid),
    .media_ready     (media_ready),
    .media_data      (media_data),
    .media_be        (media_be),
    .media_last      (media_last),
    .media_end       (media_end),
    .media_abort     (media_abort),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result          (result)
  );

  // COMPLETIONS
  cpl_gen u_cpl_gen (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result         (result),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .log_push       (log_push),
    .log_entry      (log_entry)
  );

endmodule
