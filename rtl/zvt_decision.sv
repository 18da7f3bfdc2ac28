// ============================================================================
// zvt_decision.sv -- decision word and fixed-latency release queue
// ============================================================================

`default_nettype none

module zvt_decision (
  input  logic        clk,
  input  logic        reset,
  input  logic        close,
  input  logic        scan_en,

  // end tags accepted at the port, one cycle late
  input  logic        tag_accepted,
  output logic [4:0]  tags_outstanding,

  // frame descriptor once the walk has ended
  input  logic        frame_done,
  input  logic [2:0]  frame_done_sequence,
  input  logic        frame_done_discarded,
  input  logic        frame_done_order_error,
  input  logic [5:0]  frame_done_cluster_drops,
  input  logic        frame_done_truncated,

  // results of the frame, counts held from one token to the next
  input  logic [5:0]  vote_misses,
  input  logic [5:0]  segment_drops,
  input  logic        peak_valid,
  input  logic        no_peak_a,
  input  logic [9:0]  bin_a,
  input  logic        no_peak_c,
  input  logic [9:0]  bin_c,

  // decision port
  output logic        dec_valid,
  output logic [47:0] dec_data
);

  // An end tag transferred at edge n is seen here in the cycle before edge
  // n+1. Its decision must be high at edge n+2304, so dec_valid is set at
  // edge n+2303, from the cycle in which the time counter has advanced 2302
  // past its value at the tag.
  localparam int          ENTRIES = 20;
  localparam logic [11:0] RELEASE = 12'd2302;

  logic [11:0] now;
  logic [4:0]  alloc_pointer;
  logic [4:0]  describe_pointer;
  logic [4:0]  fill_pointer;
  logic [4:0]  release_pointer;
  logic [4:0]  outstanding;
  logic        release_now;

  logic [11:0] due         [ENTRIES];
  logic [11:0] descriptor  [ENTRIES];
  logic [35:0] result      [ENTRIES];
  logic        allocated   [ENTRIES];
  logic        filled      [ENTRIES];

  logic        both_peaks;
  logic [10:0] event_time;
  logic [10:0] event_z;
  logic [35:0] result_word;
  logic [11:0] descriptor_word;

  function automatic logic [4:0] next_entry(input logic [4:0] pointer);
    next_entry = (pointer == 5'(ENTRIES - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  // ==========================================================================
  // Decision fields
  // ==========================================================================

  // time = bin_a + bin_c in half bins, z = bin_a - bin_c, both 0 without two
  // peaks
  assign both_peaks      = ~no_peak_a & ~no_peak_c;
  assign event_time      = both_peaks ? 11'(bin_a) + 11'(bin_c) : 11'd0;
  assign event_z         = both_peaks ? 11'(bin_a) - 11'(bin_c) : 11'd0;
  assign result_word     = {vote_misses, segment_drops, no_peak_c, no_peak_a, event_z, event_time};
  assign descriptor_word = {frame_done_sequence, frame_done_cluster_drops, frame_done_discarded,
                            frame_done_order_error, frame_done_truncated};

  // ==========================================================================
  // Queue
  // ==========================================================================

  assign release_now      = (outstanding != 5'd0) & (due[release_pointer] == now);
  assign tags_outstanding = outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      now              <= 12'd0;
      alloc_pointer    <= 5'd0;
      describe_pointer <= 5'd0;
      fill_pointer     <= 5'd0;
      release_pointer  <= 5'd0;
      outstanding      <= 5'd0;
    end else begin
      now <= now + 12'd1;
      if (tag_accepted) begin
        alloc_pointer <= next_entry(alloc_pointer);
      end
      if (frame_done) begin
        describe_pointer <= next_entry(describe_pointer);
      end
      if (peak_valid) begin
        fill_pointer <= next_entry(fill_pointer);
      end
      if (release_now) begin
        release_pointer <= next_entry(release_pointer);
      end
      outstanding <= outstanding + 5'(tag_accepted) - 5'(release_now);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        allocated[e] <= 1'b0;
        filled[e]    <= 1'b0;
      end else begin
        if (tag_accepted & (alloc_pointer == 5'(e))) begin
          allocated[e] <= 1'b1;
          filled[e]    <= 1'b0;
        end else if (release_now & (release_pointer == 5'(e))) begin
          allocated[e] <= 1'b0;
        end
        if (peak_valid & (fill_pointer == 5'(e))) begin
          filled[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (tag_accepted & (alloc_pointer == 5'(e))) begin
        due[e] <= now + RELEASE;
      end
      if (frame_done & (describe_pointer == 5'(e))) begin
        descriptor[e] <= descriptor_word;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_result

    logic        result_clk;
    logic [35:0] result_entry;

    zvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (peak_valid & (fill_pointer == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_entry <= result_word;
    end

    assign result[e] = result_entry;

  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(tag_accepted & (outstanding == 5'(ENTRIES)) & ~release_now)) else $error("release queue overflow");
      assert (!(release_now & ~filled[release_pointer])) else $error("decision not filled before its release time");
      assert (!(frame_done & ~allocated[describe_pointer])) else $error("frame ended without a queued end tag");
      assert (!(peak_valid & ~allocated[fill_pointer])) else $error("frame results without a queued end tag");
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic release_clk;

  zvt_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_now),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge clk) begin
    if (reset | close) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= release_now;
    end
  end

  // Fields from sequence (47:45) down to time (10:0)
  always_ff @(posedge release_clk) begin
    dec_data <= {descriptor[release_pointer][11:9], result[release_pointer][35:24], descriptor[release_pointer][8:0],
                 result[release_pointer][23:0]};
  end

endmodule

`default_nettype wire
