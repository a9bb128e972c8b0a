diff --git a/design.json b/design.json
index 867236d..96fd174 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=directed",
       "+test=framing",
       "+test=ring",
-      "+test=resets"
+      "+test=resets",
+      "+test=folds"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/enc_tb.sv b/tb/enc_tb.sv
index f172e60..aff1946 100644
--- a/tb/enc_tb.sv
+++ b/tb/enc_tb.sv
@@ -76,6 +76,10 @@ module enc_tb;
   localparam int          STORE_ROWS    = 258;
   localparam int          COUNT_BITS    = 13;
   localparam int          TABLES        = 6;
+  localparam int          FOLDED_BITS   = 14;
+  localparam realtime     STATUS_NS     = 160.0;
+  localparam int          LAST_HOLD     = 2500;
+  localparam int          WRAP_START    = 16382;
 
   // Allowed configurations of a block that starts now
   localparam int ALLOW_0   = 1;
@@ -318,6 +322,26 @@ module enc_tb;
   int          snap_errors     = 0;
   int          snap_last       = -1;
   int          status_reads    = 0;
+  realtime     ring_release    = 0.0;
+
+  // blocks_folded: fold flags of the cases, and for each core reset the
+  // running count of folded blocks, one entry per block sent
+  bit          slot_folds      [2][MAX_BLOCKS];
+  int          fold_sum        [$];
+  realtime     fold_time       [$];
+  int          epoch_base      [$];
+  int          epoch_offset    [$];
+  int          settled_epoch   = 0;
+  int          snap_first      = 0;
+  int          snap_final      = 0;
+  int          snap_blocks     = 0;
+  int          snap_least      = -1;
+  bit          snap_held_fold  = 1'b0;
+  bit          snap_ring_reset = 1'b0;
+  int          folds_sent      = 0;
+  int          folded_reads    = 0;
+  int          held_fold_reads = 0;
+  int          wrap_reads      = 0;
 
   // ================================================================
   // Helpers
@@ -471,6 +495,27 @@ module enc_tb;
                            name, blocks, cfg_mem[5]));
     slot_blocks[slot] = blocks;
     load_counts(name, slot, blocks);
