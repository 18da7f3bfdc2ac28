# ==============================================================================
# peak_votes_bench.patch  Testbench: a peak needs two votes
# ==============================================================================

--- a/tb/zvt_tb.sv
+++ b/tb/zvt_tb.sv
@@ -51,6 +51,7 @@
 
   // Decision fields
   localparam logic [47:0] SEGMENT_DROPS_MASK = 48'h007E_0000_0000;
+  localparam int          PEAK_VOTES         = 2;
 
   // ==========================================================================
   // Ports
@@ -524,7 +525,7 @@
       vote_count[int'(seg_line[i][15])][int'(seg_line[i][13:4])] = 0;
     end
 
-    if (best_count[0] > 0 && best_count[1] > 0) begin
+    if (best_count[0] >= PEAK_VOTES && best_count[1] >= PEAK_VOTES) begin
       expected_time = 11'(best_bin[0] + best_bin[1]);
       expected_z    = 11'(best_bin[0] - best_bin[1]);
     end else begin
@@ -533,7 +534,7 @@
     end
 
     if (word[10:0] != expected_time || word[21:11] != expected_z
-        || word[22] != (best_count[0] == 0) || word[23] != (best_count[1] == 0)) begin
+        || word[22] != (best_count[0] < PEAK_VOTES) || word[23] != (best_count[1] < PEAK_VOTES)) begin
       fail($sformatf("frame %0d: decision peaks time=%0d z=%0d no_peak_a=%0d no_peak_c=%0d, the case's segments give bins %0d/%0d (counts %0d/%0d)",
                      frame, word[10:0], $signed(word[21:11]), word[22], word[23],
                      best_bin[0], best_bin[1], best_count[0], best_count[1]));
@@ -1321,7 +1322,8 @@
     logic [7:0]  opcode;
     logic [55:0] argument;
 
-    base = {"tests/cases/", test_name};
+    // Release 1.1's cases, which the patched model writes beside the patched sources
+    base = {"build/eco_peak/src/tests/cases/", test_name};
     for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
     for (int i = 0; i < CFG_DEPTH; i++) ring_config[i] = '1;
     for (int i = 0; i < SEG_DEPTH; i++) seg_line[i] = '1;
