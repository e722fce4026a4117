// Shared sizes, encodings and unit-to-unit records of the walker.
package pembroke_pkg;

  // SIZES
  localparam int NUM_TAGS = 30;                  // data read tags, IDs 0 up
  localparam int META_TAG0 = 30;                 // metadata read tags 30 and 31
  localparam int STG_LINES = 256;                // staging ring, 32-byte lines
  localparam int STG_OFF_W = 13;                 // byte offset in the 8 KiB ring
  localparam int META_WORDS = 128;               // metadata ring, 8-byte words
  localparam int META_OFF_W = 10;                // byte offset in the 1 KiB ring
  localparam int REC_NUM = 64;                   // reseq records
  localparam int REC_W = 6;
  localparam int CMD_DEPTH = 4;                  // command FIFO
  localparam int DESC_DEPTH = 128;               // descriptors per list
  localparam int ERRLOG_DEPTH = 8;

  // PI ACTION
  localparam logic [1:0] ACT_PASS = 2'd0;
  localparam logic [1:0] ACT_CHECK = 2'd1;
  localparam logic [1:0] ACT_INSERT = 2'd2;

  // PI TYPE
  localparam logic [1:0] PI_NONE = 2'd0;
  localparam logic [1:0] PI_8B = 2'd1;
  localparam logic [1:0] PI_16B = 2'd2;

  // COMPLETION STATUS (SCT, SC)
  localparam logic [10:0] ST_SUCCESS = {3'd0, 8'h00};
  localparam logic [10:0] ST_XFER_ERROR = {3'd0, 8'h04};
  localparam logic [10:0] ST_DATA_SGL_SHORT = {3'd0, 8'h0F};
  localparam logic [10:0] ST_META_SGL_SHORT = {3'd0, 8'h10};
  localparam logic [10:0] ST_GUARD = {3'd2, 8'h82};
  localparam logic [10:0] ST_APPTAG = {3'd2, 8'h83};
  localparam logic [10:0] ST_REFTAG = {3'd2, 8'h84};

  // STOP REASONS CARRIED BY RECORDS
  localparam logic [1:0] STOP_NONE = 2'd0;
  localparam logic [1:0] STOP_DATA_SHORT = 2'd1;
  localparam logic [1:0] STOP_META_SHORT = 2'd2;

  // Command after format lookup; one copy goes to the walker, one to the engine.
  typedef struct packed {
    logic [15:0] cid;
    logic [47:0] slba;
    logic [15:0] nlb;                            // zero-based block count
    logic [1:0] action;                          // pass when the format has no PI
    logic [15:0] apptag;
    logic [15:0] appmask;
    logic data_4k;                               // 4096-byte data, else 512
    logic [2:0] md_words;                        // metadata size in 8-byte words, 0 to 4
    logic [1:0] pi_type;
    logic pi_first;                              // PI in the first bytes of metadata
    logic meta_list;                             // the host sends a metadata list
  } cmd_info_t;

  // Descriptor as the queues hold it.
  typedef struct packed {
    logic last;
    logic [31:0] key;
    logic [23:0] len;
    logic [63:0] addr;
  } desc_t;

  // Reseq record, pushed in issue order by read_issue.
  typedef struct packed {
    logic stop;                                  // stop record, no read
    logic [1:0] reason;                          // STOP_* for a stop record
    logic [STG_OFF_W-1:0] start;                 // staging byte offset of the first byte
    logic [8:0] len;                             // bytes, 1 to 256 (0 for a stop record)
    logic cmd_last;                              // last record of the command
    logic [META_OFF_W:0] meta_tail;              // metadata ring tail after the command, with wrap bit (cmd_last only)
  } rec_t;

  // Tag table entry, written at issue and looked up by read_return.
  typedef struct packed {
    logic [REC_W-1:0] rec;                       // record index, data tags only
    logic [STG_OFF_W-1:0] start;                 // staging or metadata ring byte offset
    logic [8:0] len;                             // bytes
    logic [4:0] addr_low;                        // host address bits 4:0
  } tag_entry_t;

  // Progress of one data read, from read_return to reseq, one per beat.
  typedef struct packed {
    logic [REC_W-1:0] rec;
    logic [8:0] written;                         // bytes of the read in staging so far
    logic last;                                  // last beat of the read
    logic error;                                 // an RRESP error was seen; written stays at the failed beat's first byte
  } rec_update_t;

  // Command result, from pi_engine to cpl_gen.
  typedef struct packed {
    logic [15:0] cid;
    logic [10:0] status;                         // {SCT, SC}
    logic [16:0] blocks;                         // blocks sent whole and good, 0 to 65,536
  } cmd_result_t;

endpackage
