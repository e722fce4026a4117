--- a/tb/bench_pkg.svh
+++ b/tb/bench_pkg.svh
@@ -110,6 +110,7 @@
   class bench_command extends command_model;
     int serial;
     bit accepted;
+    longint accept_cycle;
     bit cancelled;                // cut by a core reset
     bit media_done;
     longint media_done_cycle;
@@ -131,12 +132,14 @@
     int media_line;
     logic [31:0] media_covered;
     logic [255:0] media_expected;
+    logic [63:0] media_crc;       // over the current block's data as sent
 
     string probe_label;           // names the case of a head-of-line measurement
 
     function new();
       serial = 0;
       accepted = 0;
+      accept_cycle = 0;
       cancelled = 0;
       media_done = 0;
       media_done_cycle = 0;
@@ -152,6 +155,7 @@
       media_line = 0;
       media_covered = '0;
       media_expected = '0;
+      media_crc = '0;
       described = 0;
     endfunction
 
@@ -162,9 +166,10 @@
       if (described)
         return;
       described = 1;
-      $display("  command %0d: id %h, %0d blocks of %0d + %0d bytes, PI %0d bytes %s, action %s, slba %h, stop %s at block %0d",
+      $display("  command %0d: id %h, %0d blocks of %0d + %0d bytes, PI %0d bytes %s, action %s, slba %h, stop %s at block %0d, mismatch %s at block %0d",
                serial, id, nblocks, format.data_bytes, format.md_bytes, format.pi_bytes,
-               format.pi_first ? "first" : "last", action.name(), slba, stop_kind.name(), stop_block);
+               format.pi_first ? "first" : "last", action.name(), slba, stop_kind.name(), stop_block,
+               mismatch_kind.name(), mismatch_block);
       foreach (data_list[i])
         $display("    data %0d: stream byte %0d, addr %h, length %0d", i, data_start[i], data_list[i].addr,
                  data_list[i].length);
@@ -461,10 +466,9 @@
         digest(c.data_error_addr[i]);
       foreach (c.meta_error_addr[i])
         digest(~c.meta_error_addr[i]);
-      for (int b = 0; b < c.nblocks && b <= c.stop_block; b++)
-        if (b < c.stop_block || c.stop_is_pi())
-          for (int w = 0; w < 4; w++)
-            digest(c.meta_beat[b][64*w +: 64]);
+      for (int b = 0; b < c.stop_block; b++)
+        for (int w = 0; w < 4; w++)
+          digest(c.meta_beat[b][64*w +: 64]);
     endfunction
 
     static function bench_command quick_command(int index, int nblocks, int action_code);
@@ -539,9 +543,17 @@
       return c;
     endfunction
 
+    // The cause and block that the completion gives, a PI mismatch included.
     static function void expect_stop(bench_command c, stop_t kind, int block);
+      if (c.result_kind() != kind || c.result_block() != block)
+        fail($sformatf("bench: command %0d was built to end with %s at block %0d, the model says %s at %0d",
+                       c.serial, kind.name(), block, c.result_kind().name(), c.result_block()));
+    endfunction
+
+    // The stop of the media stream alone, nblocks when the stream runs to the end.
+    static function void expect_stream(bench_command c, stop_t kind, int block);
       if (c.stop_kind != kind || c.stop_block != block)
