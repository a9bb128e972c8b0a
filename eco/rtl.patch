diff -ru a/rtl/enargite_enc.sv b/rtl/enargite_enc.sv
--- a/rtl/enargite_enc.sv	2026-12-26 01:40:11.915518467 +0000
+++ b/rtl/enargite_enc.sv	2026-12-26 01:42:07.820840807 +0000
@@ -47,6 +47,7 @@
   logic         framing_error;
   logic         block_done;
   logic [15:0]  block_beats;
+  logic         block_folded;
   logic         front_busy;
   logic         sorter_busy;
   logic         emitter_busy;
@@ -112,6 +113,7 @@
   logic [2:0]   blk_tables;
   logic [95:0]  blk_select;
   logic         blk_bank;
+  logic         blk_folded;
 
   // Sorter memories
   logic         leaf_ce;
@@ -290,6 +292,7 @@
     .blk_groups        (blk_groups),
     .blk_tables        (blk_tables),
     .blk_select        (blk_select),
+    .blk_folded        (blk_folded),
     .front_release     (front_release)
   );
 
@@ -356,6 +359,7 @@
     .blk_tables    (blk_tables),
     .blk_select    (blk_select),
     .blk_bank      (blk_bank),
+    .blk_folded    (blk_folded),
     .len_valid     (len_valid),
     .len_ready     (len_ready),
     .len_data      (len_data),
@@ -374,6 +378,7 @@
     .out_last      (out_last),
     .block_done    (block_done),
     .block_beats   (block_beats),
+    .block_folded  (block_folded),
     .emitter_busy  (emitter_busy)
   );
 
@@ -398,6 +403,7 @@
     .cfg_threshold   (cfg_threshold),
     .block_done      (block_done),
     .block_beats     (block_beats),
+    .block_folded    (block_folded),
     .framing_error   (framing_error),
     .busy            (busy)
   );
diff -ru a/rtl/enc_emitter.sv b/rtl/enc_emitter.sv
--- a/rtl/enc_emitter.sv	2026-12-26 01:40:11.916053659 +0000
+++ b/rtl/enc_emitter.sv	2026-12-26 01:41:57.258351366 +0000
@@ -15,6 +15,7 @@
   input  logic [2:0]   blk_tables,
   input  logic [95:0]  blk_select,
   input  logic         blk_bank,
+  input  logic         blk_folded,
   input  logic         len_valid,
   output logic         len_ready,
   input  logic [23:0]  len_data,
@@ -33,6 +34,7 @@
   output logic         out_last,
   output logic         block_done,
   output logic [15:0]  block_beats,
+  output logic         block_folded,
   output logic         emitter_busy
 );
 
@@ -58,6 +60,7 @@
   logic [2:0]  meta_tables;
   logic [95:0] meta_select;
   logic        meta_bank;
+  logic        meta_folded;
   logic        codes_seen;
 
   // Sequencer
@@ -161,6 +164,16 @@
       meta_tables  <= blk_tables;
       meta_select  <= blk_select;
       meta_bank    <= blk_bank;
+      meta_folded  <= blk_folded;
+    end
+  end
+
+  // Fold flag for block_done. The next block's header alone is longer
+  // than the packer and its queue hold, so the last beat of this block
+  // has left before the flag is loaded again.
+  always_ff @(posedge clk) begin
+    if (issue_symbol && final_symbol) begin
+      block_folded <= meta_folded;
     end
   end
 
diff -ru a/rtl/enc_ring.sv b/rtl/enc_ring.sv
--- a/rtl/enc_ring.sv	2026-12-26 01:40:11.916579674 +0000
+++ b/rtl/enc_ring.sv	2026-12-26 01:41:57.260780012 +0000
@@ -17,6 +17,7 @@
   output logic [8:0]  cfg_threshold,
   input  logic        block_done,
   input  logic [15:0] block_beats,
+  input  logic        block_folded,
   input  logic        framing_error,
   input  logic        busy
 );
@@ -39,7 +40,7 @@
   logic        status_request_sync;
   logic        status_ack;
   logic        status_capture;
-  logic [48:0] status_held;
+  logic [62:0] status_held;
 
   // Core domain
   logic        config_request_sync;
@@ -49,10 +50,11 @@
   logic [15:0] blocks_done;
   logic [15:0] last_beats;
   logic [15:0] framing_errors;
+  logic [13:0] blocks_folded;
   logic        status_request;
   logic        status_ack_sync;
   logic        status_idle;
-  logic [49:0] status_snapshot;
+  logic [63:0] status_snapshot;
 
   // ------------------------------------------------------------------
   // Ring segment
@@ -60,7 +62,7 @@
 
   assign config_pending = holding_valid | resend | config_request | config_ack_sync;
 
-  assign status_fields = {14'd0, status_held[48], config_pending, status_held[47:0]};
+  assign status_fields = {status_held[62:49], status_held[48], config_pending, status_held[47:0]};
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -174,10 +176,14 @@
       blocks_done    <= '0;
       last_beats     <= '0;
       framing_errors <= '0;
+      blocks_folded  <= '0;
     end else begin
       if (block_done) begin
         blocks_done <= blocks_done + 16'd1;
         last_beats  <= block_beats;
+        if (block_folded) begin
+          blocks_folded <= blocks_folded + 14'd1;
+        end
       end
       if (framing_error) begin
         framing_errors <= framing_errors + 16'd1;
@@ -207,10 +213,11 @@
     end
   end
 
-  // Snapshot is {config wanted, busy, framing errors, last beats, blocks}
+  // Snapshot is {folded blocks, config wanted, busy, framing errors, last
+  // beats, blocks}
   always_ff @(posedge clk) begin
     if (!rst && status_idle) begin
-      status_snapshot <= {~cfg_valid, busy, framing_errors, last_beats, blocks_done};
+      status_snapshot <= {blocks_folded, ~cfg_valid, busy, framing_errors, last_beats, blocks_done};
     end
   end
 
@@ -233,7 +240,7 @@
     end else begin
       status_ack <= status_request_sync;
       if (status_capture) begin
-        status_held <= status_snapshot[48:0];
+        status_held <= {status_snapshot[63:50], status_snapshot[48:0]};
       end
     end
   end
diff -ru a/rtl/enc_selector.sv b/rtl/enc_selector.sv
--- a/rtl/enc_selector.sv	2026-12-26 01:40:11.916742899 +0000
+++ b/rtl/enc_selector.sv	2026-12-26 01:41:57.256664649 +0000
@@ -35,6 +35,7 @@
   output logic [5:0]   blk_groups,
   output logic [2:0]   blk_tables,
   output logic [95:0]  blk_select,
+  output logic         blk_folded,
   output logic         front_release
 );
 
@@ -500,6 +501,15 @@
   assign fold_source = table_count - 3'd1;
   assign fold_target = fold_table(fold_source, tables_allowed);
 
+  // Fold flag, handed over with the block
+  always_ff @(posedge clk) begin
+    if (rst | block_reset) begin
+      blk_folded <= 1'b0;
+    end else if (fold) begin
+      blk_folded <= 1'b1;
+    end
+  end
+
   // ------------------------------------------------------------------
   // Block phase
   // ------------------------------------------------------------------
