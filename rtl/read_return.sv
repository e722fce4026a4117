// Return path from the AXI read data channel into the staging and metadata rings.
module read_return
  import pembroke_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // AXI4 READ DATA
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [4:0]            axi_rid,
  input  logic [255:0]          axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            axi_rresp,       // bit 1 alone tells SLVERR and DECERR from OKAY and EXOKAY
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  axi_rlast,

  // TAG TABLE
  output logic [4:0]            tag_lookup_id,
  input  tag_entry_t            tag_lookup,
  output logic                  tag_free,
  output logic [4:0]            tag_free_id,

  // READ PROGRESS
  output logic                  rec_update_valid,
  output rec_update_t           rec_update,
  output logic [1:0]            soon_valid,      // a data beat is written in the next cycle (0) or the one after (1)
  output logic [1:0][REC_W-1:0] soon_rec,

  // STAGING WRITES
  output logic                  stg_wr_even,
  output logic [6:0]            stg_wr_even_line,
  output logic [31:0]           stg_wr_even_be,
  output logic                  stg_wr_odd,
  output logic [6:0]            stg_wr_odd_line,
  output logic [31:0]           stg_wr_odd_be,
  output logic [255:0]          stg_wr_data,

  // METADATA WRITES
  output logic                  meta_wr,
  output logic [5:0]            meta_wr_even_addr,
  output logic [5:0]            meta_wr_odd_addr,
  output logic [7:0]            meta_wr_even_be,
  output logic [7:0]            meta_wr_odd_be,
  output logic [63:0]           meta_wr_even_data,
  output logic [63:0]           meta_wr_odd_data,
  output logic                  meta_wr_error,
  output logic                  meta_done,
  output logic                  meta_done_tag,
  output logic [META_OFF_W-1:0] meta_done_end
);

  localparam logic [4:0] META_ID = 5'(META_TAG0);

  // R PORT REGISTER
  logic         port_valid;
  logic [4:0]   port_id;
  logic [255:0] port_data;
  logic         port_error;
  logic         port_last;

  assign axi_rready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= axi_rid;
    port_data <= axi_rdata;
    port_error <= axi_rresp[1];
    port_last <= axi_rlast;
  end

  // TAG LOOKUP
  logic port_meta;

  assign port_meta = (port_id[4:1] == META_ID[4:1]);
  assign tag_lookup_id = port_id;
  assign tag_free = port_valid & port_last;
  assign tag_free_id = port_id;

  // BEAT COUNT PER TAG
  // A data tag stops counting at its first failed beat, so that the count keeps the bytes written before it.
  logic [NUM_TAGS-1:0][2:0] data_beat;
  logic [NUM_TAGS-1:0]      data_failed;
  logic [1:0][4:0]          meta_beat;
  logic [1:0]               meta_failed;
  logic [4:0]               beat_index;
  logic                     read_failed;
  logic                     beat_failed;

  always_comb begin
    beat_index = '0;
    read_failed = 1'b0;
    if (port_meta) begin
      beat_index = meta_beat[port_id[0]];
      read_failed = meta_failed[port_id[0]];
    end else begin
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (port_id == 5'(tag)) begin
          beat_index = {2'b00, data_beat[tag]};
          read_failed = data_failed[tag];
        end
      end
    end
  end

  assign beat_failed = read_failed | port_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_beat <= '0;
      data_failed <= '0;
      meta_beat <= '0;
      meta_failed <= '0;
    end else if (port_valid) begin
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (port_id == 5'(tag)) begin
          if (port_last) begin
            data_beat[tag] <= '0;
            data_failed[tag] <= 1'b0;
          end else if (beat_failed) begin
            data_failed[tag] <= 1'b1;
          end else begin
            data_beat[tag] <= data_beat[tag] + 3'd1;
          end
        end
      end
      if (port_meta) begin
        if (port_last) begin
          meta_beat[port_id[0]] <= '0;
          meta_failed[port_id[0]] <= 1'b0;
        end else begin
          meta_beat[port_id[0]] <= meta_beat[port_id[0]] + 5'd1;
          meta_failed[port_id[0]] <= beat_failed;
        end
      end
    end
  end

  // ROTATION
  logic [5:0] rotation_difference;

  assign rotation_difference = {1'b0, tag_lookup.start[4:0]} - {1'b0, tag_lookup.addr_low};

  // LOOKUP REGISTER
  logic                  look_valid;
  logic                  look_meta;
  logic                  look_tag;
  logic                  look_failed;
  logic                  look_last;
  logic [4:0]            look_beat;
  logic [REC_W-1:0]      look_rec;
  logic [STG_OFF_W-1:0]  look_start;
  logic [8:0]            look_len;
  logic [4:0]            look_addr_low;
  logic [4:0]            look_rotation;
  logic                  look_borrow;
  logic [255:0]          look_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_meta <= port_meta;
    look_tag <= port_id[0];
    look_failed <= beat_failed;
    look_last <= port_last;
    look_beat <= beat_index;
    look_rec <= tag_lookup.rec;
    look_start <= tag_lookup.start;
    look_len <= tag_lookup.len;
    look_addr_low <= tag_lookup.addr_low;
    look_rotation <= rotation_difference[4:0];
    look_borrow <= rotation_difference[5];
    look_data <= port_data;
  end

  // BEAT POSITION
  // A metadata beat sits in 8-byte word (addr_low[4:3] + beat) counted from the 32-byte host line of the first beat.
  logic       first_beat;
  logic [4:0] word_count;
  logic [2:0] line_step;
  logic [1:0] meta_slot;

  assign first_beat = (look_beat == '0);
  assign word_count = look_beat + {3'b000, look_addr_low[4:3]};
  assign line_step = look_meta ? word_count[4:2] : look_beat[2:0];
  assign meta_slot = word_count[1:0];

  // LANE MASK
  logic [4:0]  data_end;
  logic [4:0]  data_low;
  logic [5:0]  data_high;
  logic [2:0]  meta_end;
  logic [2:0]  meta_low;
  logic [3:0]  meta_high;
  logic [31:0] lane_mask;

  assign data_end = look_addr_low + look_len[4:0];
  assign data_low = first_beat ? look_addr_low : 5'd0;
  assign data_high = (look_last && data_end != 5'd0) ? {1'b0, data_end} : 6'd32;
  assign meta_end = look_addr_low[2:0] + look_len[2:0];
  assign meta_low = first_beat ? look_addr_low[2:0] : 3'd0;
  assign meta_high = (look_last && meta_end != 3'd0) ? {1'b0, meta_end} : 4'd8;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (look_meta) begin
        lane_mask[lane] = (meta_slot == 2'(lane / 8)) && (3'(lane % 8) >= meta_low) && (4'(lane % 8) < meta_high);
      end else begin
        lane_mask[lane] = (5'(lane) >= data_low) && (6'(lane) < data_high);
      end
    end
  end

  // BYTES WRITTEN
  logic [3:0] next_beat;
  logic [8:0] written_before;
  logic [8:0] written_after;
  logic [8:0] written;

  assign next_beat = {1'b0, look_beat[2:0]} + 4'd1;
  assign written_before = first_beat ? 9'd0 : {1'b0, look_beat[2:0], 5'd0} - {4'd0, look_addr_low};
  assign written_after = look_last ? look_len : {next_beat, 5'd0} - {4'd0, look_addr_low};
  assign written = look_failed ? written_before : written_after;

  // LINES
  // Lanes that rotate past lane 31 belong to the line after the first.
  logic [7:0] line_first;
  logic [7:0] line_next;

  assign line_first = look_start[12:5] + {5'd0, line_step} - {7'd0, look_borrow};
  assign line_next = look_start[12:5] + {5'd0, line_step} + {7'd0, !look_borrow};

  // ROTATOR
  logic [255:0] rotated_data;
  logic [31:0]  rotated_mask;

  rotator u_rotator (
    .clk      (clk),
    .data_in  (look_data),
    .mask_in  (lane_mask),
    .amount   (look_rotation),
    .data_out (rotated_data),
    .mask_out (rotated_mask)
  );

  // ROTATOR STAGE 1 REGISTER
  logic                  shift_valid;
  logic                  shift_meta;
  logic                  shift_tag;
  logic                  shift_failed;
  logic                  shift_last;
  logic [REC_W-1:0]      shift_rec;
  logic [8:0]            shift_written;
  logic [7:0]            shift_line_first;
  logic [7:0]            shift_line_next;
  logic [4:0]            shift_rotation;
  logic [META_OFF_W-1:0] shift_meta_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_meta <= look_meta;
    shift_tag <= look_tag;
    shift_failed <= look_failed;
    shift_last <= look_last;
    shift_rec <= look_rec;
    shift_written <= written;
    shift_line_first <= line_first;
    shift_line_next <= line_next;
    shift_rotation <= look_rotation;
    shift_meta_end <= look_start[META_OFF_W-1:0] + {1'b0, look_len};
  end

  // LINE SPLIT
  logic [31:0] wrapped_lanes;
  logic [31:0] first_line_be;
  logic [31:0] next_line_be;
  logic [31:0] even_be;
  logic [31:0] odd_be;
  logic [6:0]  even_line;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      wrapped_lanes[lane] = (5'(lane) < shift_rotation);
    end
  end

  assign first_line_be = rotated_mask & ~wrapped_lanes;
  assign next_line_be = rotated_mask & wrapped_lanes;
  assign even_be = shift_line_first[0] ? next_line_be : first_line_be;
  assign odd_be = shift_line_first[0] ? first_line_be : next_line_be;
  assign even_line = shift_line_first[0] ? shift_line_next[7:1] : shift_line_first[7:1];

  // METADATA WORDS
  // A beat covers at most two adjacent words of the rotated line, so one even and one odd slot.
  logic [1:0]      low_slot_used;
  logic [3:0][4:0] slot_line;
  logic [5:0]      meta_even_addr;
  logic [5:0]      meta_odd_addr;
  logic [7:0]      meta_even_be;
  logic [7:0]      meta_odd_be;
  logic [63:0]     meta_even_data;
  logic [63:0]     meta_odd_data;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (|(rotated_mask[8*slot +: 8] & wrapped_lanes[8*slot +: 8])) begin
        slot_line[slot] = shift_line_next[4:0];
      end else begin
        slot_line[slot] = shift_line_first[4:0];
      end
    end
  end

  assign low_slot_used[0] = |rotated_mask[7:0];
  assign low_slot_used[1] = |rotated_mask[15:8];

  always_comb begin
    if (low_slot_used[0]) begin
      meta_even_addr = {slot_line[0], 1'b0};
      meta_even_be = rotated_mask[7:0];
      meta_even_data = rotated_data[63:0];
    end else begin
      meta_even_addr = {slot_line[2], 1'b1};
      meta_even_be = rotated_mask[23:16];
      meta_even_data = rotated_data[191:128];
    end
    if (low_slot_used[1]) begin
      meta_odd_addr = {slot_line[1], 1'b0};
      meta_odd_be = rotated_mask[15:8];
      meta_odd_data = rotated_data[127:64];
    end else begin
      meta_odd_addr = {slot_line[3], 1'b1};
      meta_odd_be = rotated_mask[31:24];
      meta_odd_data = rotated_data[255:192];
    end
  end

  // LANE WRITE REGISTER
  logic data_write;

  assign data_write = shift_valid & !shift_meta & !shift_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_wr_even <= 1'b0;
      stg_wr_odd <= 1'b0;
      rec_update_valid <= 1'b0;
      meta_wr <= 1'b0;
    end else begin
      stg_wr_even <= data_write & (|even_be);
      stg_wr_odd <= data_write & (|odd_be);
      rec_update_valid <= shift_valid & !shift_meta;
      meta_wr <= shift_valid & shift_meta;
    end
  end

  always_ff @(posedge clk) begin
    stg_wr_even_line <= even_line;
    stg_wr_even_be <= even_be;
    stg_wr_odd_line <= shift_line_first[7:1];
    stg_wr_odd_be <= odd_be;
    stg_wr_data <= rotated_data;
    rec_update.rec <= shift_rec;
    rec_update.written <= shift_written;
    rec_update.last <= shift_last;
    rec_update.error <= shift_failed;
    meta_wr_even_addr <= meta_even_addr;
    meta_wr_odd_addr <= meta_odd_addr;
    meta_wr_even_be <= meta_even_be;
    meta_wr_odd_be <= meta_odd_be;
    meta_wr_even_data <= meta_even_data;
    meta_wr_odd_data <= meta_odd_data;
    meta_wr_error <= shift_failed;
  end

  // DATA BEATS WRITTEN SOON
  assign soon_valid[0] = shift_valid & !shift_meta;
  assign soon_rec[0] = shift_rec;
  assign soon_valid[1] = look_valid & !look_meta;
  assign soon_rec[1] = look_rec;

  // METADATA READ END
  // A read's end is given a cycle ahead of its last write. Its words are written at the end of the
  // next cycle, and the engine reads the ring a cycle after it sees the end at the earliest.
  assign meta_done = shift_valid & shift_meta & shift_last;
  assign meta_done_tag = shift_tag;
  assign meta_done_end = shift_meta_end;

endmodule
