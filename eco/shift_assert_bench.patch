# ==============================================================================
# shift_assert_bench.patch  Testbench: scan shifts in mid-traffic, then a reset
# ==============================================================================

--- a/tb/zvt_tb.sv
+++ b/tb/zvt_tb.sv
@@ -32,6 +32,13 @@
   localparam int EDGE_TOP_ROW    = 250;
   localparam int EDGE_FREE_AFTER = 6;
 
+  // Scan shift test
+  localparam int SHIFT_CYCLES    = 600;
+  localparam int SHIFT_FRAMES    = 3;
+  localparam int SHIFT_WORDS_MIN = 20;
+  localparam int SHIFT_WORDS_MAX = 100;
+  localparam int SHIFT_BUDGET    = 4000;
+
   // Opcodes
   localparam logic [7:0] OP_WORD   = 8'h01;
   localparam logic [7:0] OP_RING   = 8'h02;
@@ -204,6 +211,12 @@
   // Histogram scratch
   int           vote_count      [2][1024];
 
+  // Scan shift test
+  int           shift_rounds    = 0;
+  int           source_frame    [$];
+  int           source_word     [$];
+  int           source_size     [$];
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -1210,6 +1223,182 @@
   endtask
 
   // ==========================================================================
+  // Scan shift test
+  // ==========================================================================
+
+  // Frames of the case sent before its first command other than a word, so
+  // under the default configuration
+  task automatic find_shift_sources();
+    int frame;
+    int first;
+
+    frame = 0;
+    first = 0;
+    for (int i = 0; i < stim_total && stim[i][127:120] == OP_WORD; i++) begin
+      if (stim[i][63]) begin
+        if (frame > 0 && i - first >= SHIFT_WORDS_MIN && i - first <= SHIFT_WORDS_MAX) begin
+          source_frame.push_back(frame);
+          source_word.push_back(first);
+          source_size.push_back(i - first);
+        end
+        frame++;
+        first = i + 1;
+      end
+    end
+    if (source_frame.size() == 0) begin
+      $display("BENCH FAIL (%s): the case sends no frame of %0d to %0d clusters before its first other command",
+               test_name, SHIFT_WORDS_MIN, SHIFT_WORDS_MAX);
+      $finish;
+    end
+  endtask
+
+  // A frame's segments and decision follow from its words and configuration,
+  // apart from the sequence number and the discarded flag, which are set here
+  // for its position after a core reset
+  task automatic expect_frame_copy(input int source, input int position);
+    int          frame;
+    int          line;
+    logic [47:0] word;
+
+    frame               = frm_total;
+    frm_line[frame]     = frm_line[source];
+    seg_first[frame]    = seg_total;
+    seg_expected[frame] = seg_expected[source];
+    for (int i = seg_first[source]; i < seg_first[source] + seg_expected[source]; i++) begin
+      seg_line[seg_total] = {16'(frame), seg_line[i][63:48], 2'(position), seg_line[i][45:0]};
+      seg_total++;
+    end
+
+    line = 0;
+    while (line < dec_total && int'(dec_line[line][63:48]) != source) begin
+      line++;
+    end
+    if (line == dec_total) begin
+      fail($sformatf("frame %0d of the case has no decision to copy", source));
+      return;
+    end
+    word                = dec_line[line][47:0];
+    word[26]            = (position == 0);
+    word[47:45]         = 3'(position);
+    dec_line[dec_total] = {16'(frame), word};
+    dec_total++;
+    frm_total++;
+  endtask
+
+  task automatic send_frame_copy(input int pick, input int position);
+    expect_frame_copy(source_frame[pick], position);
+    for (int i = 0; i <= source_size[pick]; i++) begin
+      do_word(stim[source_word[pick] + i][63:0], 0);
+    end
+  endtask
+
+  task automatic send_lone_tag();
+    frm_line[frm_total] = '0;
+    frm_total++;
+    do_word(64'h8000_0000_0000_0000, 0);
+  endtask
+
+  // Both resets as at power-up, the ring released first. From shift mode,
+  // rst_n falls with scan_en and ring_rst_n at the next ring edge, while
+  // test_mode still passes them straight to the logic. Leaving test_mode
+  // first would run the logic in functional mode on the shifted contents
+  // until the synchronizers passed the reset.
+  task automatic reset_both();
+    sync_clk();
+    go_idle();
+    scan_en = 1'b0;
+    rst_n   = 1'b0;
+    sync_ring();
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    sync_clk();
+    test_mode = 1'b0;
+    sync_ring();
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(negedge ring_clk);
+    ring_model = default_config();
+    sync_clk();
+    rst_n = 1'b1;
+  endtask
+
+  // The shift starts while the last frame is still walked and fitted, after
+  // a seeded number of its segments have left, because a shift into an idle
+  // block seldom reaches a register state that breaks an assertion.
+  task automatic shift_round(input int round);
+    int     pick [SHIFT_FRAMES];
+    int     last;
+    int     segments;
+    longint sent;
+
+    for (int k = 0; k < SHIFT_FRAMES; k++) begin
+      pick[k] = $urandom_range(source_frame.size() - 1, 0);
+    end
+
+    // Traffic after power-up
+    reset_both();
+    send_lone_tag();
+    for (int k = 0; k < SHIFT_FRAMES; k++) begin
+      send_frame_copy(pick[k], k);
+    end
+    sent     = edge_count;
+    last     = frames_ended - 1;
+    segments = (seg_expected[last] > 1) ? $urandom_range(seg_expected[last] - 1, 1) : 0;
+    go_idle();
+    while (seg_arrived[last] < segments) begin
+      @(negedge clk);
+      if (edge_count > sent + DRAIN_TIMEOUT) begin
+        fail($sformatf("shift round %0d: %0d of the last frame's %0d segments in %0d cycles",
+                       round, seg_arrived[last], seg_expected[last], DRAIN_TIMEOUT));
+        $finish;
+      end
+    end
+    $display("tb: %s: shift round %0d at clk edge %0d, frames of %0d, %0d and %0d clusters, after %0d of %0d segments of the last, %0d cycles after its end tag",
+             test_name, round, edge_count, source_size[pick[0]], source_size[pick[1]], source_size[pick[2]],
+             segments, seg_expected[last], edge_count - sent);
+
+    // Shift with both resets high, monitors off until the next reset
+    test_mode = 1'b1;
+    repeat (2) @(negedge clk);
+    scan_en    = 1'b1;
+    armed      = 1'b0;
+    ring_armed = 1'b0;
+    for (int i = 0; i < SHIFT_CYCLES; i++) begin
+      scan_in = 8'($urandom);
+      @(negedge clk);
+    end
+    scan_in = 8'd0;
+  endtask
+
+  task automatic do_shift_rounds();
+    find_shift_sources();
+    watchdog_limit += longint'(shift_rounds + 1) * SHIFT_BUDGET;
+    $display("tb: %s: %0d shift rounds of %0d cycles on %0d frames of the case, watchdog %0d cycles",
+             test_name, shift_rounds, SHIFT_CYCLES, source_frame.size(), watchdog_limit);
+
+    // Case drained and judged
+    set_seg_mode(0, 1);
+    sync_clk();
+    go_idle();
+    do begin
+      @(negedge clk);
+    end while (pending_frame.size() > 0);
+    close_frames_below(frames_ended, 1'b1);
+
+    for (int round = 0; round < shift_rounds; round++) begin
+      shift_round(round);
+    end
+
+    // Case frames checked in full after the last shift
+    $display("tb: %s: shift rounds end at clk edge %0d", test_name, edge_count);
+    reset_both();
+    send_lone_tag();
+    for (int k = 0; k < source_frame.size(); k++) begin
+      send_frame_copy(k, k);
+    end
+  endtask
+
+  // ==========================================================================
   // End of run
   // ==========================================================================
 
@@ -1424,6 +1613,7 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("shift_rounds=%d", shift_rounds));
     void'($urandom(seed));
     if (test_name == "ring_edge") begin
       prepare_ring_edge();
@@ -1457,6 +1647,9 @@
         default: ;
       endcase
     end
+    if (shift_rounds > 0) begin
+      do_shift_rounds();
+    end
     finish_run();
   end
 
