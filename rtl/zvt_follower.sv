// ============================================================================
// zvt_follower.sv -- link walk, claim map and hop count
// ============================================================================

`default_nettype none

module zvt_follower (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // frame hand-over
  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic         frame_slot,
  input  logic [9:0]   frame_count,
  input  logic [2:0]   frame_seq,
  input  logic         frame_discarded,
  input  logic         frame_order_error,
  input  logic [5:0]   frame_cluster_drops,
  output logic [1:0]   slot_free,

  // frame configuration copies
  input  logic [408:0] cfg_slot0,
  input  logic [408:0] cfg_slot1,

  // link read
  output logic         link_rd_en,
  output logic         link_rd_slot,
  output logic [7:0]   link_rd_addr,
  input  logic [127:0] link_rdata0,
  input  logic [127:0] link_rdata1,

  // cluster read
  output logic         clu_rd_en,
  output logic         clu_rd_slot,
  output logic [8:0]   clu_rd_index,
  input  logic [63:0]  clu_rd_data,

  // points to the fitter
  output logic         point_valid,
  output logic         point_slot,
  output logic [7:0]   point_row,
  output logic [13:0]  point_time,
  output logic         point_side,
  output logic [8:0]   point_index,
  output logic         point_begin,
  output logic         point_end,
  output logic         point_commit,
  output logic         point_cut,
  output logic [1:0]   point_frame,

  // end of frame
  output logic         token_valid,
  output logic [2:0]   token_sequence,
  output logic         token_discarded,
  output logic         token_order_error,
  output logic [5:0]   token_cluster_drops,
  output logic         token_truncated
);

  // ==========================================================================
  // Index decode and top-two search
  // ==========================================================================

  // One-hot of a cluster index, from three 3-bit predecodes
  function automatic logic [511:0] decode_index(input logic [8:0] index);
    logic [7:0] low;
    logic [7:0] middle;
    logic [7:0] high;
    low    = 8'd1 << index[2:0];
    middle = 8'd1 << index[5:3];
    high   = 8'd1 << index[8:6];
    for (int i = 0; i < 512; i++) begin
      decode_index[i] = high[i / 64] & middle[(i / 8) % 8] & low[i % 8];
    end
  endfunction

  // Highest and second highest set bit of one 64-bit claim block,
  // packed as {first_valid, first[5:0], second_valid, second[5:0]}
  function automatic logic [13:0] top_two(input logic [63:0] zeros);
    logic       first_valid  [64];
    logic [5:0] first        [64];
    logic       second_valid [64];
    logic [5:0] second       [64];
    for (int i = 0; i < 64; i++) begin
      first_valid[i]  = zeros[i];
      first[i]        = 6'(i);
      second_valid[i] = 1'b0;
      second[i]       = 6'd0;
    end
    for (int span = 1; span < 64; span = 2 * span) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        if (first_valid[i + span]) begin
          second[i]       = second_valid[i + span] ? second[i + span] : first[i];
          second_valid[i] = second_valid[i + span] | first_valid[i];
          first[i]        = first[i + span];
          first_valid[i]  = 1'b1;
        end
      end
    end
    top_two = {first_valid[0], first[0], second_valid[0], second[0]};
  endfunction

  // ==========================================================================
  // Frame state
  // ==========================================================================

  // One-hot phase flags, so the loop's selects come straight from registers
  logic        in_idle;
  logic        in_init;
  logic        in_start;
  logic        in_visit;
  logic        in_drain;
  logic [1:0]  drain_count;

  logic        slot;
  logic [9:0]  count;
  logic [9:0]  hop_field;
  logic [10:0] hops;
  logic        last_hop;
  logic        truncated;
  logic [8:0]  current;
  logic [8:0]  previous;
  logic [3:0]  length;

  // Claim map and its prefetched blocks
  logic [511:0] claim;
  logic [511:0] claim_start;
  logic [63:0]  claim_even;
  logic [63:0]  claim_odd;
  logic [511:0] current_onehot;
  logic [511:0] previous_onehot;
  logic         set_current;
  logic         set_previous;
  logic [511:0] current_claim;
  logic [511:0] previous_claim;

  // Next start search
  logic [13:0]  block_top [8];
  logic [511:0] open_zeros;
  logic         first_valid;
  logic [8:0]   first_index;
  logic         second_valid;
  logic [8:0]   second_index;
  logic         use_second;
  logic         next_valid;
  logic [8:0]   next_start;

  // Hop loop
  logic [63:0]  record;
  logic [8:0]   target [4];
  logic [3:0]   target_valid;
  logic [3:0]   target_open;
  logic [3:0]   choose;
  logic         room;
  logic         found;
  logic         advance;
  logic [8:0]   chosen;
  logic [7:0]   alternate;
  logic [2:0]   block_base;
  logic [1:0]   even_select;
  logic [1:0]   odd_select;

  // Cluster read in flight
  logic         read_pending;
  logic         read_begin;
  logic         read_end;
  logic         read_commit;
  logic         read_cut;
  logic [8:0]   read_index;

  assign frame_ready = in_idle;
  assign last_hop    = (hops == {1'b0, hop_field});

  // ==========================================================================
  // Hop loop
  // ==========================================================================

  // Record of the current cluster, with slot and half selects from registers
  always_comb begin
    if (slot) begin
      record = current[0] ? link_rdata1[127:64] : link_rdata1[63:0];
    end else begin
      record = current[0] ? link_rdata0[127:64] : link_rdata0[63:0];
    end
  end

  // Claim lookup on the prefetched blocks. A target's group spans two
  // consecutive blocks, so its bit 6 tells the even block from the odd one.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      target[k]       = record[10 * k +: 9];
      target_valid[k] = record[10 * k + 9];
      target_open[k]  = target_valid[k] & ~(target[k][6] ? claim_odd[target[k][5:0]] : claim_even[target[k][5:0]]);
    end
  end

  // Best-ranked open target
  assign room      = in_visit & (length != 4'd8) & ~last_hop;
  assign choose[0] = room & target_open[0];
  assign choose[1] = room & ~target_open[0] & target_open[1];
  assign choose[2] = room & ~target_open[0] & ~target_open[1] & target_open[2];
  assign choose[3] = room & ~target_open[0] & ~target_open[1] & ~target_open[2] & target_open[3];
  assign found     = |target_open;
  assign advance   = |choose;

  always_comb begin
    chosen = 9'd0;
    for (int k = 0; k < 4; k++) begin
      chosen = chosen | ({9{choose[k]}} & target[k]);
    end
  end

  // Address mux in one AND-OR level, with a register-fed alternate input
  assign alternate    = in_visit ? next_start[8:1] : current[8:1];
  assign link_rd_addr = chosen[8:1] | ({8{~advance}} & alternate);
  assign link_rd_en   = (in_init & (count != 10'd0)) | in_start | in_visit;
  assign link_rd_slot = slot;

  // ==========================================================================
  // Claim map
  // ==========================================================================

  // Indices past the frame count as claimed from the frame's start
  always_comb begin
    logic [63:0] low_part;
    logic [7:0]  block_above;
    logic [7:0]  block_equal;
    for (int k = 0; k < 64; k++) begin
      low_part[k] = (6'(k) >= count[5:0]);
    end
    for (int b = 0; b < 8; b++) begin
      block_above[b] = (3'(b) > count[8:6]);
      block_equal[b] = (3'(b) == count[8:6]);
    end
    for (int i = 0; i < 512; i++) begin
      claim_start[i] = ~count[9] & (block_above[i / 64] | (block_equal[i / 64] & low_part[i % 64]));
    end
  end

  // A walk's clusters are claimed as they join it, except the second, which
  // waits for the third because a walk of two is released. The first cluster
  // of a released walk stays set. It lies above every later start, so it is
  // never a later target, and the start search relies on it.
  assign current_onehot  = decode_index(current);
  assign previous_onehot = decode_index(previous);
  assign set_current     = in_start | (in_visit & (length != 4'd2));
  assign set_previous    = in_visit & (length == 4'd3);
  assign current_claim   = {512{set_current}} & current_onehot;
  assign previous_claim  = {512{set_previous}} & previous_onehot;

  logic claim_clk;

  zvt_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (in_init | in_start | in_visit),
    .test_enable (scan_en),
    .gated_clk   (claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    if (in_init) begin
      claim <= claim_start;
    end else begin
      claim <= claim | current_claim | previous_claim;
    end
  end

  // Blocks B and B+1 for the next visit, from tblock at the start hop and
  // from nblock (the targets' own targets) at a visit
  assign block_base  = in_start ? record[42:40] : record[45:43];
  assign even_select = block_base[2:1] + {1'b0, block_base[0]};
  assign odd_select  = block_base[2:1];

  logic block_clk;

  zvt_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (in_start | in_visit),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    claim_even <= claim[128 * even_select +: 64];
    claim_odd  <= claim[128 * odd_select + 64 +: 64];
  end

  // ==========================================================================
  // Next start
  // ==========================================================================

  // First stage: the two highest unclaimed indices of each block, with the
  // claims of this cycle added so that the result is one cycle ahead. The
  // current cluster goes in even when its claim waits (the second of a walk),
  // which is harmless because the stage runs only while walking.
  assign open_zeros = ~(claim | current_onehot | previous_claim);

  logic search_clk;

  zvt_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (in_start | in_visit),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    for (int b = 0; b < 8; b++) begin
      block_top[b] <= top_two(open_zeros[64 * b +: 64]);
    end
  end

  // Second stage merges the blocks pairwise, upper block first
  always_comb begin
    logic       block_first_valid  [8];
    logic [8:0] block_first        [8];
    logic       block_second_valid [8];
    logic [8:0] block_second       [8];
    for (int b = 0; b < 8; b++) begin
      block_first_valid[b]  = block_top[b][13];
      block_first[b]        = {3'(b), block_top[b][12:7]};
      block_second_valid[b] = block_top[b][6];
      block_second[b]       = {3'(b), block_top[b][5:0]};
    end
    for (int span = 1; span < 8; span = 2 * span) begin
      for (int b = 0; b < 8; b = b + 2 * span) begin
        if (block_first_valid[b + span]) begin
          block_second[b]       = block_second_valid[b + span] ? block_second[b + span] : block_first[b];
          block_second_valid[b] = block_second_valid[b + span] | block_first_valid[b];
          block_first[b]        = block_first[b + span];
          block_first_valid[b]  = 1'b1;
        end
      end
    end
    first_valid  = block_first_valid[0];
    first_index  = block_first[0];
    second_valid = block_second_valid[0];
    second_index = block_second[0];
  end

  // A successful walk also claims its last cluster, which the first stage
  // did not yet see
  assign use_second = (length >= 4'd3) & (first_index == current);
  assign next_valid = use_second ? second_valid : first_valid;
  assign next_start = use_second ? second_index : first_index;

  // ==========================================================================
  // Walk control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      in_idle     <= 1'b1;
      in_init     <= 1'b0;
      in_start    <= 1'b0;
      in_visit    <= 1'b0;
      in_drain    <= 1'b0;
      drain_count <= 2'd0;
      token_valid <= 1'b0;
      slot_free   <= 2'b00;
    end else begin
      token_valid <= 1'b0;
      slot_free   <= 2'b00;

      if (in_idle & frame_valid) begin
        in_idle <= 1'b0;
        in_init <= 1'b1;
      end

      if (in_init) begin
        in_init  <= 1'b0;
        in_start <= (count != 10'd0);
        in_drain <= (count == 10'd0);
      end

      if (in_start) begin
        in_start <= 1'b0;
        in_visit <= ~last_hop;
        in_drain <= last_hop;
      end

      if (in_visit & ~advance) begin
        in_visit <= 1'b0;
        in_start <= next_valid & ~last_hop;
        in_drain <= ~next_valid | last_hop;
      end

      // Drain lets the last point clear the fitter's radius stages, which
      // read the slot's configuration, and spaces the token four cycles
      // behind the last point
      if (in_drain) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'd3) begin
          in_drain        <= 1'b0;
          in_idle         <= 1'b1;
          token_valid     <= 1'b1;
          slot_free[slot] <= 1'b1;
        end
      end
    end
  end

  // Frame descriptor
  logic descriptor_clk;

  zvt_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (in_idle & frame_valid),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    slot                <= frame_slot;
    count               <= frame_count;
    token_sequence      <= frame_seq;
    token_discarded     <= frame_discarded;
    token_order_error   <= frame_order_error;
    token_cluster_drops <= frame_cluster_drops;
    hop_field           <= frame_slot ? cfg_slot1[408:399] : cfg_slot0[408:399];
  end

  // Hop count and truncation
  always_ff @(posedge clk) begin
    if (reset) begin
      hops      <= 11'd0;
      truncated <= 1'b0;
    end else begin
      if (in_init) begin
        hops      <= 11'd0;
        truncated <= 1'b0;
      end
      if (in_start | in_visit) begin
        hops <= hops + 11'd1;
      end
      if (in_start & last_hop) begin
        truncated <= 1'b1;
      end
      if (in_visit & ~advance & last_hop) begin
        truncated <= (found & (length != 4'd8)) | next_valid;
      end
    end
  end

  assign token_truncated = truncated;

  // Current cluster and walk length
  always_ff @(posedge clk) begin
    if (in_idle & frame_valid) begin
      current <= 9'(frame_count - 10'd1);
    end
    if (in_start | in_visit) begin
      previous <= current;
    end
    if (in_visit) begin
      if (advance) begin
        current <= chosen;
      end else begin
        current <= next_start;
      end
    end
  end

  // The walk length and the hop count are cleared by reset too: their next
  // state reads both polarities of their own bits, so a four-state netlist
  // would carry an unknown from power-up into seg_valid
  always_ff @(posedge clk) begin
    if (reset) begin
      length <= 4'd0;
    end else if (in_init) begin
      length <= 4'd0;
    end else if (in_start) begin
      length <= 4'd1;
    end else if (in_visit) begin
      if (advance) begin
        length <= length + 4'd1;
      end else begin
        length <= 4'd0;
      end
    end
  end

  // ==========================================================================
  // Cluster read and points
  // ==========================================================================

  // Each visited cluster is read from its registered index while its record
  // is looked up, so the cluster memory stays out of the hop loop
  assign clu_rd_en    = in_visit;
  assign clu_rd_slot  = slot;
  assign clu_rd_index = current;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= in_visit;
    end
  end

  always_ff @(posedge clk) begin
    if (in_visit) begin
      read_begin  <= (length == 4'd1);
      read_end    <= ~advance;
      read_commit <= ~advance & (length >= 4'd3);
      read_cut    <= ~advance & last_hop & found & (length != 4'd8);
      read_index  <= current;
    end
  end

  assign point_valid  = read_pending;
  assign point_slot   = slot;
  assign point_time   = clu_rd_data[13:0];
  assign point_row    = clu_rd_data[29:22];
  assign point_side   = clu_rd_data[30];
  assign point_index  = read_index;
  assign point_begin  = read_begin;
  assign point_end    = read_end;
  assign point_commit = read_commit;
  assign point_cut    = read_cut;
  assign point_frame  = token_sequence[1:0];

endmodule

`default_nettype wire
