// ============================================================================
// zvt_tb.sv -- Self-checking top-level testbench of zvt
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module zvt_tb;

  // Case file depths
  localparam int STIM_DEPTH  = 262144;
  localparam int CFG_DEPTH   = 256;
  localparam int SEG_DEPTH   = 65536;
  localparam int DEC_DEPTH   = 16384;
  localparam int FRAME_DEPTH = 16384;

  // Timing figures
  localparam int LATENCY         = 2304;
  localparam int WORD_TIMEOUT    = 8000;
  localparam int DRAIN_TIMEOUT   = 3000;
  localparam int FLUSH_CYCLES    = 128;
  localparam int HANDSHAKE_WAIT  = 300;
  localparam int RING_BITS       = 409;
  localparam int RING_PERIOD_PS  = 10000;
  localparam int RING_OFFSET_PS  = 3300;

  // Ring edge test
  localparam int EDGE_OFFSETS    = 8;
  localparam int EDGE_ROUNDS     = 3;
  localparam int EDGE_CLUSTERS   = 520;
  localparam int EDGE_GROUP      = 40;
  localparam int EDGE_TOP_ROW    = 250;
  localparam int EDGE_FREE_AFTER = 6;

  // Opcodes
  localparam logic [7:0] OP_WORD   = 8'h01;
  localparam logic [7:0] OP_RING   = 8'h02;
  localparam logic [7:0] OP_CRESET = 8'h03;
  localparam logic [7:0] OP_RRESET = 8'h04;
  localparam logic [7:0] OP_WAIT   = 8'h05;
  localparam logic [7:0] OP_SEGRDY = 8'h06;
  localparam logic [7:0] OP_DRAIN  = 8'h07;
  localparam logic [7:0] OP_END    = 8'hFF;

  // Frame states
  localparam logic [2:0] FRAME_OPEN      = 3'd0;
  localparam logic [2:0] FRAME_PENDING   = 3'd1;
  localparam logic [2:0] FRAME_DONE      = 3'd2;
  localparam logic [2:0] FRAME_DISCARDED = 3'd3;
  localparam logic [2:0] FRAME_LOST      = 3'd4;

  // Decision fields
  localparam logic [47:0] SEGMENT_DROPS_MASK = 48'h007E_0000_0000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [63:0] cl_data;
  logic        cl_valid;
  wire         cl_ready;
  wire  [63:0] seg_data;
  wire         seg_valid;
  logic        seg_ready;
  wire  [47:0] dec_data;
  wire         dec_valid;
  logic        ring_en;
  logic        ring_update;
  logic        ring_in;
  wire         ring_out;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  zvt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .cl_data     (cl_data),
    .cl_valid    (cl_valid),
    .cl_ready    (cl_ready),
    .seg_data    (seg_data),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .ring_en     (ring_en),
    .ring_update (ring_update),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        test_name   = "workload";
  real          period_ns   = 0.941;
  int           max_errors  = 1;
  int           seed        = 1;

  logic [127:0] stim        [STIM_DEPTH];
  logic [408:0] ring_config [CFG_DEPTH];
  logic [79:0]  seg_line    [SEG_DEPTH];
  logic [63:0]  dec_line    [DEC_DEPTH];
  logic [63:0]  frm_line    [FRAME_DEPTH];

  int           stim_total  = 0;
  int           seg_total   = 0;
  int           dec_total   = 0;
  int           frm_total   = 0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Per frame ordinal
  logic [2:0]   frame_state     [FRAME_DEPTH];
  int           seg_first       [FRAME_DEPTH];
  int           seg_expected    [FRAME_DEPTH];
  int           seg_arrived     [FRAME_DEPTH];
  logic         seg_closed      [FRAME_DEPTH];
  int           seg_missing     [FRAME_DEPTH];
  int           seg_last_start  [FRAME_DEPTH];
  logic         dec_seen        [FRAME_DEPTH];
  logic [5:0]   dec_drops       [FRAME_DEPTH];
  logic [2:0]   frame_sequence  [FRAME_DEPTH];
  logic         frame_discarded [FRAME_DEPTH];
  logic         frame_order     [FRAME_DEPTH];
  int           frame_accepted  [FRAME_DEPTH];
  int           frame_kept      [FRAME_DEPTH];
  longint       frame_first     [FRAME_DEPTH];
  longint       frame_last      [FRAME_DEPTH];

  // Stream position
  longint       edge_count      = 0;
  int           frames_ended    = 0;
  bit           discarding      = 1'b1;
  int           discard_taken   = 0;
  longint       last_full_edge  = -100;
  bit           flag_discarded  = 1'b0;
  int           next_sequence   = 0;
  int           seg_pointer     = 0;
  int           dec_pointer     = 0;
  int           seg_closed_upto = 0;
  longint       last_tag_edge   = 0;

  // Current row group
  bit           group_valid     = 1'b0;
  bit           group_side      = 1'b0;
  int           group_row       = 0;
  int           group_size      = 0;

  // Release queue
  int           pending_frame   [$];
  longint       pending_edge    [$];

  // Monitors
  bit           armed           = 1'b0;
  bit           ring_armed      = 1'b0;
  logic [7:0]   reset_history   = 8'hFF;
  logic [7:0]   test_history    = 8'h00;
  logic [7:0]   ring_history    = 8'hFF;
  logic [1:0]   ring_en_history = 2'b00;
  bit           seg_waiting     = 1'b0;
  logic [63:0]  seg_held        = 64'd0;
  bit           seg_stall_seen  = 1'b0;

  // Figures
  longint       latency_min     = 0;
  longint       latency_max     = 0;
  int           decisions_seen  = 0;
  int           segments_seen   = 0;
  int           words_taken     = 0;
  longint       first_word_edge = -1;
  longint       last_word_edge  = 0;
  longint       clusters_taken  = 0;
  int           outstanding_max = 0;

  // Driver
  logic [408:0] ring_model;
  bit           driver_on_ring  = 1'b0;
  bit           ignored_expected = 1'b0;
  longint       ring_edges      = 0;
  logic         ring_out_log    [1024];
  int           seg_mode        = 0;
  int           seg_phase_length = 1;
  int           seg_phase_left  = 1;
  bit           seg_phase_high  = 1'b0;
  longint       watchdog_limit  = 0;
  int           errors          = 0;

  // Histogram scratch
  int           vote_count      [2][1024];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL (%s, clk edge %0d): %s", test_name, edge_count, message);
    errors++;
    if (errors >= max_errors) begin
      $finish;
    end
  endtask

  function automatic string decision_text(input logic [47:0] word);
    return $sformatf("time=%0d z=%0d no_peak_a=%0d no_peak_c=%0d truncated=%0d order_error=%0d discarded=%0d cluster_drops=%0d segment_drops=%0d vote_misses=%0d sequence=%0d",
                     word[10:0], $signed(word[21:11]), word[22], word[23], word[24], word[25], word[26],
                     word[32:27], word[38:33], word[44:39], word[47:45]);
  endfunction

  function automatic string segment_text(input logic [63:0] word);
    return $sformatf("intercept=%0d voted=%0d side=%0d row_first=%0d row_last=%0d points=%0d start=%0d cut=%0d frame=%0d",
                     word[13:0], word[14], word[15], word[23:16], word[31:24], word[35:32], word[44:36],
                     word[45], word[47:46]);
  endfunction

  function automatic int saturate63(input int value);
    return (value > 63) ? 63 : value;
  endfunction

  // ==========================================================================
  // Configuration defaults
  // ==========================================================================

  function automatic logic [408:0] default_config();
    logic [408:0] value;
    value = '0;
    for (int k = 0; k < 10; k++) begin
      value[39*k      +: 8]  = 8'(16 * k);
      value[39*k + 8  +: 12] = 12'(256 + 128 * k);
      value[39*k + 20 +: 5]  = 5'd8;
      value[39*k + 25 +: 4]  = 4'd2;
      value[39*k + 29 +: 10] = 10'd64;
    end
    value[398:390] = 9'd511;
    value[408:399] = 10'd1023;
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int period_ps;
    int high_ps;

    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Offset start so that the ring edges drift across the core edges
  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_PS * 1ps);
    forever begin
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Segment receiver
  // ==========================================================================

  always @(negedge clk) begin
    case (seg_mode)
      0: seg_ready = 1'b1;
      1: seg_ready = 1'($urandom_range(1, 0));
      2: begin
        seg_ready = seg_phase_high;
        seg_phase_left--;
        if (seg_phase_left <= 0) begin
          seg_phase_high = !seg_phase_high;
          seg_phase_left = seg_phase_length;
        end
      end
      default: seg_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Frame bookkeeping
  // ==========================================================================

  function automatic bit frame_gone(input int frame);
    return (frame_state[frame] == FRAME_LOST) || (frame_state[frame] == FRAME_DISCARDED);
  endfunction

  // Segment drops are judged once no more segments of the frame can arrive
  task automatic compare_drops(input int frame);
    if (dec_drops[frame] != 6'(seg_missing[frame])) begin
      fail($sformatf("frame %0d: decision reports segment_drops=%0d, but %0d of its %0d expected segments did not arrive",
                     frame, dec_drops[frame], seg_expected[frame] - seg_arrived[frame], seg_expected[frame]));
    end
  endtask

  task automatic close_frame(input int frame, input bit judge);
    int missing;

    if (seg_closed[frame]) begin
      return;
    end
    seg_closed[frame] = 1'b1;
    if (!judge || frame_gone(frame)) begin
      return;
    end

    missing = seg_expected[frame] - seg_arrived[frame];
    if (missing > 0 && !seg_stall_seen) begin
      fail($sformatf("frame %0d: %0d of its %0d expected segments never arrived, although seg_ready was never low",
                     frame, missing, seg_expected[frame]));
    end
    seg_missing[frame] = saturate63(missing);
    if (dec_seen[frame]) begin
      compare_drops(frame);
    end
  endtask

  task automatic close_frames_below(input int limit, input bit judge);
    while (seg_closed_upto < limit) begin
      close_frame(seg_closed_upto, judge);
      seg_closed_upto++;
    end
  endtask

  // A core reset cuts every frame whose decision has not been seen
  task automatic core_reset_takes_effect();
    while (pending_frame.size() > 0) begin
      frame_state[pending_frame[0]] = FRAME_LOST;
      void'(pending_frame.pop_front());
      void'(pending_edge.pop_front());
    end
    close_frames_below(frames_ended, 1'b0);
    while (seg_pointer < seg_total && int'(seg_line[seg_pointer][79:64]) < frames_ended) begin
      seg_pointer++;
    end
    discarding     = 1'b1;
    discard_taken  = 0;
    flag_discarded = 1'b0;
    next_sequence  = 0;
    group_valid    = 1'b0;
    group_size     = 0;
  endtask

  // ==========================================================================
  // Cluster stream
  // ==========================================================================

  task automatic take_cluster(input int frame, input logic [63:0] word);
    bit side;
    int row;
    bit new_group;

    frame_accepted[frame]++;
    clusters_taken++;
    if (frame_accepted[frame] == 1) begin
      frame_first[frame] = edge_count;
    end
    frame_last[frame] = edge_count;

    // Kept or dropped (interface reference, section 3.3)
    side      = word[30];
    row       = int'(word[29:22]);
    new_group = !group_valid || side != group_side || row != group_row;
    if (frame_kept[frame] >= int'(frm_line[frame][15:0])) begin
      return;
    end
    if (!new_group && group_size >= 48) begin
      return;
    end

    // Order error (section 3.2)
    if (new_group) begin
      if (group_valid && ((side == group_side && row > group_row) || (group_side && !side))) begin
        frame_order[frame] = 1'b1;
      end
      group_valid = 1'b1;
      group_side  = side;
      group_row   = row;
      group_size  = 0;
    end
    group_size++;
    frame_kept[frame]++;
  endtask

  task automatic take_end_tag(input int frame);
    if (frame_kept[frame] != int'(frm_line[frame][15:0])) begin
      fail($sformatf("frame %0d: the bench keeps %0d of %0d accepted clusters, the case's frame list says %0d",
                     frame, frame_kept[frame], frame_accepted[frame], frm_line[frame][15:0]));
    end
    frame_state[frame]     = FRAME_PENDING;
    frame_sequence[frame]  = 3'(next_sequence);
    frame_discarded[frame] = flag_discarded;
    next_sequence++;
    flag_discarded = 1'b0;
    pending_frame.push_back(frame);
    pending_edge.push_back(edge_count);
    last_tag_edge = edge_count;

    // Admission limit (section 3.4)
    if (pending_frame.size() > 20) begin
      fail($sformatf("frame %0d: %0d end tags outstanding, at most 20 may be", frame, pending_frame.size()));
    end
    group_valid   = 1'b0;
    group_size    = 0;
  endtask

  task automatic take_word(input logic [63:0] word);
    int frame;

    frame = frames_ended;
    if (frame >= FRAME_DEPTH || frame >= frm_total) begin
      fail($sformatf("frame %0d has no line in the case's frame list", frame));
      return;
    end
    words_taken++;

    // Discard state (section 2.3)
    if (discarding) begin
      discard_taken++;
      if (word[63]) begin
        frame_state[frame] = FRAME_DISCARDED;
        frames_ended++;
        discarding     = 1'b0;
        flag_discarded = 1'b1;
      end
      return;
    end

    if (first_word_edge < 0) begin
      first_word_edge = edge_count;
    end
    last_word_edge = edge_count;

    if (word[63]) begin
      take_end_tag(frame);
      frames_ended++;
    end else begin
      take_cluster(frame, word);
    end
  endtask

  // Section 3.4 lists every reason for cl_ready to fall. Discarded words and
  // light frames (windows of at most 8 entries) meet none of them once the
  // first words of the frame have passed the skid buffer, except the
  // admission limit; four words and four edges of margin cover the skid
  // buffer and the registered cl_ready.
  task automatic check_stall();
    int frame;

    frame = frames_ended;
    if (discarding) begin
      if (discard_taken > 4) begin
        fail($sformatf("cl_ready fell in discard state after %0d discarded words", discard_taken));
      end
    end else if (frame < frm_total && frm_line[frame][16] && frame_accepted[frame] > 4
                 && edge_count - last_full_edge > 4) begin
      fail($sformatf("frame %0d: cl_ready fell after %0d clusters of a light frame, with %0d end tags outstanding",
                     frame, frame_accepted[frame], pending_frame.size()));
    end
  endtask

  // ==========================================================================
  // Decisions
  // ==========================================================================

  // Peaks, votes and misses that the case's segments of a frame imply
  task automatic derive_decision(input int frame, input logic [47:0] word);
    int          best_bin   [2];
    int          best_count [2];
    int          misses;
    bit          cut_seen;
    logic [63:0] segment;
    int          side;
    int          bin;
    logic [10:0] expected_time;
    logic [10:0] expected_z;

    best_bin   = '{0, 0};
    best_count = '{0, 0};
    misses     = 0;
    cut_seen   = 1'b0;
    for (int i = seg_first[frame]; i < seg_first[frame] + seg_expected[frame]; i++) begin
      segment = seg_line[i][63:0];
      cut_seen |= segment[45];
      if (!segment[14]) begin
        misses++;
        continue;
      end
      side = int'(segment[15]);
      bin  = int'(segment[13:4]);
      vote_count[side][bin]++;
      if (vote_count[side][bin] > best_count[side]
          || (vote_count[side][bin] == best_count[side] && bin < best_bin[side])) begin
        best_bin[side]   = bin;
        best_count[side] = vote_count[side][bin];
      end
    end
    for (int i = seg_first[frame]; i < seg_first[frame] + seg_expected[frame]; i++) begin
      vote_count[int'(seg_line[i][15])][int'(seg_line[i][13:4])] = 0;
    end

    if (best_count[0] > 0 && best_count[1] > 0) begin
      expected_time = 11'(best_bin[0] + best_bin[1]);
      expected_z    = 11'(best_bin[0] - best_bin[1]);
    end else begin
      expected_time = 11'd0;
      expected_z    = 11'd0;
    end

    if (word[10:0] != expected_time || word[21:11] != expected_z
        || word[22] != (best_count[0] == 0) || word[23] != (best_count[1] == 0)) begin
      fail($sformatf("frame %0d: decision peaks time=%0d z=%0d no_peak_a=%0d no_peak_c=%0d, the case's segments give bins %0d/%0d (counts %0d/%0d)",
                     frame, word[10:0], $signed(word[21:11]), word[22], word[23],
                     best_bin[0], best_bin[1], best_count[0], best_count[1]));
    end
    if (word[44:39] != 6'(saturate63(misses))) begin
      fail($sformatf("frame %0d: decision vote_misses=%0d, the case's segments hold %0d without a vote",
                     frame, word[44:39], misses));
    end
    if (cut_seen && !word[24]) begin
      fail($sformatf("frame %0d: a segment is cut by the hop limit but the decision is not truncated", frame));
    end
  endtask

  task automatic check_decision_word(input int frame, input logic [47:0] word);
    logic [47:0] expected;
    int          line_frame;

    // Expected line, skipping frames cut by a core reset
    while (dec_pointer < dec_total && frame_state[int'(dec_line[dec_pointer][63:48])] == FRAME_LOST) begin
      dec_pointer++;
    end
    if (dec_pointer >= dec_total) begin
      fail($sformatf("frame %0d: decision %h (%s) seen, the case expects no more decisions",
                     frame, word, decision_text(word)));
      return;
    end
    line_frame = int'(dec_line[dec_pointer][63:48]);
    if (line_frame != frame) begin
      fail($sformatf("frame %0d: decision seen, the case's next decision is for frame %0d (bench state %0d)",
                     frame, line_frame, frame_state[line_frame]));
      return;
    end
    expected = dec_line[dec_pointer][47:0];
    dec_pointer++;
    if ((word & ~SEGMENT_DROPS_MASK) != (expected & ~SEGMENT_DROPS_MASK)) begin
      fail($sformatf("frame %0d: decision mismatch\n  expected %h %s\n  seen     %h %s",
                     frame, expected, decision_text(expected), word, decision_text(word)));
    end

    // Fields that follow from the stream itself
    if (word[47:45] != frame_sequence[frame]) begin
      fail($sformatf("frame %0d: decision sequence %0d, the bench counts %0d since the last core reset",
                     frame, word[47:45], frame_sequence[frame]));
    end
    if (word[26] != frame_discarded[frame]) begin
      fail($sformatf("frame %0d: decision discarded=%0d, the bench expects %0d",
                     frame, word[26], frame_discarded[frame]));
    end
    if (word[25] != frame_order[frame]) begin
      fail($sformatf("frame %0d: decision order_error=%0d, the bench finds %0d in the stream",
                     frame, word[25], frame_order[frame]));
    end
    if (word[32:27] != 6'(saturate63(frame_accepted[frame] - frame_kept[frame]))) begin
      fail($sformatf("frame %0d: decision cluster_drops=%0d, the bench counts %0d accepted and %0d kept",
                     frame, word[32:27], frame_accepted[frame], frame_kept[frame]));
    end
    derive_decision(frame, word);

    dec_seen[frame]  = 1'b1;
    dec_drops[frame] = word[38:33];
    if (seg_closed[frame]) begin
      compare_drops(frame);
    end
  endtask

  task automatic monitor_decision();
    longint due;
    longint latency;
    int     frame;
    bit     optional;

    due      = (pending_edge.size() > 0) ? pending_edge[0] + LATENCY : -1;
    optional = !reset_history[2];

    if (dec_valid) begin
      if (pending_frame.size() == 0) begin
        fail($sformatf("dec_valid high with no end tag outstanding: %h (%s)", dec_data, decision_text(dec_data)));
        return;
      end
      frame   = pending_frame[0];
      latency = edge_count - pending_edge[0];
      if (latency != LATENCY) begin
        fail($sformatf("frame %0d: decision latency %0d clk edges, expected %0d", frame, latency, LATENCY));
      end
      if (decisions_seen == 0 || latency < latency_min) begin
        latency_min = latency;
      end
      if (decisions_seen == 0 || latency > latency_max) begin
        latency_max = latency;
      end
      decisions_seen++;
      void'(pending_frame.pop_front());
      void'(pending_edge.pop_front());
      frame_state[frame] = FRAME_DONE;
      check_decision_word(frame, dec_data);
    end else if (due == edge_count && !optional) begin
      frame = pending_frame[0];
      fail($sformatf("frame %0d: no decision %0d clk edges after its end tag", frame, LATENCY));
      void'(pending_frame.pop_front());
      void'(pending_edge.pop_front());
      frame_state[frame] = FRAME_DONE;
    end
  endtask

  // ==========================================================================
  // Segments
  // ==========================================================================

  task automatic check_segment_fields(input int frame, input logic [63:0] word);
    if (word[63:48] != 16'd0 || word[35:32] < 4'd3 || word[35:32] > 4'd8
        || word[31:24] != 8'(word[23:16] + 8'(word[35:32]) - 8'd1)
        || (!word[14] && word[13:0] != 14'd0)) begin
      fail($sformatf("frame %0d: malformed segment %h (%s)", frame, word, segment_text(word)));
    end
    if (word[47:46] != frame_sequence[frame][1:0]) begin
      fail($sformatf("frame %0d: segment frame field %0d, the decision sequence is %0d",
                     frame, word[47:46], frame_sequence[frame]));
    end
    if (seg_arrived[frame] > 1 && int'(word[44:36]) >= seg_last_start[frame]) begin
      fail($sformatf("frame %0d: segment start %0d does not descend from the previous start %0d",
                     frame, word[44:36], seg_last_start[frame]));
    end
    if (int'(word[44:36]) >= frame_kept[frame]) begin
      fail($sformatf("frame %0d: segment start %0d beyond the %0d kept clusters",
                     frame, word[44:36], frame_kept[frame]));
    end
    seg_last_start[frame] = int'(word[44:36]);
  endtask

  // With seg_ready stalls the arrivals are the case's segments in order, some missing
  task automatic monitor_segment(input logic [63:0] word);
    int position;
    int frame;

    position = seg_pointer;
    forever begin
      if (position >= seg_total) begin
        fail($sformatf("segment %h (%s) seen, the case expects no more segments", word, segment_text(word)));
        return;
      end
      frame = int'(seg_line[position][79:64]);
      if (frame >= frames_ended) begin
        fail($sformatf("segment %h (%s) seen, not among the case's segments of the frames ended so far (next expected %h of frame %0d)",
                       word, segment_text(word), seg_line[seg_pointer][63:0], int'(seg_line[seg_pointer][79:64])));
        return;
      end
      if (frame_state[frame] == FRAME_LOST) begin
        position++;
        continue;
      end
      if (frame_state[frame] == FRAME_DISCARDED) begin
        fail($sformatf("the case lists segment %h for frame %0d, which the bench counts as discarded",
                       seg_line[position][63:0], frame));
        return;
      end
      if (seg_line[position][63:0] == word) begin
        break;
      end
      if (!seg_stall_seen) begin
        fail($sformatf("segment mismatch\n  expected %h %s (frame %0d)\n  seen     %h %s",
                       seg_line[position][63:0], segment_text(seg_line[position][63:0]), frame,
                       word, segment_text(word)));
        return;
      end
      position++;
    end

    close_frames_below(frame, 1'b1);
    seg_pointer = position + 1;
    seg_arrived[frame]++;
    segments_seen++;
    check_segment_fields(frame, word);
  endtask

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  // Each sample is the value held before the edge: the bench drives at
  // falling edges and every port of the block comes from a register.
  always @(posedge clk) begin
    edge_count++;
    reset_history = {reset_history[6:0], rst_n};
    test_history  = {test_history[6:0], test_mode};

    // Ports close two edges after rst_n is sampled low (section 2.2)
    if (!reset_history[3] && reset_history[4]) begin
      armed = 1'b1;
      core_reset_takes_effect();
    end

    if (armed) begin
      if ($isunknown(cl_ready) || $isunknown(seg_valid) || $isunknown(dec_valid)) begin
        fail($sformatf("unknown port value: cl_ready=%b seg_valid=%b dec_valid=%b", cl_ready, seg_valid, dec_valid));
      end
      if (seg_valid && $isunknown(seg_data)) begin
        fail($sformatf("seg_data unknown while seg_valid: %h", seg_data));
      end
      if (dec_valid && $isunknown(dec_data)) begin
        fail($sformatf("dec_data unknown while dec_valid: %h", dec_data));
      end

      // Reset windows, through the synchronizer
      if ((!reset_history[3] || !reset_history[4]) && cl_ready && test_history == 8'd0) begin
        fail("cl_ready high while the core is in reset");
      end
      if (!reset_history[3] && seg_valid) begin
        fail("seg_valid high while the core is in reset");
      end
      if (!reset_history[3] && dec_valid) begin
        fail("dec_valid high while the core is in reset");
      end

      // Segment hold rule
      if (seg_waiting && reset_history[3]) begin
        if (!seg_valid) begin
          fail($sformatf("seg_valid fell before its segment %h was taken", seg_held));
        end else if (seg_data != seg_held) begin
          fail($sformatf("seg_data changed from %h to %h before the transfer", seg_held, seg_data));
        end
      end
      seg_waiting = seg_valid && !seg_ready;
      seg_held    = seg_data;
      if (!seg_ready) begin
        seg_stall_seen = 1'b1;
      end

      // Transfers
      if (cl_valid && !cl_ready && reset_history[4:0] == 5'h1F) begin
        check_stall();
      end
      if (cl_valid && cl_ready) begin
        take_word(cl_data);
      end
      if (pending_frame.size() >= 18) begin
        last_full_edge = edge_count;
      end
      if (pending_frame.size() > outstanding_max) begin
        outstanding_max = pending_frame.size();
      end
      monitor_decision();
      if (seg_valid && seg_ready) begin
        monitor_segment(seg_data);
      end

      if (edge_count > watchdog_limit) begin
        fail($sformatf("watchdog: run exceeds %0d clk cycles", watchdog_limit));
        $finish;
      end
    end
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  // Only the end-of-run test and the ring edge test ignore an update, so
  // elsewhere ring_out reads 0 whenever ring_en has been low for two edges
  // (section 4.3). The check starts one edge after the ring's reset stage,
  // the latest ring_out can clear.
  always @(posedge ring_clk) begin
    ring_edges++;
    ring_out_log[ring_edges % 1024] = ring_out;
    ring_history    = {ring_history[6:0], ring_rst_n};
    ring_en_history = {ring_en_history[0], ring_en};
    if (!ring_history[4] && ring_history[5]) begin
      ring_armed = 1'b1;
    end
    if (ring_armed) begin
      if ($isunknown(ring_out)) begin
        fail("ring_out unknown");
      end else if (!ring_history[3] && !ring_history[4] && ring_out) begin
        fail("ring_out high while the ring is in reset");
      end else if (ring_en_history == 2'b00 && ring_out && !ignored_expected) begin
        fail("ring_out high with ring_en low: update_ignored is set");
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  // Inputs change at falling edges only, away from every rising edge. A
  // process resumed by a rising edge in Verilator can run after the
  // registers have updated, so nothing is driven or sampled there.
  task automatic sync_clk();
    if (driver_on_ring) begin
      @(negedge clk);
      driver_on_ring = 1'b0;
    end
  endtask

  task automatic sync_ring();
    if (!driver_on_ring) begin
      @(negedge ring_clk);
      driver_on_ring = 1'b1;
    end
  endtask

  task automatic go_idle();
    if (!driver_on_ring) begin
      cl_valid = 1'b0;
    end
  endtask

  // The idle word carries the inverted end bit, so a block that ignores
  // cl_valid sees false end tags
  task automatic do_word(input logic [63:0] word, input int idle);
    int waited;
    bit taken;

    sync_clk();
    if (idle > 0) begin
      cl_valid = 1'b0;
      cl_data  = word ^ 64'h8000_0000_0000_0000;
      repeat (idle) @(negedge clk);
    end
    cl_valid = 1'b1;
    cl_data  = word;
    waited   = 0;
    forever begin
      taken = cl_ready;
      @(negedge clk);
      if (taken) begin
        break;
      end
      waited++;
      if (waited > WORD_TIMEOUT) begin
        fail($sformatf("watchdog: word %h not taken in %0d cycles", word, WORD_TIMEOUT));
        $finish;
      end
    end
  endtask

  task automatic do_wait(input longint cycles);
    sync_clk();
    go_idle();
    repeat (cycles) @(negedge clk);
  endtask

  // Bit 408 first; ring_out must give back the previous contents
  task automatic do_ring(input int number);
    logic [408:0] value;
    logic [408:0] previous;
    longint       first;
    bit           early;
    bit           late;

    if (number >= CFG_DEPTH || ring_config[number] === {RING_BITS{1'b1}}) begin
      fail($sformatf("configuration %0d missing from the case", number));
      return;
    end
    value    = ring_config[number];
    previous = ring_model;
    go_idle();
    sync_ring();

    first = ring_edges + 1;
    for (int i = 0; i < RING_BITS; i++) begin
      ring_en = 1'b1;
      ring_in = value[RING_BITS - 1 - i];
      @(negedge ring_clk);
    end
    ring_en     = 1'b0;
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_model  = value;

    // ring_out may show ring[408] at the shifting edge or one edge later
    early = 1'b1;
    late  = 1'b1;
    for (int i = 0; i < RING_BITS; i++) begin
      early &= (ring_out_log[(first + i) % 1024] == previous[RING_BITS - 1 - i]);
      late  &= (ring_out_log[(first + i + 1) % 1024] == previous[RING_BITS - 1 - i]);
    end
    if (!early && !late) begin
      fail($sformatf("configuration %0d: ring_out did not return the previous ring contents while shifting", number));
    end

    do_wait(HANDSHAKE_WAIT);
  endtask

  task automatic do_core_reset(input int cycles);
    sync_clk();
    go_idle();
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Shifts and updates offered once the ring is closed must be ignored.
  // Three edges pass the synchronizer after the release, so the next ring
  // access lands on the first edge at which the ring is out of reset.
  task automatic do_ring_reset(input int cycles);
    go_idle();
    sync_ring();
    ring_rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      ring_en     = (i >= 2);
      ring_in     = (i >= 2) ? 1'($urandom_range(1, 0)) : 1'b0;
      ring_update = (i >= 2) && (i % 2 == 1);
      @(negedge ring_clk);
    end
    ring_en     = 1'b0;
    ring_in     = 1'b0;
    ring_update = 1'b0;
    ring_rst_n  = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_model = default_config();
  endtask

  // A second ring_update while the first is in flight is ignored and sets
  // the sticky update_ignored, which only a ring reset clears. Run after the
  // last frame, because the first update copies the shadow into the core.
  task automatic set_update_ignored();
    go_idle();
    sync_ring();
    ignored_expected = 1'b1;
    ring_update      = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (3) @(negedge ring_clk);
    if (ring_out !== 1'b1) begin
      fail("ring_update during a handshake did not set update_ignored (ring_out low with ring_en low)");
    end

    // Handshake over before any ring reset (section 2.4)
    repeat (12) @(negedge ring_clk);
    if (ring_out !== 1'b1) begin
      fail("update_ignored cleared without a ring reset");
    end
  endtask

  // In test_mode the reset inputs bypass the synchronizers (section 2.2), so
  // a reset acts at the first edge that samples it, two edges earlier than
  // through the synchronizer
  task automatic do_test_mode_resets();
    set_update_ignored();
    do_ring_reset(4);
    if (ring_out !== 1'b0) begin
      fail("ring reset did not clear update_ignored");
    end

    set_update_ignored();
    test_mode  = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    if (ring_out !== 1'b0) begin
      fail("test_mode: ring_out not cleared at the first ring edge of ring_rst_n low");
    end
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ignored_expected = 1'b0;
    test_mode        = 1'b0;
    ring_model       = default_config();

    // Core: idle with nothing outstanding, so cl_ready is high
    sync_clk();
    go_idle();
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    if (cl_ready !== 1'b1) begin
      fail("cl_ready low with the core idle and no end tag outstanding");
    end
    rst_n = 1'b0;
    @(negedge clk);
    if (cl_ready !== 1'b0) begin
      fail("test_mode: cl_ready not cleared at the first clk edge of rst_n low");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (cl_ready !== 1'b1) begin
      fail("test_mode: cl_ready not high within 4 clk edges of rst_n rising");
    end
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    if (cl_ready !== 1'b1) begin
      fail("cl_ready low after leaving test_mode");
    end
  endtask

  // A request that meets a core reset waits and is served once the core
  // leaves reset (section 4.3); the next update is then taken as usual.
  // Either update being ignored shows as ring_out high in the ring monitor.
  task automatic do_update_in_core_reset();
    sync_clk();
    go_idle();
    rst_n = 1'b0;
    sync_ring();
    repeat (2) @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (8) @(negedge ring_clk);
    sync_clk();
    rst_n = 1'b1;
    repeat (HANDSHAKE_WAIT) @(negedge clk);

    sync_ring();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    sync_clk();
    repeat (HANDSHAKE_WAIT) @(negedge clk);
  endtask

  task automatic do_drain();
    sync_clk();
    go_idle();
    do begin
      @(negedge clk);
    end while (pending_frame.size() > 0 && edge_count < last_tag_edge + DRAIN_TIMEOUT);
  endtask

  task automatic set_seg_mode(input int mode, input int length);
    seg_phase_length = (length > 0) ? length : 1;
    seg_phase_left   = seg_phase_length;
    seg_phase_high   = 1'b0;
    seg_mode         = mode;
  endtask

  // ==========================================================================
  // Ring edge test
  // ==========================================================================

  // Timing of one handshake in ring edges, from an update accepted at edge U
  // (interface reference, section 4.3). The core raises the acknowledge within
  // three clk cycles, well inside one ring cycle, so the ring's synchronizer
  // holds it from U+2, the request falls at U+3, the acknowledge falls within
  // three clk cycles after that, and the synchronized acknowledge is low again
  // from U+5. An update is therefore ignored at U+1 to U+5 and accepted from
  // U+6 on, which is EDGE_FREE_AFTER.

  // Rows two apart leave every searched window empty (section 5.1), so no
  // link, segment or vote is made and the decision follows from the cluster
  // limit and the hop limit alone
  function automatic logic [63:0] edge_cluster(input int index);
    logic [63:0] word;
    word        = '0;
    word[13:0]  = 14'(97 * (index % EDGE_GROUP));
    word[21:14] = 8'(3 * (index % EDGE_GROUP));
    word[29:22] = 8'(EDGE_TOP_ROW - 2 * (index / EDGE_GROUP));
    word[46:31] = 16'(index);
    return word;
  endfunction

  // Frame 0 is the end tag dropped after power-up, so frame f has sequence
  // f - 1 and frame 1 carries the discarded flag
  task automatic expect_edge_frame(input logic [408:0] working);
    int          frame;
    int          cluster_limit;
    int          hop_limit;
    int          kept;
    logic [47:0] word;

    frame         = frm_total;
    cluster_limit = int'(working[398:390]) + 1;
    hop_limit     = int'(working[408:399]) + 1;
    kept          = (EDGE_CLUSTERS < cluster_limit) ? EDGE_CLUSTERS : cluster_limit;

    // Walks of one cluster, two hops each (section 6.2)
    word        = '0;
    word[22]    = 1'b1;
    word[23]    = 1'b1;
    word[24]    = (2 * kept > hop_limit);
    word[26]    = (frame == 1);
    word[32:27] = 6'(saturate63(EDGE_CLUSTERS - kept));
    word[47:45] = 3'(frame - 1);

    frm_line[frame]     = 64'(kept) | (64'd1 << 16);
    dec_line[dec_total] = {16'(frame), word};
    frm_total++;
    dec_total++;
  endtask

  task automatic send_edge_frame(input logic [408:0] working);
    expect_edge_frame(working);
    for (int i = 0; i < EDGE_CLUSTERS; i++) begin
      do_word(edge_cluster(i), 0);
    end
    do_word(64'h8000_0000_0000_0000, 0);
  endtask

  // The first update shifts the ring at the same edge, so the second update
  // would copy other contents. With the ring at its defaults the three copies
  // hold cluster limits 512, 511 and 509 (hop limit 1,024 in all three).
  task automatic ring_edge_trial(input int offset);
    logic [408:0] working;
    bit           served;

    // First update at edge U
    go_idle();
    sync_ring();
    ring_update = 1'b1;
    ring_en     = 1'b1;
    ring_in     = 1'b0;
    @(negedge ring_clk);
    working     = ring_model;
    ring_model  = {ring_model[407:0], 1'b0};
    ring_update = 1'b0;
    ring_en     = 1'b0;
    repeat (offset - 1) @(negedge ring_clk);

    // Second update at edge U + offset
    served           = (offset >= EDGE_FREE_AFTER);
    ignored_expected = !served;
    ring_update      = 1'b1;
    ring_en          = 1'b1;
    @(negedge ring_clk);
    if (served) begin
      working = ring_model;
    end
    ring_model  = {ring_model[407:0], 1'b0};
    ring_update = 1'b0;
    ring_en     = 1'b0;
    repeat (2) @(negedge ring_clk);
    if (ring_out !== !served) begin
      fail($sformatf("ring_update %0d ring edges after an accepted one: update_ignored on ring_out is %b, expected %b (the update must be %s)",
                     offset, ring_out, !served, served ? "served" : "ignored"));
    end

    // Every copy is made by now, three clk cycles after its ring edge
    sync_clk();
    send_edge_frame(working);

    // Third update, after the handshake has surely ended
    go_idle();
    sync_ring();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    working     = ring_model;
    sync_clk();
    send_edge_frame(working);

    go_idle();
    sync_ring();
    if (ring_out !== !served) begin
      fail($sformatf("offset %0d: after the third update, update_ignored on ring_out is %b, expected %b",
                     offset, ring_out, !served));
    end
    do_ring_reset(4);
    ignored_expected = 1'b0;
  endtask

  task automatic do_ring_edge();
    do_word(64'h8000_0000_0000_0000, 0);
    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      for (int offset = 1; offset <= EDGE_OFFSETS; offset++) begin
        ring_edge_trial(offset);
      end
    end
  endtask

  // Expected lines are written as the frames are sent
  task automatic prepare_ring_edge();
    for (int i = 0; i < DEC_DEPTH; i++) dec_line[i] = '1;
    for (int i = 0; i < FRAME_DEPTH; i++) frm_line[i] = '1;
    clear_frame_state();
    frm_line[0]    = '0;
    frm_total      = 1;
    watchdog_limit = EDGE_ROUNDS * EDGE_OFFSETS * 6000 + LATENCY + FLUSH_CYCLES + 20000;
    $display("tb: %s: %0d rounds of ring_update offsets 1 to %0d, %0d frames, watchdog %0d cycles",
             test_name, EDGE_ROUNDS, EDGE_OFFSETS, 2 * EDGE_ROUNDS * EDGE_OFFSETS, watchdog_limit);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    int     frame;
    longint light_cycles;
    longint light_clusters;

    sync_clk();
    go_idle();
    do begin
      @(negedge clk);
    end while (pending_frame.size() > 0);
    do_test_mode_resets();
    do_update_in_core_reset();
    sync_clk();
    set_seg_mode(0, 1);
    repeat (FLUSH_CYCLES) @(negedge clk);

    // Segments still owed
    close_frames_below(frames_ended, 1'b1);
    for (int i = seg_pointer; i < seg_total; i++) begin
      frame = int'(seg_line[i][79:64]);
      if (frame >= frames_ended) begin
        fail($sformatf("the case lists segment %h for frame %0d, which never ended", seg_line[i][63:0], frame));
        break;
      end
    end

    // Decisions still owed
    while (dec_pointer < dec_total) begin
      frame = int'(dec_line[dec_pointer][63:48]);
      if (frame >= frames_ended || frame_state[frame] != FRAME_LOST) begin
        fail($sformatf("the case's decision %h for frame %0d never arrived", dec_line[dec_pointer][47:0], frame));
        break;
      end
      dec_pointer++;
    end

    // Figures
    if (decisions_seen > 0) begin
      if (latency_min == latency_max) begin
        $display("FIGURE decision_latency %0d", latency_max);
      end else begin
        $display("FIGURE decision_latency %0d", latency_min);
        $display("FIGURE decision_latency %0d", latency_max);
      end
    end
    if (test_name == "workload") begin
      light_cycles   = 0;
      light_clusters = 0;
      for (int f = 0; f < frames_ended; f++) begin
        if (frame_state[f] == FRAME_DONE && frm_line[f][16] && frame_accepted[f] > 0) begin
          light_cycles   += frame_last[f] - frame_first[f] + 1;
          light_clusters += frame_accepted[f];
        end
      end
      if (light_clusters == 0 || clusters_taken == 0) begin
        fail("the workload holds no light frame");
      end else begin
        $display("FIGURE cycles_per_kcluster %0d", (1000 * light_cycles) / light_clusters);
        $display("FIGURE sustained_cycles_per_kcluster %0d",
                 (1000 * (last_word_edge - first_word_edge + 1)) / clusters_taken);
      end
    end

    $display("tb: %s: %0d words, %0d frames, %0d decisions and %0d segments checked, latency %0d to %0d, at most %0d end tags outstanding",
             test_name, words_taken, frames_ended, decisions_seen, segments_seen, latency_min, latency_max, outstanding_max);
    if (errors > 0) begin
      $display("BENCH FAIL (%s): %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic clear_frame_state();
    for (int f = 0; f < FRAME_DEPTH; f++) begin
      frame_state[f]     = FRAME_OPEN;
      seg_first[f]       = 0;
      seg_expected[f]    = 0;
      seg_arrived[f]     = 0;
      seg_closed[f]      = 1'b0;
      seg_missing[f]     = 0;
      seg_last_start[f]  = 0;
      dec_seen[f]        = 1'b0;
      dec_drops[f]       = '0;
      frame_sequence[f]  = '0;
      frame_discarded[f] = 1'b0;
      frame_order[f]     = 1'b0;
      frame_accepted[f]  = 0;
      frame_kept[f]      = 0;
      frame_first[f]     = 0;
      frame_last[f]      = 0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 1024; b++) vote_count[s][b] = 0;
    end
  endtask

  task automatic load_case();
    string  base;
    int     frame;
    int     previous;
    longint nominal;
    logic [7:0]  opcode;
    logic [55:0] argument;

    base = {"tests/cases/", test_name};
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < CFG_DEPTH; i++) ring_config[i] = '1;
    for (int i = 0; i < SEG_DEPTH; i++) seg_line[i] = '1;
    for (int i = 0; i < DEC_DEPTH; i++) dec_line[i] = '1;
    for (int i = 0; i < FRAME_DEPTH; i++) frm_line[i] = '1;
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".cfg"}, ring_config);
    $readmemh({base, ".seg"}, seg_line);
    $readmemh({base, ".dec"}, dec_line);
    $readmemh({base, ".frm"}, frm_line);

    // Lengths
    while (stim_total < STIM_DEPTH && stim[stim_total][127:120] != OP_END) begin
      if (stim[stim_total][127:120] == 8'h00) begin
        $display("BENCH FAIL (%s): %s.stim is missing or has no END command", test_name, base);
        $finish;
      end
      stim_total++;
    end
    while (seg_total < SEG_DEPTH && seg_line[seg_total] != '1) seg_total++;
    while (dec_total < DEC_DEPTH && dec_line[dec_total] != '1) dec_total++;
    while (frm_total < FRAME_DEPTH && frm_line[frm_total] != '1) frm_total++;

    clear_frame_state();

    // Segment lines by frame
    previous = -1;
    for (int i = 0; i < seg_total; i++) begin
      frame = int'(seg_line[i][79:64]);
      if (frame < previous || frame >= FRAME_DEPTH) begin
        $display("BENCH FAIL (%s): %s.seg line %0d: frame %0d out of order", test_name, base, i, frame);
        $finish;
      end
      if (frame != previous) begin
        seg_first[frame] = i;
      end
      seg_expected[frame]++;
      previous = frame;
    end
    previous = -1;
    for (int i = 0; i < dec_total; i++) begin
      frame = int'(dec_line[i][63:48]);
      if (frame <= previous || frame >= FRAME_DEPTH) begin
        $display("BENCH FAIL (%s): %s.dec line %0d: frame %0d out of order", test_name, base, i, frame);
        $finish;
      end
      previous = frame;
    end

    // Watchdog budget from the commands
    nominal = 0;
    for (int i = 0; i < stim_total; i++) begin
      opcode   = stim[i][127:120];
      argument = stim[i][119:64];
      case (opcode)
        OP_WORD:   nominal += 64'(argument[15:0]) + 6 + (stim[i][63] ? 1500 : 0);
        OP_RING:   nominal += longint'(real'((RING_BITS + 8) * RING_PERIOD_PS) / (period_ns * 1000.0)) + HANDSHAKE_WAIT + 50;
        OP_CRESET: nominal += 64'(argument[15:0]) + 10;
        OP_RRESET: nominal += longint'(real'((argument[15:0] + 8) * RING_PERIOD_PS) / (period_ns * 1000.0));
        OP_WAIT:   nominal += 64'(argument[31:0]);
        OP_SEGRDY: nominal += 0;
        OP_DRAIN:  nominal += DRAIN_TIMEOUT;
        default: begin
          $display("BENCH FAIL (%s): %s.stim line %0d: unknown opcode %h", test_name, base, i, opcode);
          $finish;
        end
      endcase
    end
    watchdog_limit = nominal + nominal / 2 + LATENCY + FLUSH_CYCLES + 20000;

    $display("tb: %s: %0d commands, %0d frames, %0d segments, %0d decisions, clk %0.3f ns, watchdog %0d cycles",
             test_name, stim_total, frm_total, seg_total, dec_total, period_ns, watchdog_limit);
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================

  initial begin
    logic [7:0]  opcode;
    logic [55:0] argument;
    logic [63:0] data;

    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    cl_valid    = 1'b0;
    cl_data     = 64'd0;
    seg_ready   = 1'b1;
    ring_en     = 1'b0;
    ring_update = 1'b0;
    ring_in     = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 8'd0;
    ring_model  = default_config();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "ring_edge") begin
      prepare_ring_edge();
    end else begin
      load_case();
    end

    // Power-up: both resets, ring released first
    for (int i = 0; i < 1024; i++) ring_out_log[i] = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    if (test_name == "ring_edge") begin
      do_ring_edge();
    end
    for (int i = 0; i < stim_total; i++) begin
      opcode   = stim[i][127:120];
      argument = stim[i][119:64];
      data     = stim[i][63:0];
      case (opcode)
        OP_WORD:   do_word(data, int'(argument[15:0]));
        OP_RING:   do_ring(int'(argument[7:0]));
        OP_CRESET: do_core_reset(int'(argument[15:0]));
        OP_RRESET: do_ring_reset(int'(argument[15:0]));
        OP_WAIT:   do_wait(longint'(argument[31:0]));
        OP_SEGRDY: set_seg_mode(int'(argument[7:0]), int'(argument[31:16]));
        OP_DRAIN:  do_drain();
        default: ;
      endcase
    end
    finish_run();
  end

endmodule

`default_nettype wire