+    load_folds(name, slot, blocks);
+  endtask
+
+  // Fold flag of every block, one line a block
+  task automatic load_folds(input string name, input int slot, input int blocks);
+    string       path;
+    int          handle;
+    logic [31:0] fold_mem [MAX_BLOCKS + 1];
+    path   = {case_dir, "/", name, ".fold.hex"};
+    handle = $fopen(path, "r");
+    if (handle == 0) bench_fail($sformatf("case %s has no fold file %s", name, path));
+    $fclose(handle);
+    for (int k = 0; k <= MAX_BLOCKS; k++) fold_mem[k] = 32'hffff_ffff;
+    $readmemh(path, fold_mem);
+    for (int k = 0; k < blocks; k++) begin
+      if (fold_mem[k] !== 32'd0 && fold_mem[k] !== 32'd1)
+        bench_fail($sformatf("case %s fold line %0d unreadable", name, k));
+      slot_folds[slot][k] = fold_mem[k][0];
+    end
+    if (blocks < MAX_BLOCKS && fold_mem[blocks] !== 32'hffff_ffff)
+      bench_fail($sformatf("case %s has more fold lines than its %0d blocks", name, blocks));
   endtask
 
   // Count pass rows of every block, as the model gives them
@@ -556,6 +601,11 @@ module enc_tb;
     if (reset_phase == 2 && reset_edges > 3) reset_phase = 0;
     old_traffic = powerup && reset_phase == 1;
 
+    // Once the core has run this long since its reset, every status
+    // transfer carries the counters of that reset's epoch.
+    if (reset_phase == 0 && core_rst_n === 1'b1 && $realtime - core_release >= SETTLED_NS)
+      settled_epoch = epoch_base.size() - 1;
+
     // handshakes
     if (!(reset_phase == 1 && reset_edges <= 3) && $isunknown({in_ready, out_valid}))
       bench_fail($sformatf("in_ready %b out_valid %b unknown after reset", in_ready, out_valid));
@@ -716,8 +766,12 @@ module enc_tb;
     total_blocks = total_blocks + 1;
     last_beats   = cur_beat;
     cur_active   = 1'b0;
-    note($sformatf("block %0d of %s: %0d beats, %0d groups, %0d tables", cur_block,
-                   slot_name[slot], cur_beat, groups, tables));
+    fold_sum.push_back(fold_sum[fold_sum.size() - 1] + int'(slot_folds[slot][cur_block]));
+    fold_time.push_back($realtime);
+    if (slot_folds[slot][cur_block]) folds_sent = folds_sent + 1;
+    note($sformatf("block %0d of %s: %0d beats, %0d groups, %0d tables%s", cur_block,
+                   slot_name[slot], cur_beat, groups, tables,
+                   slot_folds[slot][cur_block] ? ", folded" : ""));
   endtask
 
   task automatic reset_drop();
@@ -741,6 +795,14 @@ module enc_tb;
     offer_gap    = 1'b1;
     fr_third     = -1;
     fr_third_gap = 1'b1;
+    new_epoch();
+  endtask
+
+  task automatic new_epoch();
+    epoch_base.push_back(fold_sum.size());
+    epoch_offset.push_back(0);
+    fold_sum.push_back(0);
+    fold_time.push_back($realtime);
   endtask
 
   task automatic track_work();
@@ -960,6 +1022,7 @@ module enc_tb;
     wait_until_safe($realtime);
     ring_rst_n   = 1'b1;
     config_event = $realtime;
+    ring_release = $realtime;
     seg_state    = SEG_CLEARED;
     if (core_rst_n === 1'b0 && $realtime - core_fall >= STUCK_NS) request_stuck = 1'b1;
     status_zero = (core_rst_n === 1'b0 && $realtime - core_fall >= STUCK_NS);
@@ -1012,6 +1075,17 @@ module enc_tb;
   // The update may come with ring_shift high, which it must override.
   task automatic update_begin();
     @(negedge ring_clk);
+    update_at_next_edge();
+  endtask
+
+  // Update on the first ring_clk edge after the given time
+  task automatic update_after(input realtime when);
+    @(negedge ring_clk);
+    while ($realtime + RING_HALF < when) @(negedge ring_clk);
+    update_at_next_edge();
+  endtask
+
+  task automatic update_at_next_edge();
     rng_main    = xorshift(rng_main);
     ring_update = 1'b1;
     ring_shift  = rng_main[0];
@@ -1073,7 +1147,9 @@ module enc_tb;
     snap_busy     = -1;
     snap_counters = 1'b0;
     snap_zero     = status_zero;
-    if (core_rst_n === 1'b1 && now - core_release >= QUIET_NS && now - work_since >= QUIET_NS) begin
+    record_folded(now);
+    if (core_rst_n === 1'b1 && now - core_release >= QUIET_NS && now - work_since >= QUIET_NS
+        && ring_rst_n === 1'b1 && now - ring_release >= SETTLED_NS) begin
       if (work_now == WORK_BUSY) snap_busy = 1;
       if (work_now == WORK_IDLE) begin
         snap_busy     = 0;
@@ -1085,6 +1161,66 @@ module enc_tb;
     end
   endtask
 
+  // A snapshot holds the counters of one core_clk edge since the core reset
+  // of the current epoch, or, shortly after a core reset, of an earlier
+  // epoch. The blocks counted are bounded by those sent before the update,
+  // and once settled, from below by those sent 16 ring_clk cycles earlier.
+  task automatic record_folded(input realtime now);
+    int slot;
+    snap_final  = epoch_base.size() - 1;
+    snap_first  = settled_epoch;
+    snap_blocks = fold_sum.size() - 1 - epoch_base[snap_final];
+    snap_least  = -1;
+    snap_ring_reset = ring_rst_n !== 1'b1 || now - ring_release < SETTLED_NS || status_zero;
+    if (snap_first == snap_final && ring_rst_n === 1'b1 && now - ring_release >= SETTLED_NS
+        && !status_zero) begin
+      snap_least = 0;
+      while (snap_least < snap_blocks
+             && fold_time[epoch_base[snap_final] + snap_least + 1] <= now - STATUS_NS)
+        snap_least = snap_least + 1;
+    end
+    slot = cur_match[0] ? 0 : 1;
+    snap_held_fold = cur_active && out_valid === 1'b1 && out_last === 1'b1 && out_ready !== 1'b1
+                     && slot_folds[slot][cur_block];
+  endtask
+
+  function automatic int folded_count(input int epoch, input int done);
+    return (epoch_offset[epoch] + fold_sum[epoch_base[epoch] + done]) % (1 << FOLDED_BITS);
+  endfunction
+
+  task automatic check_folded(input logic [63:0] read, input string text);
+    int    done;
+    int    folded;
+    int    blocks;
+    bit    found;
+    string want;
+    done   = int'(read[15:0]);
+    folded = int'(read[63:50]);
+
+    // The ring side status reads zero until the first transfer after a ring reset
+    found = snap_ring_reset && {read[63:49], read[47:0]} == 63'd0;
+    want  = "";
+    for (int epoch = snap_first; epoch <= snap_final; epoch++) begin
+      blocks = (epoch == snap_final) ? snap_blocks : epoch_base[epoch + 1] - epoch_base[epoch] - 1;
+      if (done <= blocks) begin
+        want = {want, $sformatf(" %0d", folded_count(epoch, done))};
+        if (folded == folded_count(epoch, done)) begin
+          found = 1'b1;
+          if (epoch_offset[epoch] + fold_sum[epoch_base[epoch] + done] >= (1 << FOLDED_BITS))
+            wrap_reads = wrap_reads + 1;
+        end
+      end
+    end
+    if (!found)
+      bench_fail($sformatf("%s, folded should be the folded blocks among the first %0d:%s",
+                           text, done, want == "" ? " none, as fewer blocks were sent" : want));
+    if (snap_least >= 0 && done < snap_least)
+      bench_fail($sformatf("%s, but %0d blocks were sent %0.0f ns or more before the update",
+                           text, snap_least, STATUS_NS));
+    if (folded != 0) folded_reads = folded_reads + 1;
+    if (snap_held_fold) held_fold_reads = held_fold_reads + 1;
+  endtask
+
   task automatic check_segment(input logic [63:0] read);
     string text;
     status_reads = status_reads + 1;
@@ -1097,15 +1233,15 @@ module enc_tb;
           bench_fail($sformatf("segment shifted back %h, written %h", read, seg_written));
       end
       SEG_SNAPSHOT: begin
-        text = $sformatf("status: done %0d last %0d errors %0d pending %0d busy %0d",
-                         read[15:0], read[31:16], read[47:32], read[48], read[49]);
-        if ($isunknown(read) || read[63:50] !== 14'd0)
-          bench_fail($sformatf("status bits 63:50 not zero in %h", read));
+        text = $sformatf("status: done %0d last %0d errors %0d pending %0d busy %0d folded %0d",
+                         read[15:0], read[31:16], read[47:32], read[48], read[49], read[63:50]);
+        if ($isunknown(read)) bench_fail($sformatf("status %h has unknown bits", read));
+        check_folded(read, text);
         if (snap_pending >= 0 && read[48] !== snap_pending[0])
           bench_fail($sformatf("%s, configuration pending should be %0d", text, snap_pending));
         if (snap_busy >= 0 && read[49] !== snap_busy[0])
           bench_fail($sformatf("%s, busy should be %0d", text, snap_busy));
-        if (snap_zero && {read[49], read[47:0]} !== 49'd0)
+        if (snap_zero && {read[63:49], read[47:0]} !== 63'd0)
           bench_fail($sformatf("%s, should be zero with no status transfer since the ring reset", text));
         if (snap_counters) begin
           if (read[15:0] !== snap_done[15:0] || read[47:32] !== snap_errors[15:0])
@@ -1153,6 +1289,15 @@ module enc_tb;
     return 1'b0;
   endfunction
 
+  // Status read back to back while blocks are sent
+  task automatic read_while_blocks(input int count);
+    while (total_blocks < count) begin
+      ring_access(current_cfg, 1'b1);
+      if (drv_pos >= in_lines && work_now == WORK_IDLE && $realtime - work_since > QUIET_NS)
+        bench_fail($sformatf("input exhausted with %0d of %0d blocks done", total_blocks, count));
+    end
+  endtask
+
   task automatic check_status_quiet();
     wait_quiet();
     ring_access(current_cfg, 1'b1);
@@ -1302,7 +1447,7 @@ module enc_tb;
     power_up(1'b0);
     apply_case_config();
     drv_hold = in_lines;
-    wait_blocks(in_blocks);
+    read_while_blocks(in_blocks);
     if (in_blocks < 3) bench_fail({name, " case needs at least three blocks"});
     check_status_quiet();
     check_periods(0, figure);
@@ -1613,6 +1758,77 @@ module enc_tb;
     check_status_quiet();
   endtask
 
+  // Folded and plain blocks with the status read throughout, each reset
+  // alone while folded blocks are sent, and an update in the first ring_clk
+  // cycle after each reset
+  task automatic run_folds();
+    start_case("folds");
+    if (slot_config[0] != CFG_DEFAULT) bench_fail("folds must use the reset defaults");
+    if (in_blocks < 16) bench_fail("folds case needs at least sixteen blocks");
+    drv_hold = 0;
+    power_up(1'b0);
+    allow_now = ALLOW_0;
+
+    // Every last beat is held for LAST_HOLD cycles, long enough for the
+    // next block to reach the emitter, so a fold flag taken from the wrong
+    // block shows.
+    note("folded and plain blocks, every last beat held");
+    drv_hold   = 8 * BLOCK_BEATS;
+    stall_last = LAST_HOLD;
+    read_while_blocks(8);
+    stall_last = 0;
+    drv_hold   = in_lines;
+    if (held_fold_reads == 0) bench_fail("no status read while the last beat of a folded block was held");
+
+    // core reset while a folded block is sent, folds already counted
+    ring_access(CFG_DEFAULT, 1'b0);
+    while (!(cur_active && cur_beat >= 3 && slot_folds[0][cur_block])) @(negedge core_clk);
+    if (fold_sum[fold_sum.size() - 1] == 0) bench_fail("core reset comes before any fold was counted");
+    note("core reset while a folded block is sent");
+    core_reset_assert();
+`ifdef ENC_TB_STORE_PROBE
+    fold_count_near_wrap();
+`endif
+    wait_until_safe(core_fall + RESET_NS);
+    core_reset_release();
+    update_after(core_release + 8.0 * core_half);
+    update_end();
+`ifdef ENC_TB_STORE_PROBE
+    release dut.u_ring.blocks_folded;
+`endif
+    read_while_blocks(total_blocks + 3);
+
+    // ring reset while a folded block is sent, then an update on edge 4 of
+    // the release, which takes the cleared segment as its configuration
+    while (!(cur_active && cur_beat >= 3 && slot_folds[0][cur_block])) @(negedge core_clk);
+    note("ring reset while a folded block is sent");
+    allow_now = ALLOW_0 | ALLOW_OFF;
+    ring_reset_assert();
+    #(RESET_NS);
+    ring_reset_release();
+    repeat (3) @(posedge ring_clk);
+    ring_pulse_update();
+    set_config(CFG_DEFAULT, ALLOW_0);
+    while (!(drv_pos >= in_lines && work_now == WORK_IDLE)) ring_access(current_cfg, 1'b1);
+    check_status_quiet();
+    if (folded_reads == 0) bench_fail("no status read showed a folded block");
+`ifdef ENC_TB_STORE_PROBE
+    if (wrap_reads == 0) bench_fail("no status read showed the folded count past its wrap");
+`endif
+  endtask
+
+`ifdef ENC_TB_STORE_PROBE
+  // The folded count starts the new epoch two below its wrap. It is forced
+  // from edge 8 of the reset and released after the first update, before
+  // any block of the epoch can be sent.
+  task automatic fold_count_near_wrap();
+    wait_core(8);
+    force dut.u_ring.blocks_folded = 14'(WRAP_START);
+    epoch_offset[epoch_offset.size() - 1] = WRAP_START;
+    note($sformatf("folded count forced to %0d in the core reset", WRAP_START));
+  endtask
+`endif
+
   // ================================================================
   // Main
   // ================================================================
@@ -1629,6 +1845,7 @@ module enc_tb;
     slot_config[1] = 13'h1fff;
     cur_match[0]   = 1'b0;
     cur_match[1]   = 1'b0;
+    new_epoch();
     note($sformatf("test %s seed %0d core_clk %0.3f ns", test, seed, 2.0 * core_half));
     case (test)
       "workload": run_workload();
@@ -1640,6 +1857,7 @@ module enc_tb;
       "framing":  run_framing();
       "ring":     run_ring();
       "resets":   run_resets();
+      "folds":    run_folds();
       default:    bench_fail({"unknown test ", test});
     endcase
 
@@ -1649,6 +1867,9 @@ module enc_tb;
       bench_fail("blocks or a reset marker still outstanding at the end");
     note($sformatf("%0d blocks, %0d markers, %0d block beats, %0d status reads checked",
                    total_blocks, markers_seen, total_beats, status_reads));
+    note($sformatf("%0d folded blocks sent, %0d reads with a folded count, %0d %s, %0d past the wrap",
+                   folds_sent, folded_reads, held_fold_reads,
+                   "while a folded block's last beat was held", wrap_reads));
     if (enc_tb_store::present)
       note($sformatf("%0d count passes and %0d code passes checked at the table store",
                      count_passes, code_passes));
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 66d0543..c2e9804 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -291,6 +291,10 @@ class Case:
             for block in self.blocks:
                 for word in count_words(block):
                     handle.write("{:020x}\n".format(word))
+        with open(path + ".fold.hex", "w") as handle:
+            handle.write(HEADER.format(name=self.name + ".fold.hex") + "\n")
+            for block in self.blocks:
+                handle.write("{:x}\n".format(int(block.folded)))
         enable, limit, threshold = self.cfg
         fields = [enable, limit, threshold, len(self.lines), len(out_lines), len(self.blocks),
                   self.framing_errors, self.bound, self.trailing]
@@ -791,6 +795,31 @@ def main():
     case.notes.append("blocks " + ", ".join(kinds))
     case.write(args.out)
 
+    # Blocks that fold and blocks that do not, in runs of one and two, for
+    # status reads in mid-traffic and resets between them
+    folds_rng = random.Random(args.seed + 900)
+    kinds = ["text", "random", "random", "records", "d81", "d80", "random", "text",
+             "d174", "random", "text", "random", "records", "random", "random", "text"]
+    case = Case("folds", CFG_A)
+    for index, kind in enumerate(kinds):
+        if kind == "random":
+            data, origin = random_block(900 + index)
+        elif kind in ("text", "records"):
+            source = text_stream if kind == "text" else record_stream
+            data, origin = sorted_block(source(folds_rng, BLOCK_BYTES)[:BLOCK_BYTES])
+        else:
+            distinct = int(kind[1:])
+            data, origin = distinct_block(900 + index, distinct), folds_rng.randrange(BLOCK_BYTES)
+        block = case.add_block(data, origin, folds_rng)
+        if kind.startswith("d"):
+            check_distinct(block, int(kind[1:]))
+        if kind in ("text", "records", "d80"):
+            assert not block.folded
+        else:
+            assert block.folded and block.founded == MAX_TABLES
+    case.notes.append("folded " + "".join(str(int(block.folded)) for block in case.blocks))
+    case.write(args.out)
+
 
 if __name__ == "__main__":
     main()