-        fail($sformatf("bench: command %0d was built to stop with %s at block %0d, the model says %s at %0d",
+        fail($sformatf("bench: command %0d was built to stop its stream with %s at block %0d, the model says %s at %0d",
                        c.serial, kind.name(), block, c.stop_kind.name(), c.stop_block));
     endfunction
 
--- a/tb/pembroke_sgl_tb.sv
+++ b/tb/pembroke_sgl_tb.sv
@@ -17,7 +17,9 @@
   localparam logic [11:0] REG_HEAD1    = 12'h024;
   localparam logic [11:0] REG_POP      = 12'h028;
   localparam logic [11:0] REG_COUNT    = 12'h02C;
-  localparam logic [31:0] ID_VALUE     = 32'h50530001;
+  localparam logic [31:0] ID_VALUE     = 32'h50530002;
+  localparam logic [31:0] LOG_OVERFLOW = 32'h1;          // STATUS bits
+  localparam logic [31:0] META_SHORT   = 32'h2;
 
   localparam int ERROR_LIMIT = 20;
 
@@ -295,12 +297,16 @@
   bench_command cpl_queue[$];     // accepted, completion not seen
   int commands_completed;
   int commands_stopped;
+  int commands_mismatched;        // check commands sent on past a PI mismatch
+  int blocks_guard_failed;        // blocks from a first mismatch on, whose guard as sent fails
+  int failing_block_cases[string];  // failing blocks checked as sent, by PI, field and place
   int short_data_status;          // both lists short in one block, status 0x0F given
   int short_meta_status;          // the same, status 0x10 given
 
   logic [31:0] log_head0_model[$];
   logic [31:0] log_head1_model[$];
   bit log_overflow_model;
+  bit meta_short_model;
 
   host_read reads_out[$];         // outstanding, in issue order
   host_read id_table [32];
@@ -344,6 +350,7 @@
   longint media_beats_total;
   int apb_reset_count;
   real apb_setup_time;
+  longint apb_setup_cycle;        // core cycle count at the setup edge of the last APB access
   real core_reset_time;
   real apb_release_time;
   bit reset_seen_due;             // CORE_RESET_SEEN must read 1 once the flag has crossed
@@ -423,6 +430,7 @@
     log_head0_model.delete();
     log_head1_model.delete();
     log_overflow_model = 0;
+    meta_short_model = 0;
     enable_written = 0;
   endfunction
 
@@ -454,6 +462,8 @@
           bench_env::fail("command accepted with none on the port");
         end else begin
           accepted.accepted = 1;
+          accepted.accept_cycle = cycle;
+          sent_crc_start(accepted);
           media_queue.push_back(accepted);
           cpl_queue.push_back(accepted);
         end
@@ -1248,6 +1258,67 @@
         hol_probes.delete(i);
   endfunction
 
+  // GUARD AS SENT
+  // A later read's guard check of each block, from the data and metadata beats as they leave.
+
+  function automatic logic [63:0] sent_crc(bench_command c, logic [63:0] crc, logic [7:0] value);
+    if (c.format.pi_bytes == 8)
+      return {48'h0, crc16_update(crc[15:0], value)};
+    return crc64_update(crc, value);
+  endfunction
+
+  function automatic string failing_case(int pi_bytes, bit pi_first, stop_t kind, int place);
+    string places [3] = '{"first", "middle", "last"};
+    string pi_place;
+    pi_place = places[pi_first ? 0 : 2];
+    return $sformatf("%0d-byte PI %s, %s on the %s block", pi_bytes, pi_place, kind.name(), places[place]);
+  endfunction
+
+  function automatic void sent_crc_start(bench_command c);
+    c.media_crc = (c.format.pi_bytes == 8) ? 64'h0 : '1;
+  endfunction
+
+  // Under the check action every block from the first mismatch on must fail the check, and the
+  // failing block's tags must fail as the host's did. Every other block of a check or insert
+  // command must pass it.
+  function automatic void sent_guard_check(bench_command c, int block, string where);
+    logic [63:0] crc;
+    logic [63:0] sent_guard;
+    logic [15:0] sent_tag;
+    logic [47:0] sent_ref;
+    bit must_fail;
+    stop_t tags;
+    crc = c.media_crc;
+    if (!c.format.pi_first)
+      for (int k = 0; k < c.format.md_bytes - c.format.pi_bytes; k++)
+        crc = sent_crc(c, crc, media_data[8*k +: 8]);
+    if (c.format.pi_bytes == 16)
+      crc = ~crc;
+    c.split_pi(media_data, sent_guard, sent_tag, sent_ref);
+    must_fail = (c.action == ACTION_CHECK && block >= c.mismatch_block);
+    if (must_fail && sent_guard == crc) begin
+      bench_env::fail($sformatf("%s: guard %h sent matches the data sent, after the first mismatch (%s at block %0d)",
+                                where, sent_guard, c.mismatch_kind.name(), c.mismatch_block));
+      c.describe();
+    end else if (!must_fail && sent_guard != crc) begin
+      bench_env::fail($sformatf("%s: guard %h sent, the data sent gives %h", where, sent_guard, crc));
+      c.describe();
+    end
+    if (must_fail)
+      blocks_guard_failed++;
+    if (must_fail && block == c.mismatch_block)
+      failing_block_cases[failing_case(c.format.pi_bytes, c.format.pi_first, c.mismatch_kind,
+                                       block == 0 ? 0 : block == c.nblocks - 1 ? 2 : 1)]++;
+    if (must_fail && block == c.mismatch_block && c.mismatch_kind != STOP_GUARD) begin
+      tags = c.check_tags(block, media_data);
+      if (tags != c.mismatch_kind) begin
+        bench_env::fail($sformatf("%s: a later check of the tags sent gives %s, expected %s", where, tags.name(),
+                                  c.mismatch_kind.name()));
+        c.describe();
+      end
+    end
+  endfunction
+
   // One data beat of the current line: disjoint from the bytes already sent, above them, and
   // below `limit` bytes into the block. Returns 1 when the line is complete.
   function automatic bit data_piece(bench_command c, int limit, string where);
@@ -1280,6 +1351,10 @@
         break;
       end
     end
+    if (c.action != ACTION_PASS)
+      for (int k = 0; k < 32; k++)
+        if (media_be[k])
+          c.media_crc = sent_crc(c, c.media_crc, media_data[8*k +: 8]);
     c.media_covered = c.media_covered | media_be;
     if (c.media_covered == 32'hFFFF_FFFF) begin
       c.media_line++;
@@ -1314,6 +1389,7 @@
     block_end_r_idle.push_back(r_idle_cycles);
     c.media_block++;
     c.media_line = 0;
+    sent_crc_start(c);
     if (c.media_block == c.nblocks)
       finish_media(c);
   endfunction
@@ -1405,8 +1481,8 @@
         hol_probes.delete(i);
       end
 
-    // failing block of a stop without PI mismatch
-    if (c.stop_kind != STOP_NONE && !c.stop_is_pi() && block == c.stop_block) begin
+    // failing block of a stop
+    if (c.stop_kind != STOP_NONE && block == c.stop_block) begin
       if (media_be == 0) begin
         void'(check_flags(c, {where, " closing beat"}, 1, 1, 1));
         finish_media(c);
@@ -1429,18 +1505,17 @@
     end
 
     // metadata beat
-    if (check_flags(c, {where, " metadata beat"}, 1, block == c.nblocks - 1 || (c.stop_is_pi() && block == c.stop_block),
-                    c.stop_is_pi() && block == c.stop_block))
+    if (check_flags(c, {where, " metadata beat"}, 1, block == c.nblocks - 1, 0))
       return;
     if (media_be !== (32'hFFFF_FFFF >> (32 - md)))
       bench_env::fail($sformatf("%s: metadata beat byte enables %h for %0d bytes of metadata", where, media_be, md));
     else if ((media_data & lane_mask(media_be)) !== (c.meta_beat[block] & lane_mask(media_be)))
       bench_env::fail($sformatf("%s: metadata %h, expected %h", where, media_data & lane_mask(media_be),
                      c.meta_beat[block] & lane_mask(media_be)));
-    if (c.stop_is_pi() && block == c.stop_block)
-      finish_media(c);
-    else
-      block_done(c);
+
+    if (c.action != ACTION_PASS)
+      sent_guard_check(c, block, where);
+    block_done(c);
   endfunction
 
   function automatic void completion();
@@ -1460,21 +1535,30 @@
       short_data_status++;
     end
     if (cpl_data !== c.completion_word()) begin
-      bench_env::fail($sformatf("completion of command %0d (id %h) is %h, expected %h (stop %s at block %0d)", c.serial,
-                     c.id, cpl_data, c.completion_word(), c.stop_kind.name(), c.stop_block));
+      bench_env::fail($sformatf("completion of command %0d (id %h) is %h, expected %h (%s at block %0d)", c.serial,
+                     c.id, cpl_data, c.completion_word(), c.result_kind().name(), c.result_block()));
       c.describe();
     end
     c.completed = 1;
     commands_completed++;
-    if (c.stop_kind != STOP_NONE) begin
+    if (c.meta_short())
+      meta_short_model = 1;
+    if (c.stop_kind != STOP_NONE)
       commands_stopped++;
+    if (c.mismatch_kind != STOP_NONE)
+      commands_mismatched++;
+
+    // A command sent on past a mismatch pushes its entry as a stopped one does, and is taken to
+    // set LOG_OVERFLOW in the same way when the log is full.
+    if (c.result_kind() != STOP_NONE) begin
       if (log_head0_model.size() < 8) begin
         log_head0_model.push_back(c.log_head0());
         log_head1_model.push_back(c.log_head1());
       end else begin
         log_overflow_model = 1;
       end
-    end else begin
+    end
+    if (c.stop_kind == STOP_NONE) begin
       if (c.data_next_low > c.data_needed() || c.data_next_high < c.data_needed())
         bench_env::fail($sformatf("command %0d: data reads reach stream byte %0d to %0d, the command needs %0d", c.serial,
                        c.data_next_low, c.data_next_high, c.data_needed()));
@@ -1569,9 +1653,9 @@
     run_done = 1;
     total = bench_env::errors + port_violations;
     $display("stimulus digest %016h, test stream at %016h", bench_env::stimulus_digest, rng::main.state);
-    $display("summary: test %s seed %0d, %0d commands completed (%0d stopped), %0d media beats, %0d host reads, %0d core resets, %0d pclk resets, %0d errors",
-             test_name, seed, commands_completed, commands_stopped, media_beats_total, host_reads_done,
-             core_reset_count, apb_reset_count, total);
+    $display("summary: test %s seed %0d, %0d commands completed (%0d stopped, %0d past a PI mismatch), %0d blocks sent with a failing guard, %0d media beats, %0d host reads, %0d core resets, %0d pclk resets, %0d errors",
+             test_name, seed, commands_completed, commands_stopped, commands_mismatched, blocks_guard_failed,
+             media_beats_total, host_reads_done, core_reset_count, apb_reset_count, total);
     if (total == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -1700,6 +1784,7 @@
         apb_result_aborted = 1;
       end else begin
         apb_setup_time = $realtime;
+        apb_setup_cycle = cycle;
         #(DRIVE_DELAY);
         apb_psel = 1;
         apb_penable = 0;
@@ -1902,8 +1987,9 @@
     if (count !== 32'(log_head0_model.size()))
       bench_env::fail($sformatf("%s: ERRLOG_COUNT %0d, expected %0d", what, count, log_head0_model.size()));
     reg_read(REG_STATUS, status);
-    if (status !== {31'h0, log_overflow_model})
-      bench_env::fail($sformatf("%s: STATUS %h, expected LOG_OVERFLOW %b", what, status, log_overflow_model));
+    if (status !== {30'h0, meta_short_model, log_overflow_model})
+      bench_env::fail($sformatf("%s: STATUS %h, expected META_SHORT %b and LOG_OVERFLOW %b", what, status, meta_short_model,
+                                log_overflow_model));
     if (log_head0_model.size() == 0) begin
       reg_expect(REG_HEAD0, 32'h0, {what, ", empty log head"});
       reg_expect(REG_HEAD1, 32'h0, {what, ", empty log head"});
@@ -1936,16 +2022,21 @@
       reg_read(REG_COUNT, count);
     end
     if (log_overflow_model) begin
-      reg_write(REG_STATUS, 32'h1);
+      reg_write(REG_STATUS, LOG_OVERFLOW);
       log_overflow_model = 0;
-      reg_expect(REG_STATUS, 32'h0, {what, ", LOG_OVERFLOW cleared"});
+      reg_expect(REG_STATUS, meta_short_model ? META_SHORT : 32'h0, {what, ", LOG_OVERFLOW cleared"});
+    end
+    if (meta_short_model) begin
+      reg_write(REG_STATUS, META_SHORT);
+      meta_short_model = 0;
+      reg_expect(REG_STATUS, 32'h0, {what, ", META_SHORT cleared"});
     end
   endtask
 
   // START OF EVERY RUN
 
   localparam logic [27:0] ID_BLOCK = 28'h5053000;       // ID bits 31:4
-  localparam logic [3:0] ID_REVISION = 4'd1;            // ID bits 3:0
+  localparam logic [3:0] ID_REVISION = 4'd2;            // ID bits 3:0
 
   task automatic bench_start();
     logic [31:0] status;
@@ -2792,10 +2883,10 @@
     if (c.guard[0][15:0] !== GUARD16_DATA_AHEAD)
       bench_env::fail($sformatf("reference model: guard %h, independent value %h", c.guard[0][15:0], GUARD16_DATA_AHEAD));
     c = bench_env::vector_command(0, 1, {48'h0, GUARD16_DATA_AHEAD});
-    if (c.stop_kind != STOP_NONE)
+    if (c.mismatch_kind != STOP_NONE)
       bench_env::fail("reference model: the independent guard does not check");
     c = bench_env::vector_command(0, 1, {48'h0, GUARD16_DATA});
-    if (c.stop_kind != STOP_GUARD)
+    if (c.mismatch_kind != STOP_GUARD)
       bench_env::fail("reference model: a guard over the data alone checks");
 
     // 16-byte PI last in 32 bytes of metadata
@@ -2803,10 +2894,10 @@
     if (c.guard[0] !== GUARD64_DATA_AHEAD)
       bench_env::fail($sformatf("reference model: guard %h, independent value %h", c.guard[0], GUARD64_DATA_AHEAD));
     c = bench_env::vector_command(1, 1, GUARD64_DATA_AHEAD);
-    if (c.stop_kind != STOP_NONE)
+    if (c.mismatch_kind != STOP_NONE)
       bench_env::fail("reference model: the independent 64-bit guard does not check");
     c = bench_env::vector_command(1, 1, GUARD64_DATA);
-    if (c.stop_kind != STOP_GUARD)
+    if (c.mismatch_kind != STOP_GUARD)
       bench_env::fail("reference model: a 64-bit guard over the data alone checks");
 
     // PI first: the guard covers the data alone
@@ -2814,7 +2905,7 @@
     if (c.guard[0][15:0] !== GUARD16_DATA)
       bench_env::fail($sformatf("reference model: guard %h, independent value %h", c.guard[0][15:0], GUARD16_DATA));
     c = bench_env::vector_command(3, 1, GUARD64_DATA);
-    if (c.stop_kind != STOP_NONE)
+    if (c.mismatch_kind != STOP_NONE)
       bench_env::fail("reference model: the independent 64-bit guard with PI first does not check");
   endtask
 
@@ -3729,6 +3820,47 @@
       void'(bench_env::quick_command(i % 4, 3, rng::below(3)));
     wait_idle("after reset under media back-pressure");
     reg_write(REG_BRIDGE, 32'h1);
+
+    // META_SHORT set and commands sent on past a mismatch, then a core reset in mid-traffic: the
+    // bit is cleared, and the commands after the reset start clean
+    c = bench_env::make_command(0, 3, 1);
+    c.add_list(0, c.data_needed(), bench_env::data_style_random());
+    c.add_list(1, 8 + 5, list_style::make(1, 12));
+    bench_env::prepare_command(c);
+    bench_env::commit_command(c);
+    bench_env::expect_stop(c, STOP_META_SHORT, 1);
+    bench_env::send_command(c);
+    wait_idle("META_SHORT before a core reset");
+    check_error_log("META_SHORT before a core reset");
+    for (int i = 0; i < 8; i++) begin
+      c = bench_env::error_command(i % 4, 4, 1);
+      c.corrupt_pi(i % 2, rng::below(3));
+      bench_env::commit_command(c);
+      bench_env::send_command(c);
+    end
+    beats_before = media_beats_total;
+    while (media_beats_total < beats_before + 120 && !run_done)
+      @(posedge core_clk);
+    #(real'(rng::below(900)) / 1000.0);
+    clear_of_edges();
+    core_rst_n = 0;
+    bench_env::note("core reset with META_SHORT set and commands past a mismatch");
+    for (int i = 0; i < 4; i++)
+      reg_read(REG_BRIDGE, data);
+    clear_of_edges();
+    core_rst_n = 1;
+    apb_access(0, REG_STATUS, 0, 0, data, error, aborted, waits);
+    if (!error || aborted)
+      bench_env::fail($sformatf("STATUS read in the first pclk cycle after core reset: pslverr %b, aborted %b", error,
+                                aborted));
+    wait_core_reachable();
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset with META_SHORT set");
+    reg_write(REG_BRIDGE, 32'h1);
+    recover_core(plan);
+    for (int i = 0; i < 4; i++)
+      void'(bench_env::quick_command(i, 3, 1));
+    wait_idle("commands after a core reset in commands past a mismatch");
+    check_error_log("after a core reset in commands past a mismatch");
   endtask
 
   // TEST: APB RESET
@@ -3786,6 +3918,35 @@
     end
     wait_idle("traffic across pclk resets");
 
+    // META_SHORT set, then a pclk reset in mid-traffic with commands sent on past a mismatch:
+    // the first access after it waits for the handshake and reads the bit as kept
+    c = bench_env::make_command(3, 2, 1);
+    c.add_list(0, c.data_needed(), bench_env::data_style_random());
+    c.add_list(1, 32 + 7, list_style::make(1, 12));
+    bench_env::prepare_command(c);
+    bench_env::commit_command(c);
+    bench_env::expect_stop(c, STOP_META_SHORT, 1);
+    bench_env::send_command(c);
+    wait_idle("META_SHORT before a pclk reset");
+    check_error_log("META_SHORT before a pclk reset");
+    for (int i = 0; i < 6; i++) begin
+      c = bench_env::error_command(i % 4, 4, 1);
+      c.corrupt_pi(1 + i % 3, rng::below(3));
+      bench_env::commit_command(c);
+      bench_env::send_command(c);
+    end
+    beats_before = media_beats_total;
+    while (media_beats_total < beats_before + 100 && !run_done)
+      @(posedge core_clk);
+    pclk_reset_pulse(3.0 + real'(rng::below(20000)) / 1000.0);
+    apb_access(0, REG_STATUS, 0, 0, data, error, aborted, waits);
+    if (error || aborted || data !== {30'h0, 1'b1, log_overflow_model})
+      bench_env::fail($sformatf("STATUS read in the first cycle after a pclk reset: %h, pslverr %b, aborted %b, expected META_SHORT kept",
+                                data, error, aborted));
+    wait_idle("traffic across a pclk reset with META_SHORT set");
+    check_error_log("after a pclk reset with META_SHORT set");
+    drain_error_log("pclk reset with META_SHORT set");
+
     // an access in the first cycle after a pclk reset waits, and is done once
     for (int i = 0; i < 8; i++) begin
       logic [31:0] value;
@@ -4232,6 +4393,455 @@
     random_fault_summary();
   endtask
 
+  // TEST: GUARD CONTINUE
+
+  int mismatch_followers;         // clean commands sent behind finish_mismatch
+
+  // A check command whose first mismatch is `kind` at `block`, and whose stream stops with `stop`
+  // at `stop_block` (nblocks when it runs to the end). A clean command follows it, a check and an
+  // insert in turn.
+  task automatic finish_mismatch(bench_command c, stop_t kind, int block, stop_t stop, int stop_block);
+    bench_env::commit_command(c);
+    bench_env::expect_stop(c, kind, block);
+    bench_env::expect_stream(c, stop, stop_block);
+    bench_env::send_command(c);
+    void'(bench_env::quick_command(c.lbaf_index, 2, 1 + mismatch_followers % 2));
+    mismatch_followers++;
+  endtask
+
+  task automatic run_guard_continue();
+    logic [6:0] formats [8];
+    stop_t fields [3];
+    bench_command c;
+    traffic_defaults();
+    host_latency_min = 20;
+    host_latency_max = 120;
+    host_interleave_percent = 40;
+    fields = '{STOP_GUARD, STOP_APPTAG, STOP_REFTAG};
+
+    // CRC-16 and CRC-64 guards, the PI last with and without metadata ahead of it, the PI first
+    formats[0] = encode_lbaf(0, 1, 1, 0);
+    formats[1] = encode_lbaf(0, 2, 2, 0);
+    formats[2] = encode_lbaf(0, 3, 1, 0);
+    formats[3] = encode_lbaf(0, 4, 2, 1);
+    formats[4] = encode_lbaf(1, 1, 1, 1);
+    formats[5] = encode_lbaf(0, 4, 2, 0);
+    formats[6] = encode_lbaf(0, 3, 1, 1);
+    formats[7] = encode_lbaf(1, 2, 2, 0);
+
+    // each field fails on block 0, a middle block and the last block
+    for (int g = 0; g < 2; g++) begin
+      set_formats(formats[4 * g], formats[4 * g + 1], formats[4 * g + 2], formats[4 * g + 3]);
+      if (g == 0)
+        enable_commands();
+      for (int i = 0; i < 4; i++)
+        for (int f = 0; f < 3; f++) begin
+          int nblocks;
+          int positions [3];
+          nblocks = bench_env::lbaf_shadow[i][0] ? 3 : 5;
+          positions[0] = 0;
+          positions[1] = rng::range(1, nblocks - 2);
+          positions[2] = nblocks - 1;
+          foreach (positions[p]) begin
+            c = bench_env::error_command(i, nblocks, 1);
+            c.corrupt_pi(positions[p], f);
+            finish_mismatch(c, fields[f], positions[p], STOP_NONE, nblocks);
+          end
+          wait_idle("guard-continue, one field");
+          drain_error_log("guard-continue, one field");
+        end
+      wait_idle("guard-continue, format group");
+    end
+    set_formats(formats[0], formats[1], formats[2], formats[3]);
+
+    // one-block commands, where block 0 is the last
+    for (int f = 0; f < 3; f++) begin
+      c = bench_env::error_command(f % 2, 1, 1);
+      c.corrupt_pi(0, f);
+      finish_mismatch(c, fields[f], 0, STOP_NONE, 1);
+    end
+    wait_idle("guard-continue, one-block commands");
+    drain_error_log("guard-continue, one-block commands");
+
+    // later mismatches change neither the stream nor the completion
+    c = bench_env::error_command(0, 6, 1);
+    c.corrupt_pi(1, 1);
+    c.corrupt_pi(3, 0);
+    c.corrupt_pi(4, 2);
+    finish_mismatch(c, STOP_APPTAG, 1, STOP_NONE, 6);
+    c = bench_env::error_command(1, 5, 1);
+    c.corrupt_pi(0, 2);
+    c.corrupt_pi(2, 1);
+    c.corrupt_pi(3, 0);
+    finish_mismatch(c, STOP_REFTAG, 0, STOP_NONE, 5);
+    c = bench_env::error_command(3, 4, 1);
+    for (int b = 0; b < 4; b++)
+      c.corrupt_pi(b, 0);
+    finish_mismatch(c, STOP_GUARD, 0, STOP_NONE, 4);
+
+    // within the failing block the guard comes ahead of the application tag, and that ahead of the reference tag
+    c = bench_env::error_command(2, 4, 1);
+    c.corrupt_pi(2, 2);
+    c.corrupt_pi(2, 1);
+    finish_mismatch(c, STOP_APPTAG, 2, STOP_NONE, 4);
+    c = bench_env::error_command(1, 4, 1);
+    c.corrupt_pi(1, 2);
+    c.corrupt_pi(1, 0);
+    finish_mismatch(c, STOP_GUARD, 1, STOP_NONE, 4);
+
+    // a guard that fails with a tag takes the computed guard, and one that fails alone stays the host's
+    c = bench_env::error_command(2, 3, 1);
+    c.corrupt_pi(2, 1);
+    c.corrupt_pi(2, 0);
+    finish_mismatch(c, STOP_GUARD, 2, STOP_NONE, 3);
+    c = bench_env::error_command(3, 3, 1);
+    c.corrupt_pi(0, 0);
+    c.corrupt_pi(0, 2);
+    finish_mismatch(c, STOP_GUARD, 0, STOP_NONE, 3);
+    c = bench_env::error_command(0, 3, 1);
+    c.corrupt_pi(1, 0);
+    finish_mismatch(c, STOP_GUARD, 1, STOP_NONE, 3);
+    wait_idle("guard-continue, later mismatches");
+    drain_error_log("guard-continue, later mismatches");
+
+    // A read error or a short list in a later block stops the stream there. The failed data
+    // beat starts at least 33 bytes into its block, and the failed metadata beat ends on the
+    // block's last metadata byte, so that each beat lies in the block aimed at.
+    for (int f = 0; f < 3; f++) begin
+      c = bench_env::error_command(0, 6, 1);
+      c.corrupt_pi(1, f);
+      bench_env::inject_read_error(c, 0, 4 * 512 + 64 + rng::below(400));
+      finish_mismatch(c, fields[f], 1, STOP_RRESP, 4);
+      c = bench_env::error_command(1, 6, 1);
+      c.corrupt_pi(2, f);
+      bench_env::inject_read_error(c, 1, 4 * 16 + 15);
+      finish_mismatch(c, fields[f], 2, STOP_RRESP, 4);
+      wait_idle("guard-continue, read errors in a later block");
+      drain_error_log("guard-continue, read errors in a later block");
+
+      c = bench_env::make_command(2, 5, 1);
+      c.add_list(0, 3 * 512 + 1 + rng::below(510), list_style::make(1, 700));
+      c.add_list(1, c.meta_needed(), bench_env::meta_style_random());
+      bench_env::prepare_command(c);
+      c.corrupt_pi(0, f);
+      finish_mismatch(c, fields[f], 0, STOP_DATA_SHORT, 3);
+      c = bench_env::make_command(0, 5, 1);
+      c.add_list(0, 3 * 512, list_style::make(1, 700));
+      c.add_list(1, c.meta_needed(), bench_env::meta_style_random());
+      bench_env::prepare_command(c);
+      c.corrupt_pi(1, f);
+      finish_mismatch(c, fields[f], 1, STOP_DATA_SHORT, 3);
+      c = bench_env::make_command(3, 5, 1);
+      c.add_list(0, c.data_needed(), bench_env::data_style_random());
+      c.add_list(1, 3 * 32 + 5, list_style::make(1, 40));
+      bench_env::prepare_command(c);
+      c.corrupt_pi(1, f);
+      finish_mismatch(c, fields[f], 1, STOP_META_SHORT, 3);
+      wait_idle("guard-continue, short lists in a later block");
+      drain_error_log("guard-continue, short lists in a later block");
+    end
+
+    // the stop in the block right after the failing one leaves no block with its guard inverted
+    c = bench_env::error_command(0, 4, 1);
+    c.corrupt_pi(1, 0);
+    bench_env::inject_read_error(c, 0, 2 * 512 + 100);
+    finish_mismatch(c, STOP_GUARD, 1, STOP_RRESP, 2);
+
+    // a failure in the data or metadata of the failing block itself stops the command there
+    c = bench_env::error_command(0, 4, 1);
+    c.corrupt_pi(2, 0);
+    bench_env::inject_read_error(c, 0, 2 * 512 + 100);
+    finish_mismatch(c, STOP_RRESP, 2, STOP_RRESP, 2);
+    c = bench_env::make_command(0, 4, 1);
+    c.add_list(0, c.data_needed(), bench_env::data_style_random());
+    c.add_descriptor(1, address_map::allocate(32, 8, 0), 32);
+    bench_env::prepare_command(c);
+    c.corrupt_pi(2, 1);
+    bench_env::inject_read_error(c, 1, 2 * 8 + 3);
+    finish_mismatch(c, STOP_RRESP, 2, STOP_RRESP, 2);
+    c = bench_env::make_command(1, 4, 1);
+    c.add_list(0, 2 * 512 + 200, list_style::make(1, 700));
+    c.add_list(1, c.meta_needed(), bench_env::meta_style_random());
+    bench_env::prepare_command(c);
+    c.corrupt_pi(2, 2);
+    finish_mismatch(c, STOP_DATA_SHORT, 2, STOP_DATA_SHORT, 2);
+    wait_idle("guard-continue, failures in the failing block");
+    drain_error_log("guard-continue, failures in the failing block");
+
+    // Each command starts without a mismatch: commands of every action right behind commands
+    // that failed, a mismatch on block 0 behind one on the last block, and bad PI under the
+    // pass, reserved and insert actions.
+    c = bench_env::error_command(0, 3, 1);
+    c.corrupt_pi(2, 0);
+    bench_env::commit_command(c);
+    bench_env::send_command(c);
+    void'(bench_env::quick_command(0, 1, 1));
+    c = bench_env::error_command(1, 3, 1);
+    c.corrupt_pi(1, 1);
+    bench_env::commit_command(c);
+    bench_env::send_command(c);
+    void'(bench_env::quick_command(1, 2, 2));
+    c = bench_env::error_command(2, 3, 1);
+    c.corrupt_pi(0, 2);
+    bench_env::commit_command(c);
+    bench_env::send_command(c);
+    for (int action = 0; action < 4; action++) begin
+      c = bench_env::error_command(action == 2 ? 3 : 0, 3, action);
+      c.corrupt_pi(0, 0);
+      c.corrupt_pi(1, 2);
+      bench_env::commit_command(c);
+      bench_env::expect_stop(c, action == 1 ? STOP_GUARD : STOP_NONE, action == 1 ? 0 : 3);
+      bench_env::send_command(c);
+    end
+    c = bench_env::error_command(2, 2, 1);
+    c.corrupt_pi(1, 0);
+    bench_env::commit_command(c);
+    bench_env::send_command(c);
+    c = bench_env::error_command(3, 2, 1);
+    c.corrupt_pi(0, 0);
+    bench_env::commit_command(c);
+    bench_env::expect_stop(c, STOP_GUARD, 0);
+    bench_env::send_command(c);
+    wait_idle("guard-continue, clean starts");
+    drain_error_log("guard-continue, clean starts");
+
+    // nine commands past a mismatch: the ninth finds the log full
+    for (int i = 0; i < 9; i++) begin
+      c = bench_env::error_command(i % 4, 2, 1);
+      c.corrupt_pi(i % 2, i % 3);
+      bench_env::commit_command(c);
+      bench_env::send_command(c);
+    end
+    wait_idle("guard-continue, full log");
+    check_error_log("guard-continue, full log");
+    if (!log_overflow_model)
+      bench_env::fail("bench: nine commands past a mismatch did not fill the log");
+    drain_error_log("guard-continue, full log");
+
+    // media and completion back-pressure, with mismatches on random blocks
+    media_ready_percent = 50;
+    media_stall_max = 10;
+    cpl_ready_percent = 40;
+    host_arready_percent = 70;
+    // each draw on its own line, since the order in which a call's arguments are drawn is up to the simulator
+    for (int i = 0; i < 24; i++) begin
+      int index;
+      int nblocks;
+      int block;
+      int field;
+      index = rng::below(4);
+      nblocks = rng::range(1, 6);
+      c = bench_env::error_command(index, nblocks, 1);
+      for (int k = 0; k < 2; k++)
+        if (rng::chance(k == 0 ? 70 : 40)) begin
+          block = rng::below(nblocks);
+          field = rng::below(3);
+          c.corrupt_pi(block, field);
+        end
+      bench_env::commit_command(c);
+      bench_env::send_command(c);
+      if (i % 6 == 5) begin
+        wait_idle("guard-continue, back-pressure");
+        drain_error_log("guard-continue, back-pressure");
+      end
+    end
+
+    // every field on the first, a middle and the last block, with both PI sizes and places
+    for (int size = 8; size <= 16; size += 8)
+      for (int first = 0; first < 2; first++)
+        foreach (fields[f])
+          for (int place = 0; place < 3; place++)
+            if (!failing_block_cases.exists(failing_case(size, first, fields[f], place)))
+              bench_env::fail($sformatf("guard-continue: no failing block with %s was checked as sent",
+                                        failing_case(size, first, fields[f], place)));
+    bench_env::note($sformatf("guard-continue: %0d cases of failing blocks checked as sent", failing_block_cases.size()));
+  endtask
+
+  // TEST: META SHORT
+
+  // A command whose lists hold exactly `data_bytes` and `meta_bytes`; an empty list gets a
+  // descriptor of length 0.
+  function automatic bench_command sized_command(int index, int nblocks, int action_code, longint data_bytes,
+                                                 longint meta_bytes);
+    bench_command c;
+    list_style data_style;
+    list_style meta_style;
+    c = bench_env::make_command(index, nblocks, action_code);
+    data_style = bench_env::data_style_random();
+    meta_style = bench_env::meta_style_random();
+    data_style.extra = 0;
+    meta_style.extra = 0;
+    if (data_bytes > 0)
+      c.add_list(0, data_bytes, data_style);
+    if (c.has_meta_list && meta_bytes > 0)
+      c.add_list(1, meta_bytes, meta_style);
+    bench_env::prepare_command(c);
+    return c;
+  endfunction
+
+  // Runs one command on its own, checks the error log and STATUS, and clears both.
+  task automatic one_command(bench_command c, stop_t kind, int block, bit sets, string what);
+    bench_env::commit_command(c);
+    bench_env::expect_stop(c, kind, block);
+    if (c.meta_short() != sets)
+      bench_env::fail($sformatf("bench: %s: the model %s META_SHORT", what, sets ? "does not set" : "sets"));
+    bench_env::send_command(c);
+    wait_idle(what);
+    check_error_log(what);
+    drain_error_log(what);
+  endtask
+
+  task automatic run_meta_short();
+    bench_command c;
+    logic [31:0] status;
+    longint offsets[$];
+    bit results[$];
+    string text;
+    traffic_defaults();
+    host_latency_min = 20;
+    host_latency_max = 100;
+    host_interleave_percent = 30;
+
+    // formats: 8-byte PI, no metadata, 8-byte PI first (insert builds it alone), 24 bytes without PI
+    set_formats(encode_lbaf(0, 1, 1, 0), encode_lbaf(0, 0, 0, 0), encode_lbaf(0, 1, 1, 1), encode_lbaf(0, 3, 0, 0));
+    enable_commands();
+    reg_expect(REG_STATUS, 32'h0, "STATUS at the start");
+
+    // no metadata list, or one that covers the command
+    one_command(sized_command(1, 3, 1, 3 * 512, 0), STOP_NONE, 3, 0, "no metadata");
+    one_command(sized_command(1, 3, 0, 512 + 77, 0), STOP_DATA_SHORT, 1, 0, "no metadata, data list short");
+    one_command(sized_command(2, 3, 2, 2 * 512, 0), STOP_DATA_SHORT, 2, 0,
+                "metadata built by insert, data list short");
+    one_command(sized_command(0, 4, 1, 2 * 512 + 10, 4 * 8), STOP_DATA_SHORT, 2, 0,
+                "data list short, metadata list whole");
+    c = bench_env::make_command(3, 3, 0);
+    bench_env::fill_lists(c, bench_env::data_style_random(), list_style::make(1, 20, 1, 20, 3));
+    bench_env::prepare_command(c);
+    one_command(c, STOP_NONE, 3, 0, "metadata list longer than the command");
+
+    // set by a short metadata list, and kept by every write that does not clear bit 1
+    c = sized_command(0, 4, 1, 4 * 512, 2 * 8 + 3);
+    bench_env::commit_command(c);
+    bench_env::expect_stop(c, STOP_META_SHORT, 2);
+    bench_env::send_command(c);
+    wait_idle("short metadata list");
+    check_error_log("short metadata list");
+    reg_write(REG_STATUS, 32'h0);
+    reg_expect(REG_STATUS, META_SHORT, "META_SHORT after a write of 0");
+    reg_write(REG_STATUS, LOG_OVERFLOW);
+    reg_expect(REG_STATUS, META_SHORT, "META_SHORT after a write of LOG_OVERFLOW's bit");
+    reg_write(REG_STATUS, ~META_SHORT);
+    reg_expect(REG_STATUS, META_SHORT, "META_SHORT after a write of all other bits");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hE);
+    reg_expect(REG_STATUS, META_SHORT, "META_SHORT after a write of ones without the strobe of byte 0");
+
+    // a second short command while it is set, then a write of all ones clears it
+    c = sized_command(3, 2, 0, 2 * 512, 24 + 1);
+    bench_env::commit_command(c);
+    bench_env::send_command(c);
+    wait_idle("second short metadata list");
+    check_error_log("second short metadata list");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    meta_short_model = 0;
+    check_error_log("STATUS written with all ones");
+    drain_error_log("short metadata lists");
+
+    // set also when another cause has stopped the command before
+    one_command(sized_command(0, 4, 1, 100, 2 * 8 + 5), STOP_DATA_SHORT, 0, 1,
+                "data list short at block 0, metadata list short at block 2");
+    c = sized_command(0, 4, 1, 4 * 512, 3 * 8 + 1);
+    bench_env::inject_read_error(c, 0, 64);
+    one_command(c, STOP_RRESP, 0, 1, "data read error in block 0, metadata list short at block 3");
+    c = sized_command(3, 4, 0, 4 * 512, 2 * 24 + 10);
+    bench_env::inject_read_error(c, 1, 7);
+    one_command(c, STOP_RRESP, 0, 1, "metadata read error in block 0, metadata list short at block 2");
+    c = sized_command(0, 4, 1, 4 * 512, 2 * 8 + 2);
+    c.corrupt_pi(0, 0);
+    one_command(c, STOP_GUARD, 0, 1, "mismatch on block 0, metadata list short at block 2");
+    c = sized_command(0, 3, 1, 512 + 100, 8 + 3);
+    one_command(c, STOP_DATA_SHORT, 1, 1, "both lists short in block 1");
+    if (!c.short_either)
+      bench_env::fail("bench: both lists do not end short in one block");
+
+    // an empty metadata list, a list one byte short, and the pass action
+    one_command(sized_command(0, 2, 1, 2 * 512, 0), STOP_META_SHORT, 0, 1, "empty metadata list");
+    one_command(sized_command(3, 2, 1, 2 * 512, 2 * 24 - 1), STOP_META_SHORT, 1, 1, "metadata list one byte short");
+    one_command(sized_command(0, 3, 0, 3 * 512, 8 + 4), STOP_META_SHORT, 1, 1, "pass, metadata list short");
+
+    // insert with metadata ahead of the PI, a metadata size that acts as 0, 4 KiB blocks, PI type 3
+    wait_idle("formats");
+    set_formats(encode_lbaf(0, 2, 1, 0), encode_lbaf(0, 6, 1, 0), encode_lbaf(1, 2, 2, 1), encode_lbaf(0, 4, 3, 0));
+    one_command(sized_command(0, 3, 2, 3 * 512, 16 + 9), STOP_META_SHORT, 1, 1, "insert, metadata list short");
+    one_command(sized_command(1, 3, 1, 512, 0), STOP_DATA_SHORT, 1, 0, "metadata size 6 words, data list short");
+    one_command(sized_command(2, 2, 1, 2 * 4096, 16 + 15), STOP_META_SHORT, 1, 1, "4 KiB blocks, metadata list short");
+    one_command(sized_command(3, 2, 1, 2 * 512, 32 + 31), STOP_META_SHORT, 1, 1, "PI type 3, metadata list short");
+
+    // LOG_OVERFLOW and META_SHORT are set and cleared apart
+    for (int i = 0; i < 9; i++) begin
+      c = sized_command(1, 2, 0, 300, 0);
+      bench_env::commit_command(c);
+      bench_env::send_command(c);
+    end
+    wait_idle("log overflowed without metadata lists");
+    check_error_log("log overflowed without metadata lists");
+    c = sized_command(0, 3, 1, 3 * 512, 16 + 3);
+    bench_env::commit_command(c);
+    bench_env::send_command(c);
+    wait_idle("short metadata list with the log full");
+    check_error_log("short metadata list with the log full");
+    reg_write(REG_STATUS, META_SHORT);
+    meta_short_model = 0;
+    check_error_log("META_SHORT cleared alone");
+    c = sized_command(0, 2, 1, 2 * 512, 5);
+    bench_env::commit_command(c);
+    bench_env::send_command(c);
+    wait_idle("short metadata list with LOG_OVERFLOW set");
+    check_error_log("short metadata list with LOG_OVERFLOW set");
+    reg_write(REG_STATUS, LOG_OVERFLOW);
+    log_overflow_model = 0;
+    check_error_log("LOG_OVERFLOW cleared alone");
+    drain_error_log("LOG_OVERFLOW and META_SHORT");
+
+    // A clear meeting a set. The command's start moves one core cycle a trial against a
+    // clearing write, so that the set crosses the clear. The bit read afterwards must be a step
+    // in the offset between the command's acceptance and the write's setup edge. The ports give
+    // the set's cycle only up to a constant, so the trial in which both meet is not known.
+    set_formats(encode_lbaf(0, 1, 1, 0), encode_lbaf(0, 0, 0, 0), encode_lbaf(0, 1, 1, 1), encode_lbaf(0, 3, 0, 0));
+    for (int k = 0; k < 32; k++) begin
+      longint write_cycle;
+      c = bench_env::make_command(0, 1, 0);
+      c.add_descriptor(0, address_map::allocate(512, 256, 0), 512);
+      bench_env::prepare_command(c);
+      bench_env::commit_command(c);
+      @(posedge pclk);
+      fork
+        begin
+          wait_cycles(k);
+          bench_env::send_command(c);
+        end
+        reg_write(REG_STATUS, META_SHORT);
+      join
+      write_cycle = apb_setup_cycle;
+      wait_idle("clear meeting a set");
+      reg_read(REG_STATUS, status);
+      offsets.push_back(c.accept_cycle - write_cycle);
+      results.push_back(status[1]);
+      meta_short_model = status[1];
+      drain_error_log("clear meeting a set");
+    end
+    foreach (offsets[i])
+      foreach (offsets[j])
+        if (offsets[i] <= offsets[j] && results[i] && !results[j])
+          bench_env::fail($sformatf("clear meeting a set: META_SHORT %b at offset %0d but %b at offset %0d", results[i],
+                                    offsets[i], results[j], offsets[j]));
+    if (results.sum() with (int'(item)) == 0 || results.sum() with (int'(item)) == results.size())
+      bench_env::fail("clear meeting a set: the trials did not cross the set");
+    text = "";
+    foreach (offsets[i])
+      text = {text, $sformatf(" %0d:%b", offsets[i], results[i])};
+    bench_env::note({"clear meeting a set, offset:META_SHORT", text});
+  endtask
+
   // RUN
 
   initial begin
@@ -4245,6 +4855,9 @@
     bench_env::command_serial = 0;
     commands_completed = 0;
     commands_stopped = 0;
+    commands_mismatched = 0;
+    blocks_guard_failed = 0;
+    mismatch_followers = 0;
     short_data_status = 0;
     short_meta_status = 0;
     core_reset_count = 0;
@@ -4271,6 +4884,7 @@
     r_idle_cycles = 0;
     enable_written = 0;
     log_overflow_model = 0;
+    meta_short_model = 0;
     r_on_bus = null;
     r_last_chosen = null;
     for (int i = 0; i < 4; i++)
@@ -4343,6 +4957,12 @@
       "core_reset":   run_core_reset();
       "apb_reset":    run_apb_reset();
       "random":       run_random();
+      "guard_continue": run_guard_continue();
+      "meta_short":   run_meta_short();
+      "late_changes": begin
+        run_guard_continue();
+        run_meta_short();
+      end
       default:        bench_env::fail($sformatf("unknown test %s", test_name));
     endcase
     if (!run_done) begin
--- a/tb/ref_model_pkg.sv
+++ b/tb/ref_model_pkg.sv
@@ -258,12 +258,14 @@
     longint unsigned meta_total;
 
     // EXPECTED RESULT
-    stop_t stop_kind;
+    stop_t stop_kind;             // read error or short list, never a PI mismatch
     int stop_block;               // nblocks when the command ends normally
     int stop_limit;               // data bytes of the failing block that may leave ahead of the closing beat
     logic [2:0] sct;
     logic [7:0] sc;
     bit short_either;             // both lists end short in the failing block, so 0x10 may stand for 0x0F
+    stop_t mismatch_kind;         // first PI mismatch of a check command
+    int mismatch_block;           // nblocks when every block checks
     logic [255:0] meta_beat[];    // metadata beat of each block, lanes 0 up
     logic [63:0] guard[];         // guard computed over each block
 
@@ -524,6 +526,38 @@
       end
     endfunction
 
+    // The tags of one block's metadata alone: the first that fails, application tag first.
+    function stop_t check_tags(int block, logic [255:0] metadata);
+      logic [63:0] host_guard;
+      logic [15:0] host_tag;
+      logic [47:0] host_ref;
+      split_pi(metadata, host_guard, host_tag, host_ref);
+      if (((host_tag ^ apptag) & appmask) != 0)
+        return STOP_APPTAG;
+      if (host_ref != reference_tag(block))
+        return STOP_REFTAG;
+      return STOP_NONE;
+    endfunction
+
+    // The check of one block's metadata: the first field that fails, guard first.
+    function stop_t check_pi(int block, logic [255:0] metadata);
+      logic [63:0] host_guard;
+      logic [15:0] host_tag;
+      logic [47:0] host_ref;
+      split_pi(metadata, host_guard, host_tag, host_ref);
+      if (host_guard != guard[block])
+        return STOP_GUARD;
+      return check_tags(block, metadata);
+    endfunction
+
+    function logic [255:0] with_guard(logic [255:0] metadata, logic [63:0] guard_value);
+      logic [127:0] pi;
+      pi = build_pi(guard_value, 16'h0, 48'h0);
+      for (int k = 0; k < (format.pi_bytes == 8 ? 2 : 8); k++)
+        metadata[8*(pi_offset() + k) +: 8] = pi[8*k +: 8];
+      return metadata;
+    endfunction
+
     // Expected media stream, stop and status of the command.
     function void evaluate();
       longint unsigned data_needed;
@@ -576,15 +610,14 @@
       guard = new[nblocks];
       stop_kind = STOP_NONE;
       stop_block = nblocks;
+      mismatch_kind = STOP_NONE;
+      mismatch_block = nblocks;
       stop_limit = format.data_bytes;
       short_either = (data_fail_kind == STOP_DATA_SHORT && meta_fail_kind == STOP_META_SHORT &&
                       data_fail_block == meta_fail_block);
 
       for (int b = 0; b < nblocks; b++) begin
         logic [255:0] metadata;
-        logic [63:0] host_guard;
-        logic [15:0] host_tag;
-        logic [47:0] host_ref;
         logic [127:0] pi;
 
         // Data precedes its metadata in the stream, so a data failure in the same block names the stop.
@@ -610,24 +643,28 @@
           for (int k = 0; k < format.pi_bytes; k++)
             metadata[8*(pi_offset() + k) +: 8] = pi[8*k +: 8];
         end
-        meta_beat[b] = metadata;
 
-        if (action == ACTION_CHECK) begin
-          split_pi(metadata, host_guard, host_tag, host_ref);
-          if (host_guard != guard[b])
-            stop_kind = STOP_GUARD;
-          else if (((host_tag ^ apptag) & appmask) != 0)
-            stop_kind = STOP_APPTAG;
-          else if (host_ref != reference_tag(b))
-            stop_kind = STOP_REFTAG;
-          if (stop_kind != STOP_NONE) begin
-            stop_block = b;
-            break;
-          end
+        // Blocks after the first mismatch carry their computed guard with bit 0 of its last byte
+        // inverted, which is bit 0 of the guard value for both PI sizes. The failing block
+        // carries it too where a tag fails, whether or not its guard fails as well, and keeps the
+        // host's guard where the guard alone fails.
+        if (action == ACTION_CHECK && mismatch_kind != STOP_NONE) begin
+          metadata = with_guard(metadata, guard[b] ^ 64'h1);
+        end else if (action == ACTION_CHECK) begin
+          mismatch_kind = check_pi(b, metadata);
+          if (mismatch_kind != STOP_NONE)
+            mismatch_block = b;
+          if (check_tags(b, metadata) != STOP_NONE)
+            metadata = with_guard(metadata, guard[b] ^ 64'h1);
         end
+        meta_beat[b] = metadata;
       end
 
-      case (stop_kind)
+      // The first mismatch comes ahead of a later stop in stream order and names the status.
+      if (mismatch_kind != STOP_NONE)
+        short_either = 0;
+
+      case (result_kind())
         STOP_NONE:       {sct, sc} = {3'd0, 8'h00};
         STOP_GUARD:      {sct, sc} = {3'd2, 8'h82};
         STOP_APPTAG:     {sct, sc} = {3'd2, 8'h83};
@@ -639,12 +676,22 @@
       endcase
     endfunction
 
-    function bit stop_is_pi();
-      return stop_kind inside {STOP_GUARD, STOP_APPTAG, STOP_REFTAG};
+    // Cause and block that the completion and the error log give.
+    function stop_t result_kind();
+      return (mismatch_kind != STOP_NONE) ? mismatch_kind : stop_kind;
+    endfunction
+
+    function int result_block();
+      return (mismatch_kind != STOP_NONE) ? mismatch_block : stop_block;
+    endfunction
+
+    // The metadata list runs out with metadata of the command left, whatever stopped it before.
+    function bit meta_short();
+      return has_meta_list && meta_total < longint'(nblocks) * format.md_bytes;
     endfunction
 
     function logic [63:0] completion_word();
-      return {15'h0, 17'(stop_block), 5'h0, sct, sc, id};
+      return {15'h0, 17'(result_block()), 5'h0, sct, sc, id};
     endfunction
 
     function logic [31:0] log_head0();
@@ -652,7 +699,7 @@
     endfunction
 
     function logic [31:0] log_head1();
-      return {16'h0, 16'(stop_block)};
+      return {16'h0, 16'(result_block())};
     endfunction
 
     // Both lists merged in walk order: by the block of each descriptor's first byte, metadata
