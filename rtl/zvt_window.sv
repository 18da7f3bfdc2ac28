// ============================================================================
// zvt_window.sv -- collecting and searched candidate windows
// ============================================================================

`default_nettype none

module zvt_window #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // probe load
  input  logic               probe_load,
  input  logic               accept_end,
  input  logic               accept_new_group,
  input  logic               accept_adjacent,
  input  logic [8:0]         accept_index,
  input  logic [13:0]        accept_time,
  input  logic [7:0]         accept_pad,

  // lane outputs for the current set
  input  logic [2:0]         probe_set_next,
  output logic [LANES*14-1:0] lane_time,
  output logic [LANES*8-1:0] lane_pad,
  output logic [LANES-1:0]   lane_valid,

  // searched window group
  output logic [2:0]         window_last_set,
  output logic [8:0]         window_first,
  output logic [2:0]         window_nblock
);

  localparam int ENTRIES = 48;
  localparam int SETS    = (ENTRIES + LANES - 1) / LANES;

  // ==========================================================================
  // Group bookkeeping
  // ==========================================================================

  // Entry e sits in set e / LANES, lane e % LANES
  logic       cluster_load;
  logic       end_load;
  logic       swap;
  logic [2:0] collect_last_set;
  logic [3:0] collect_last_lane;
  logic [2:0] collect_next_set;
  logic [3:0] collect_next_lane;
  logic [8:0] collect_first;
  logic [3:0] window_last_lane;
  logic       window_filled;

  assign cluster_load = probe_load & ~accept_end;
  assign end_load     = probe_load & accept_end;
  assign swap         = cluster_load & accept_new_group;

  assign collect_next_set  = (collect_last_lane == 4'(LANES - 1)) ? collect_last_set + 3'd1 : collect_last_set;
  assign collect_next_lane = (collect_last_lane == 4'(LANES - 1)) ? 4'd0 : collect_last_lane + 4'd1;

  // An end tag clears the group indices so a frame never sees its predecessor
  always_ff @(posedge clk) begin
    if (reset | end_load) begin
      collect_last_set  <= 3'd0;
      collect_last_lane <= 4'd0;
      collect_first     <= 9'd0;
      window_last_set   <= 3'd0;
      window_last_lane  <= 4'd0;
      window_filled     <= 1'b0;
      window_first      <= 9'd0;
      window_nblock     <= 3'd0;
    end else if (swap) begin
      collect_last_set  <= 3'd0;
      collect_last_lane <= 4'd0;
      collect_first     <= accept_index;
      window_last_set   <= accept_adjacent ? collect_last_set : 3'd0;
      window_last_lane  <= collect_last_lane;
      window_filled     <= accept_adjacent;
      window_first      <= collect_first;
      window_nblock     <= window_first[8:6];
    end else if (cluster_load) begin
      collect_last_set  <= collect_next_set;
      collect_last_lane <= collect_next_lane;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic searched_clk;

  zvt_clock_gate u_searched_gate (
    .clk         (clk),
    .enable      (swap & accept_adjacent),
    .test_enable (scan_en),
    .gated_clk   (searched_clk)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [21:0] collecting;
    logic [21:0] searched;
    logic        write;
    logic        collecting_clk;

    // A group always starts at entry 0
    if (e == 0) begin : g_first
      assign write = swap;
    end else begin : g_rest
      assign write = cluster_load & ~accept_new_group & (collect_next_set == 3'(e / LANES)) & (collect_next_lane == 4'(e % LANES));
    end

    zvt_clock_gate u_collecting_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (collecting_clk)
    );

    always_ff @(posedge collecting_clk) begin
      collecting <= {accept_pad, accept_time};
    end

    always_ff @(posedge searched_clk) begin
      searched <= collecting;
    end
  end

  // ==========================================================================
  // Lane set multiplexers
  // ==========================================================================

  // The set is decoded a cycle ahead, so the multiplexers select from a register
  logic [2:0]      probe_set;
  logic [SETS-1:0] set_hit;
  logic            last_set_hit;

  always_ff @(posedge clk) begin
    probe_set <= probe_set_next;
    for (int s = 0; s < SETS; s++) begin
      set_hit[s] <= probe_set_next == 3'(s);
    end
  end

  assign last_set_hit = probe_set == window_last_set;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [21:0] candidate [SETS];
    logic [21:0] selected;

    for (genvar s = 0; s < SETS; s++) begin : g_set
      if (s * LANES + k < ENTRIES) begin : g_present
        assign candidate[s] = {22{set_hit[s]}} & g_entry[s * LANES + k].searched;
      end else begin : g_absent
        assign candidate[s] = '0;
      end
    end

    always_comb begin
      selected = '0;
      for (int s = 0; s < SETS; s++) begin
        selected = selected | candidate[s];
      end
    end

    assign lane_time[k*14 +: 14] = selected[13:0];
    assign lane_pad[k*8 +: 8]    = selected[21:14];

    // Lanes past the last entry are idle in the last set
    if (k == 0) begin : g_lane_first
      assign lane_valid[k] = window_filled;
    end else begin : g_lane_rest
      assign lane_valid[k] = window_filled & (~last_set_hit | (window_last_lane >= 4'(k)));
    end
  end

endmodule

`default_nettype wire
