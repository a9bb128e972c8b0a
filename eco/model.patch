diff -ru a/model/encoder.py b/model/encoder.py
--- a/model/encoder.py	2026-12-26 01:40:11.919683313 +0000
+++ b/model/encoder.py	2026-12-26 01:42:49.881366323 +0000
@@ -89,6 +89,11 @@
     def leaf_counts(self):
         return [sum(1 for count in table if count) for table in self.counts]
 
+    @property
+    def folded(self):
+        # The sort budget took tables away from the founded ones
+        return self.founded > self.n_tables
+
 
 # ==================================================================
 # Move-to-front and zero-run coding
@@ -493,3 +498,44 @@
                         total_bits=len(writer.bits), beats=writer.beats(),
                         distinct=distinct, founded=founded,
                         merge_width=merge_width)
+
+
+# ==================================================================
+# Status counters of the ring segment
+# ==================================================================
+
+STATUS_DONE_BITS   = 16
+STATUS_FOLDED_BITS = 14
+
+
+@dataclass
+class StatusCounters:
+    blocks_done: int = 0
+    last_beats: int = 0
+    framing_errors: int = 0
+    blocks_folded: int = 0
+
+    # A block counts when its last beat is sent, in blocks_done and, if
+    # its tables were folded, in blocks_folded on the same edge.
+    def block_sent(self, block):
+        self.blocks_done = (self.blocks_done + 1) % (1 << STATUS_DONE_BITS)
+        self.last_beats = len(block.beats)
+        if block.folded:
+            self.blocks_folded = (self.blocks_folded + 1) % (1 << STATUS_FOLDED_BITS)
+
+    def framing_error(self):
+        self.framing_errors = (self.framing_errors + 1) % (1 << STATUS_DONE_BITS)
+
+    def core_reset(self):
+        self.blocks_done = 0
+        self.last_beats = 0
+        self.framing_errors = 0
+        self.blocks_folded = 0
+
+    def word(self, config_pending, busy):
+        return (self.blocks_done
+                | self.last_beats << 16
+                | self.framing_errors << 32
+                | (config_pending & 1) << 48
+                | (busy & 1) << 49
+                | self.blocks_folded << 50)
diff -ru a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py	2026-12-26 01:40:11.919842952 +0000
+++ b/model/selftest.py	2026-12-26 01:46:02.084643201 +0000
@@ -10,6 +10,7 @@
                            is_reset_marker, run_indices)
 from model.encoder import (ALPHABET, BLOCK_BYTES, EOB, GROUP_SIZE, MAX_GROUPS,
                            MAX_TABLES, RESET_MARKER, RUNA, RUNB, Config,
+                           StatusCounters,
                            canonical_codes, code_lengths, encode_block,
                            fold_selectors, half_distance, huffman_lengths,
                            mtf_rle, select_tables, sort_budget, table_cycles,
@@ -450,6 +451,26 @@
     return "mod T_D only when T is over T_D"
 
 
+def case_blocks_folded():
+    folding = encode_block(random_bytes(11), 1)
+    plain = encode_block(english_text(1), 2)
+    assert folding.folded and folding.founded > folding.n_tables, (folding.founded, folding.n_tables)
+    assert not plain.folded
+    status = StatusCounters()
+    for _ in range(3):
+        status.block_sent(folding)
+    status.block_sent(plain)
+    assert (status.blocks_done, status.blocks_folded) == (4, 3)
+    word = status.word(config_pending=1, busy=0)
+    assert word >> 50 == 3 and word & 0xFFFF == 4 and (word >> 48) & 3 == 1
+    status.blocks_folded = (1 << 14) - 1
+    status.block_sent(folding)
+    assert status.blocks_folded == 0 and status.word(0, 1) >> 50 == 0
+    status.core_reset()
+    assert status.word(0, 0) == 0
+    return "random block folds, text block does not; counts, wrap and bits 63:50"
+
+
 
 def case_tie_leaf_before_package():
     # Counts 1,1,2,2: a leaf ahead of the equal package gives 2,2,2,2 and not 3,3,2,1.
@@ -570,6 +591,7 @@
         runner.case(f"distinct_{distinct}_w16", case_distinct(distinct, 16, tables))
     runner.case("budget_table", case_budget_table)
     runner.case("fold", case_fold)
+    runner.case("blocks_folded", case_blocks_folded)
     runner.case("tie_leaf_before_package", case_tie_leaf_before_package)
     runner.case("tie_symbol_order", case_tie_symbol_order)
     runner.case("canonical_codes", case_canonical)
