// Read tag table, one entry per AXI ID in use, written at issue.
module tag_table
  import pembroke_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // WRITE
  input  logic       wr_en,
  input  logic [4:0] wr_id,
  input  tag_entry_t wr_entry,

  // LOOKUP
  input  logic [4:0] lookup_id,
  output tag_entry_t lookup
);

  tag_entry_t entry [32];

  // ENTRIES
  for (genvar id = 0; id < 32; id++) begin : g_entry
    if (id < NUM_TAGS || id >= META_TAG0) begin : g_used
      logic       write;
      logic       gclk;
      tag_entry_t value;

      assign write = wr_en && (wr_id == 5'(id));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write || !rst_n),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= wr_entry;
      end

      assign entry[id] = value;
    end else begin : g_unused
      assign entry[id] = '0;
    end
  end

  // LOOKUP
  assign lookup = entry[lookup_id];

endmodule
