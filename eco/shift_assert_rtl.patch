# ==============================================================================
# shift_assert_rtl.patch  Assertions checked in functional mode only
# ==============================================================================

--- a/rtl/zvt.sv
+++ b/rtl/zvt.sv
@@ -143,6 +143,7 @@ module zvt #(
     .close               (close),
     .reset               (reset),
     .scan_en             (scan_en),
+    .test_mode           (test_mode),
     .cl_data             (cl_data),
     .cl_valid            (cl_valid),
     .cl_ready            (cl_ready),
@@ -220,6 +221,7 @@ module zvt #(
     .clk                (clk),
     .reset              (reset),
     .scan_en            (scan_en),
+    .test_mode          (test_mode),
     .accept_valid       (accept_valid),
     .accept_end         (accept_end),
     .accept_slot        (accept_slot),
@@ -259,6 +261,7 @@ module zvt #(
     .clk          (clk),
     .reset        (reset),
     .scan_en      (scan_en),
+    .test_mode    (test_mode),
     .record_valid (record_valid),
     .record_end   (record_end),
     .record_slot  (record_slot),
@@ -351,6 +354,7 @@ module zvt #(
     .clk               (clk),
     .reset             (reset),
     .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .cfg_slot0         (cfg_slot0),
     .cfg_slot1         (cfg_slot1),
     .point_valid       (point_valid),
@@ -387,6 +391,7 @@ module zvt #(
     .clk            (clk),
     .reset          (reset),
     .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .vote_valid     (vote_a),
     .vote_bin       (vote_bin),
     .token_valid    (token_out),
@@ -399,6 +404,7 @@ module zvt #(
     .clk            (clk),
     .reset          (reset),
     .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .vote_valid     (vote_c),
     .vote_bin       (vote_bin),
     .token_valid    (token_out),
@@ -425,7 +431,7 @@ module zvt #(
   // Both histograms and the segment FIFO report in the same cycle, so side
   // A's report valid stands for all three
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert ((peak_c_valid == peak_valid) && (drops_valid == peak_valid)) else $error("frame reports out of step");
     end
   end
@@ -435,6 +441,7 @@ module zvt #(
     .reset                    (reset),
     .close                    (close),
     .scan_en                  (scan_en),
+    .test_mode                (test_mode),
     .tag_accepted             (tag_accepted),
     .tags_outstanding         (tags_outstanding),
     .frame_done               (token_valid),
--- a/rtl/zvt_decision.sv
+++ b/rtl/zvt_decision.sv
@@ -9,6 +9,7 @@ module zvt_decision (
   input  logic        reset,
   input  logic        close,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   // end tags accepted at the port, one cycle late
   input  logic        tag_accepted,
@@ -164,7 +165,7 @@ module zvt_decision (
   end
 
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert (!(tag_accepted & (outstanding == 5'(ENTRIES)) & ~release_now)) else $error("release queue overflow");
       assert (!(release_now & ~filled[release_pointer])) else $error("decision not filled before its release time");
       assert (!(frame_done & ~allocated[describe_pointer])) else $error("frame ended without a queued end tag");
--- a/rtl/zvt_divider.sv
+++ b/rtl/zvt_divider.sv
@@ -10,6 +10,7 @@ module zvt_divider #(
   input  logic                clk,
   input  logic                reset,
   input  logic                scan_en,
+  input  logic                test_mode,
 
   input  logic                in_valid,
   input  logic [49:0]         in_dividend,
@@ -131,7 +132,7 @@ module zvt_divider #(
 
   // Divisions start at least four cycles apart
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert (!(in_valid & busy[0] & ~handoff[0])) else $error("division started within four cycles of the last");
     end
   end
--- a/rtl/zvt_fitter.sv
+++ b/rtl/zvt_fitter.sv
@@ -8,6 +8,7 @@ module zvt_fitter (
   input  logic         clk,
   input  logic         reset,
   input  logic         scan_en,
+  input  logic         test_mode,
 
   // frame configuration copies
   input  logic [408:0] cfg_slot0,
@@ -458,7 +459,7 @@ module zvt_fitter (
   end
 
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert (!(factor_load & factor_busy & (factor_step != 2'd3))) else $error("segments closer than four cycles");
     end
   end
@@ -681,6 +682,7 @@ module zvt_fitter (
     .clk          (clk),
     .reset        (reset),
     .scan_en      (scan_en),
+    .test_mode    (test_mode),
     .in_valid     (dividend_valid),
     .in_dividend  (dividend),
     .in_divisor   (divisor),
--- a/rtl/zvt_histogram.sv
+++ b/rtl/zvt_histogram.sv
@@ -8,6 +8,7 @@ module zvt_histogram (
   input  logic       clk,
   input  logic       reset,
   input  logic       scan_en,
+  input  logic       test_mode,
 
   // votes and end of frame, in walk order
   input  logic       vote_valid,
@@ -80,7 +81,7 @@ module zvt_histogram (
   end
 
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert (!(vote_valid & read_valid)) else $error("votes of one side in consecutive cycles");
       assert (!(token_valid & (read_valid | candidate_valid))) else $error("token overtakes a vote");
     end
--- a/rtl/zvt_input.sv
+++ b/rtl/zvt_input.sv
@@ -9,6 +9,7 @@ module zvt_input (
   input  logic        close,
   input  logic        reset,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   // cluster port, reserved bits 62:47 ignored
   // verilator lint_off UNUSEDSIGNAL
@@ -292,7 +293,7 @@ module zvt_input (
   end
 
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       for (int k = 0; k < 2; k++) begin
         assert (!slot_free[k] || slot_busy[k]) else $error("slot %0d freed while not held", k);
       end
@@ -391,7 +392,7 @@ module zvt_input (
   assign write_data = {17'd0, accept_word};
 
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert ((write_here & read_here) == 4'b0000) else $error("cluster memory written and read in one cycle");
     end
   end
--- a/rtl/zvt_linkwr.sv
+++ b/rtl/zvt_linkwr.sv
@@ -8,6 +8,7 @@ module zvt_linkwr (
   input  logic         clk,
   input  logic         reset,
   input  logic         scan_en,
+  input  logic         test_mode,
 
   // link records
   input  logic         record_valid,
@@ -64,7 +65,7 @@ module zvt_linkwr (
   end
 
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert ((write_here & read_here) == 2'b00) else $error("link memory written and read in one cycle");
     end
   end
@@ -128,7 +129,7 @@ module zvt_linkwr (
   end
 
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && !test_mode) begin
       assert ((frame_done & written) == 2'b00) else $error("frame ended on a slot not yet handed over");
     end
   end
--- a/rtl/zvt_search.sv
+++ b/rtl/zvt_search.sv
@@ -10,6 +10,7 @@ module zvt_search #(
   input  logic                clk,
   input  logic                reset,
   input  logic                scan_en,
+  input  logic                test_mode,
 
   // accepted word
   input  logic                accept_valid,
@@ -421,7 +422,7 @@ module zvt_search #(
   end
 
   always_ff @(posedge clk) begin
-    if (!reset && record_load && !stage4_tag.end_tag) begin
+    if (!reset && !scan_en && !test_mode && record_load && !stage4_tag.end_tag) begin
       for (int r = 0; r < 4; r++) begin
         assert (!best_valid[r] || (target[r] < stage4_tag.group_first)) else $error("link of cluster %0d targets its own group", stage4_tag.index);
       end
