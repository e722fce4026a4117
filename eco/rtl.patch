--- a/rtl/pembroke_sgl.sv
+++ b/rtl/pembroke_sgl.sv
@@ -137,6 +137,7 @@
   logic [3:0][6:0]   lbaf;
   logic              log_push;
   cmd_result_t       log_entry;
+  logic              meta_short;               // metadata list ended short of the command
 
   regs u_regs (
     .clk           (core_clk),
@@ -157,7 +158,8 @@
     .cmd_enable    (cmd_enable),
     .lbaf          (lbaf),
     .log_push      (log_push),
-    .log_entry     (log_entry)
+    .log_entry     (log_entry),
+    .meta_short    (meta_short)
   );
 
   // COMMAND INTAKE
@@ -224,7 +226,6 @@
   logic                  meta_room;                // a metadata read could be accepted at once
   logic [STG_OFF_W:0]    stg_tail;                 // staging bytes reserved, with wrap bit
   logic [META_OFF_W:0]   meta_tail;                // metadata bytes reserved, with wrap bit
-  logic                  meta_short;               // metadata list ended short of the command
 
   walker u_walker (
     .clk             (core_clk),
--- a/rtl/pi_engine.sv
+++ b/rtl/pi_engine.sv
@@ -150,7 +150,7 @@
   logic in_data;
   logic skid_valid;
   logic result_held;
-  logic check_stop;                              // a check failed on a block before the last, and the command stops
+  logic poisoned;                                // a check failed earlier in the command
   logic block_last;
   logic [6:0] line_index;
   logic line_last;                               // the next line to complete is the block's last
@@ -163,7 +163,7 @@
     if (engine_state == ENG_DISCARD) begin
       item_ready = 1'b1;
     end else if (in_data) begin
-      item_ready = !skid_valid && !check_stop && !(result_held && (item_stop || (item_hi[5] && line_last && block_last && !cmd_build)));
+      item_ready = !skid_valid && !(result_held && (item_stop || (item_hi[5] && line_last && block_last && !cmd_build)));
     end
   end
 
@@ -490,32 +490,31 @@
   assign guard_ready = !cmd_guard | (!crc_busy & (!prefix_wanted | prefix_done));
 
   // GUARD COMPARE AND METADATA BEAT
-  // Every input here is a register. The compare drives only the beat's flags and the check
-  // registers, so a block ends in the metadata step whatever the compare gives, and a failed
-  // check stops the command in the cycle after.
+  // Every input here is a register, and the compare drives only the check registers. After a
+  // failed check the command goes on. From the failing block on, each block whose tags fail and
+  // each later block take the computed guard with its low bit inverted, so that a later read of
+  // the block fails its guard check. The select comes from the tag flags and poisoned, never from
+  // the compare.
   logic [63:0]  guard_bytes;                     // computed guard, byte 0 first
   logic [255:0] guard_line;
   logic [255:0] meta_beat_line;
   logic         guard_bad;
-  logic         check_fail;
   logic         meta_step;
-  logic         check_last_failed;               // the check of the command's last block failed
+  logic         check_last_failed;               // the first failed check of the command was in the cycle before
   logic         check_guard_bad;
   logic         check_apptag_bad;
   logic [10:0]  check_status;
 
   // RESPIN PROVISIONS
-  // The respin reconnects these nets in metal alone (specification, Late changes), so synthesis
-  // keeps each of them with gates of its own. guard_take is 0 here. It selects the computed guard
-  // and inverts its low bit, and the respin drives it from the registered tag flags.
+  // The base's guard_take register is left without loads, and guard_poison takes its place.
   (* keep *) logic            guard_take;
+  logic                       guard_poison;      // take the computed guard and invert its low bit
   (* dont_touch *) logic      tag_bad;           // a tag of the block fails under the check action
   (* dont_touch *) logic      check_step;        // a metadata step under the check action
   (* dont_touch *) logic      step_fail;
-  (* dont_touch *) logic      load_clear;        // cmd_load, cut so that the respin can read it
-  (* dont_touch *) logic      check_stop_next;
+  (* dont_touch *) logic      load_clear;        // cmd_load, cut for the clear of poisoned
+  (* dont_touch *) logic      poisoned_next;
   (* dont_touch *) logic      check_last_next;
-  (* dont_touch *) logic      beat_fail;         // the metadata beat ends the command as failed
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -527,9 +526,9 @@
 
   always_comb begin
     if (cmd_pi16) begin
-      guard_bytes = ~{crc64_state[7:1], crc64_state[0] ^ guard_take, crc64_state[15:8], crc64_state[23:16], crc64_state[31:24], crc64_state[39:32], crc64_state[47:40], crc64_state[55:48], crc64_state[63:56]};
+      guard_bytes = ~{crc64_state[7:1], crc64_state[0] ^ guard_poison, crc64_state[15:8], crc64_state[23:16], crc64_state[31:24], crc64_state[39:32], crc64_state[47:40], crc64_state[55:48], crc64_state[63:56]};
     end else begin
-      guard_bytes = {48'h0, crc16_state[7:1], crc16_state[0] ^ guard_take, crc16_state[15:8]};
+      guard_bytes = {48'h0, crc16_state[7:1], crc16_state[0] ^ guard_poison, crc16_state[15:8]};
     end
   end
 
@@ -537,7 +536,7 @@
 
   always_comb begin
     for (int byte_index = 0; byte_index < 32; byte_index++) begin
-      if (guard_mask[byte_index] | (guard_place[byte_index] & guard_take)) begin
+      if (guard_mask[byte_index] | (guard_place[byte_index] & guard_poison)) begin
         meta_beat_line[8*byte_index +: 8] = guard_line[8*byte_index +: 8];
       end else begin
         meta_beat_line[8*byte_index +: 8] = meta_line[8*byte_index +: 8];
@@ -547,28 +546,25 @@
 
   assign guard_bad = cmd_pi16 ? (crc64_state != guard_expect) : (crc16_state != guard_expect[15:0]);
   assign tag_bad = cmd_check & (apptag_bad | reftag_bad);
-  assign check_fail = !meta_error & (tag_bad | (cmd_check & guard_bad));
-  assign beat_fail = check_fail;
+  assign guard_poison = poisoned | tag_bad;
   assign meta_step = (engine_state == ENG_GUARD) & meta_ready & (meta_error | guard_ready) & !skid_valid & !(result_held & (block_last | cmd_check | meta_error));
 
   // CHECK REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      check_stop <= 1'b0;
+      poisoned <= 1'b0;
       check_last_failed <= 1'b0;
     end else begin
-      check_stop <= check_stop_next;
+      poisoned <= poisoned_next;
       check_last_failed <= check_last_next;
     end
   end
 
   assign check_step = meta_step & cmd_check;
   assign step_fail = check_step & !meta_error & (tag_bad | guard_bad);
-  // A failed step on a block before the last never meets a command load, so load_clear changes
-  // nothing here. It gives the respin's poisoned flag its clear.
   assign load_clear = cmd_load;
-  assign check_stop_next = step_fail & !block_last & !load_clear;
-  assign check_last_next = step_fail & block_last;
+  assign poisoned_next = (step_fail | poisoned) & !load_clear;
+  assign check_last_next = step_fail & !poisoned;
 
   always_ff @(posedge clk) begin
     if (meta_step) begin
@@ -591,14 +587,12 @@
   logic [16:0] blocks_before;                    // blocks sent whole ahead of the current one
   logic        result_beat_done;
   logic        result_tail_done;
-  (* dont_touch *) logic result_load;            // kept for the respin, which loads the result at every check step
+  (* dont_touch *) logic result_load;
   logic        end_accepted;
 
   always_comb begin
     stop_status = ST_XFER_ERROR;
-    if (check_stop) begin
-      stop_status = check_status;
-    end else if (stop_take && !item_error) begin
+    if (stop_take && !item_error) begin
       if (item_reason == STOP_META_SHORT) begin
         stop_status = ST_META_SGL_SHORT;
       end else begin
@@ -607,11 +601,10 @@
     end
   end
 
-  // A check stop comes with the step of the failing block still in advance_q, which is taken out.
-  assign stop_now = stop_take | (meta_step & meta_error) | check_stop;
+  assign stop_now = stop_take | (meta_step & meta_error);
   assign block_advance = (block_done & !cmd_build) | (meta_step & !meta_error);
   assign normal_end = block_advance & block_last;
-  assign blocks_before = {1'b0, block_index} + 17'(advance_q & !check_stop);
+  assign blocks_before = {1'b0, block_index} + 17'(advance_q);
   assign fetch_stop = stop_now | block_advance;
   assign end_accepted = media_valid & media_ready & media_end;
   assign result_valid = result_held & result_beat_done & result_tail_done;
@@ -622,7 +615,6 @@
       result_beat_done <= 1'b0;
       result_tail_done <= 1'b0;
     end else begin
-      // A check stop comes a cycle after its closing beat, which may be accepted in that cycle.
       if (stop_now || normal_end) begin
         result_held <= 1'b1;
         result_beat_done <= end_accepted;
@@ -641,13 +633,14 @@
     end
   end
 
-  // A failed check on the last block ends the command as normal, with the next command loaded in
-  // that cycle, and its result is corrected in the cycle after, before it can be passed. A load
-  // and a correction never meet (assertion below), so the correction selects the data, and the
-  // load enable reaches only the clock gate.
+  // A check command loads the result at every metadata step as if the block were its last, so the
+  // first failed check is corrected into it in the cycle after. The result then holds to the end of
+  // the command, and a later stop does not change it. A load and a correction never meet
+  // (assertion below), so the correction selects the data, and the load enable reaches only the
+  // clock gate.
   logic result_clk;
 
-  assign result_load = stop_now | normal_end;
+  assign result_load = (stop_now | normal_end | check_step) & !poisoned;
 
   clock_gate u_result_gate (
     .clk         (clk),
@@ -769,9 +762,7 @@
         ENG_IDLE: begin
         end
         ENG_DATA: begin
-          if (check_stop) begin
-            engine_state <= last_seen ? ENG_TAIL : ENG_DISCARD;
-          end else if (stop_take) begin
+          if (stop_take) begin
             engine_state <= item_cmd_last ? ENG_TAIL : ENG_DISCARD;
           end else if (block_done && cmd_build) begin
             engine_state <= ENG_GUARD;
@@ -874,8 +865,8 @@
     end else if (meta_step && !meta_error) begin
       push_beat.data = meta_beat_line;
       push_beat.be = cmd_md_mask;
-      push_beat.end_cmd = beat_fail | block_last;
-      push_beat.failed = beat_fail;
+      push_beat.end_cmd = block_last;
+      push_beat.failed = 1'b0;
     end
   end
 
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -28,7 +28,10 @@
 
   // ERROR LOG
   input  logic            log_push,
-  input  cmd_result_t     log_entry
+  input  cmd_result_t     log_entry,
+
+  // STATUS
+  input  logic            meta_short
 );
 
   // ADDRESS MAP
@@ -250,7 +253,7 @@
   end
 
   // STATUS
-  // Bits 31:1 are flops that nothing sets yet, kept with their clear and read paths so that a
+  // Bits 31:2 are flops that nothing sets yet, kept with their clear and read paths so that a
   // metal-only change can give one a set term from a spare gate. They sit on the ungated clock,
   // and each next value is a kept net ahead of the reset.
   logic [31:0] status_q;
@@ -258,7 +261,7 @@
   logic [31:0] status_clear;
   (* dont_touch *) logic [31:0] status_next;
 
-  assign status_set = {31'd0, log_overflow};
+  assign status_set = {30'd0, meta_short, log_overflow};
   assign status_clear = status_write ? write_bits : 32'd0;
   assign status_next = (status_q & ~status_clear) | status_set;
 
@@ -273,7 +276,7 @@
   // REVISION
   // Each bit comes from a tie cell of its own, so that a metal-only revision changes it by moving
   // the bit's read pin to a spare tie cell.
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
   logic [3:0] revision;
 
   for (genvar i = 0; i < 4; i++) begin : g_revision
