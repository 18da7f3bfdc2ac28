# ==============================================================================
# peak_votes_rtl.patch  Histogram: a bin of one vote is no peak
# ==============================================================================

--- a/rtl/zvt_histogram.sv
+++ b/rtl/zvt_histogram.sv
@@ -168,9 +168,10 @@
     end
   end
 
+  // A bin of one vote is no peak
   always_ff @(posedge clk) begin
     if (token_valid) begin
-      report_no_peak <= ~peak_valid;
+      report_no_peak <= ~peak_valid | (peak_count < 16'd2);
       report_bin     <= peak_bin;
     end
   end
