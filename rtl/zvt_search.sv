// ============================================================================
// zvt_search.sv -- probe, search lanes and best-four link selection
// ============================================================================

`default_nettype none

module zvt_search #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // accepted word
  input  logic                accept_valid,
  input  logic                accept_end,
  input  logic                accept_slot,
  input  logic [8:0]          accept_index,
  input  logic [13:0]         accept_time,
  input  logic [7:0]          accept_pad,
  input  logic [7:0]          accept_row,
  input  logic [8:0]          accept_group_first,
  output logic                probe_load,

  // frame configuration copies
  // verilator lint_off UNUSEDSIGNAL
  input  logic [408:0]        cfg_slot0,
  input  logic [408:0]        cfg_slot1,
  // verilator lint_on UNUSEDSIGNAL

  // window
  output logic [2:0]          probe_set_next,
  input  logic [LANES*14-1:0] lane_time,
  input  logic [LANES*8-1:0]  lane_pad,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [2:0]          window_last_set,
  input  logic [8:0]          window_first,
  input  logic [2:0]          window_nblock,

  // link records
  output logic                record_valid,
  output logic                record_end,
  output logic                record_slot,
  output logic [8:0]          record_index,
  output logic [63:0]         record_data
);

  localparam int REGIONS = 10;

  // ==========================================================================
  // Region windows
  // ==========================================================================

  logic [408:0] config_word;
  logic [9:0]   row_reached;
  logic [9:0]   region_select;
  logic [3:0]   region_pad_window;
  logic [9:0]   region_time_window;

  assign config_word = accept_slot ? cfg_slot1 : cfg_slot0;

  // Highest region whose first row is at or below the row, else region 0
  always_comb begin
    for (int k = 0; k < REGIONS; k++) begin
      row_reached[k] = config_word[39*k +: 8] <= accept_row;
    end
    for (int k = 0; k < REGIONS; k++) begin
      region_select[k] = row_reached[k];
      for (int h = k + 1; h < REGIONS; h++) begin
        region_select[k] = region_select[k] & ~row_reached[h];
      end
    end
    region_select[0] = region_select[0] | (row_reached == 10'd0);

    region_pad_window  = '0;
    region_time_window = '0;
    for (int k = 0; k < REGIONS; k++) begin
      region_pad_window  = region_pad_window  | ({4{region_select[k]}}  & config_word[39*k+25 +: 4]);
      region_time_window = region_time_window | ({10{region_select[k]}} & config_word[39*k+29 +: 10]);
    end
  end

  // ==========================================================================
  // Probe
  // ==========================================================================

  logic        probe_clk;
  logic        probe_valid;
  logic [2:0]  probe_set;
  logic        probe_last;
  logic        probe_end;
  logic        probe_slot;
  logic [8:0]  probe_index;
  logic [8:0]  probe_group_first;
  logic [13:0] probe_time;
  logic [7:0]  probe_pad;
  logic [3:0]  probe_pad_window;
  logic [9:0]  probe_time_window;

  // The windows change only at a load, after the previous probe's last set
  assign probe_last     = probe_end | (probe_set == window_last_set);
  assign probe_load     = accept_valid & (~probe_valid | probe_last);
  assign probe_set_next = (probe_valid & ~probe_last) ? probe_set + 3'd1 : 3'd0;

  zvt_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_load),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_end         <= accept_end;
    probe_slot        <= accept_slot;
    probe_index       <= accept_index;
    probe_group_first <= accept_group_first;
    probe_time        <= accept_time;
    probe_pad         <= accept_pad;
    probe_pad_window  <= region_pad_window;
    probe_time_window <= region_time_window;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
      probe_set   <= 3'd0;
    end else begin
      probe_valid <= probe_load | (probe_valid & ~probe_last);
      probe_set   <= probe_set_next;
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // Stage 1 differences, stage 2 matches, stage 3 ranks, stage 4 best four;
  // each stage is clocked only while it receives a set
  typedef struct packed {
    logic       last;
    logic       end_tag;
    logic       slot;
    logic [8:0] index;
    logic [8:0] group_first;
    logic [8:0] window_first;
    logic [2:0] window_nblock;
  } probe_tag_t;

  probe_tag_t probe_tag;
  probe_tag_t stage1_tag;
  probe_tag_t stage2_tag;
  probe_tag_t stage3_tag;
  probe_tag_t stage4_tag;
  logic       stage1_first;
  logic       stage2_first;
  logic       stage3_first;
  logic [2:0] stage1_set;
  logic [2:0] stage2_set;
  logic [2:0] stage3_set;
  logic [3:0] stage1_pad_window;
  logic [9:0] stage1_time_window;
  logic [4:1] stage_valid;
  logic       stage1_clk;
  logic       stage2_clk;
  logic       stage3_clk;
  logic       stage4_clk;

  assign probe_tag = {probe_last, probe_end, probe_slot, probe_index, probe_group_first, window_first, window_nblock};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], probe_valid};
    end
  end

  zvt_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  zvt_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  zvt_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  zvt_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag         <= probe_tag;
    stage1_first       <= probe_set == 3'd0;
    stage1_set         <= probe_set;
    stage1_pad_window  <= probe_pad_window;
    stage1_time_window <= probe_time_window;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_tag   <= stage1_tag;
    stage2_first <= stage1_first;
    stage2_set   <= stage1_set;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_tag   <= stage2_tag;
    stage3_first <= stage2_first;
    stage3_set   <= stage2_set;
  end

  always_ff @(posedge stage4_clk) begin
    stage4_tag <= stage3_tag;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Differences of 1,024 or more and of 16 or more keep only a flag bit
  logic [10:0]      stage1_time_diff [LANES];
  logic [4:0]       stage1_pad_diff [LANES];
  logic [LANES-1:0] stage1_lane_valid;
  logic [LANES-1:0] stage2_match;
  logic [10:0]      stage2_distance [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [14:0] time_up;
    logic [13:0] time_down;
    logic [13:0] time_abs;
    logic [8:0]  pad_up;
    logic [7:0]  pad_down;
    logic [7:0]  pad_abs;

    assign time_up   = {1'b0, lane_time[k*14 +: 14]} - {1'b0, probe_time};
    assign time_down = probe_time - lane_time[k*14 +: 14];
    assign time_abs  = time_up[14] ? time_down : time_up[13:0];
    assign pad_up    = {1'b0, lane_pad[k*8 +: 8]} - {1'b0, probe_pad};
    assign pad_down  = probe_pad - lane_pad[k*8 +: 8];
    assign pad_abs   = pad_up[8] ? pad_down : pad_up[7:0];

    always_ff @(posedge stage1_clk) begin
      stage1_time_diff[k]  <= {|time_abs[13:10], time_abs[9:0]};
      stage1_pad_diff[k]   <= {|pad_abs[7:4], pad_abs[3:0]};
      stage1_lane_valid[k] <= lane_valid[k];
    end

    always_ff @(posedge stage2_clk) begin
      stage2_match[k]    <= stage1_lane_valid[k] & (stage1_time_diff[k] <= {1'b0, stage1_time_window}) & (stage1_pad_diff[k] <= {1'b0, stage1_pad_window});
      stage2_distance[k] <= {4'd0, stage1_pad_diff[k][3:0], 3'b000} + {1'b0, stage1_time_diff[k][9:0]};
    end
  end

  // ==========================================================================
  // Set ranking
  // ==========================================================================

  // Lane i precedes lane j (i < j) unless j matches closer; ties stay with i
  logic [LANES-1:0] precede [LANES];
  logic [3:0]       rank [LANES];
  logic [3:0]       stage3_select [LANES];
  logic [10:0]      stage3_distance [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      precede[i] = '0;
      for (int j = i + 1; j < LANES; j++) begin
        precede[i][j] = ~(stage2_match[j] & (~stage2_match[i] | (stage2_distance[j] < stage2_distance[i])));
      end
    end
    for (int j = 0; j < LANES; j++) begin
      rank[j] = 4'd0;
      for (int i = 0; i < LANES; i++) begin
        if (i < j) begin
          rank[j] = rank[j] + {3'd0, precede[i][j]};
        end else if (i > j) begin
          rank[j] = rank[j] + {3'd0, ~precede[j][i]};
        end
      end
    end
  end

  always_ff @(posedge stage3_clk) begin
    for (int j = 0; j < LANES; j++) begin
      for (int r = 0; r < 4; r++) begin
        stage3_select[j][r] <= stage2_match[j] & (rank[j] == 4'(r));
      end
      stage3_distance[j] <= stage2_distance[j];
    end
  end

  // ==========================================================================
  // Best four
  // ==========================================================================

  logic [3:0]  fresh_valid;
  logic [10:0] fresh_distance [4];
  logic [5:0]  fresh_entry [4];
  logic [3:0]  best_valid;
  logic [10:0] best_distance [4];
  logic [5:0]  best_entry [4];
  logic [3:0]  merged_valid;
  logic [10:0] merged_distance [4];
  logic [5:0]  merged_entry [4];
  logic [3:0]  fresh_ahead [4];
  logic [2:0]  best_position [4];
  logic [2:0]  fresh_position [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fresh_valid[r]    = 1'b0;
      fresh_distance[r] = '0;
      fresh_entry[r]    = '0;
      for (int j = 0; j < LANES; j++) begin
        fresh_valid[r]    = fresh_valid[r] | stage3_select[j][r];
        fresh_distance[r] = fresh_distance[r] | ({11{stage3_select[j][r]}} & stage3_distance[j]);
        fresh_entry[r]    = fresh_entry[r] | ({6{stage3_select[j][r]}} & 6'(j));
      end
      fresh_entry[r] = fresh_entry[r] + 6'(stage3_set) * 6'(LANES);
    end

    // Kept entries come from earlier sets, so they win ties
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        fresh_ahead[i][j] = fresh_valid[j] & (~best_valid[i] | (fresh_distance[j] < best_distance[i]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      best_position[i] = 3'(i);
      for (int j = 0; j < 4; j++) begin
        best_position[i] = best_position[i] + {2'd0, fresh_ahead[i][j]};
      end
    end
    for (int j = 0; j < 4; j++) begin
      fresh_position[j] = 3'(j);
      for (int i = 0; i < 4; i++) begin
        fresh_position[j] = fresh_position[j] + {2'd0, ~fresh_ahead[i][j]};
      end
    end

    for (int r = 0; r < 4; r++) begin
      merged_valid[r]    = 1'b0;
      merged_distance[r] = '0;
      merged_entry[r]    = '0;
      for (int i = 0; i < 4; i++) begin
        if (best_position[i] == 3'(r)) begin
          merged_valid[r]    = merged_valid[r] | best_valid[i];
          merged_distance[r] = merged_distance[r] | best_distance[i];
          merged_entry[r]    = merged_entry[r] | best_entry[i];
        end
        if (fresh_position[i] == 3'(r)) begin
          merged_valid[r]    = merged_valid[r] | fresh_valid[i];
          merged_distance[r] = merged_distance[r] | fresh_distance[i];
          merged_entry[r]    = merged_entry[r] | fresh_entry[i];
        end
      end
    end
  end

  always_ff @(posedge stage4_clk) begin
    for (int r = 0; r < 4; r++) begin
      best_valid[r]    <= stage3_first ? fresh_valid[r] : merged_valid[r];
      best_distance[r] <= stage3_first ? fresh_distance[r] : merged_distance[r];
      best_entry[r]    <= stage3_first ? fresh_entry[r] : merged_entry[r];
    end
  end

  // ==========================================================================
  // Link record
  // ==========================================================================

  logic        record_load;
  logic        record_clk;
  logic [8:0]  target [4];
  logic [39:0] links;

  assign record_load = stage_valid[4] & stage4_tag.last;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      target[r]         = stage4_tag.window_first + {3'd0, best_entry[r]};
      links[10*r +: 10] = {best_valid[r], target[r]};
    end
  end

  zvt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // An end tag leaves a zero record, the upper half of an odd frame's last word
  always_ff @(posedge record_clk) begin
    record_end   <= stage4_tag.end_tag;
    record_slot  <= stage4_tag.slot;
    record_index <= stage4_tag.index;
    record_data  <= {64{~stage4_tag.end_tag}} & {18'd0, stage4_tag.window_nblock, stage4_tag.window_first[8:6], links};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && record_load && !stage4_tag.end_tag) begin
      for (int r = 0; r < 4; r++) begin
        assert (!best_valid[r] || (target[r] < stage4_tag.group_first)) else $error("link of cluster %0d targets its own group", stage4_tag.index);
      end
    end
  end

endmodule

`default_nettype wire
