// ============================================================================
// zvt.sv -- Yambio-ZVT z-vertex and event-time trigger engine
// ============================================================================

`default_nettype none

module zvt #(
  parameter int LANES = 8
) (
  // cluster stream
  input  logic [63:0] cl_data,
  input  logic        cl_valid,
  output logic        cl_ready,

  // segment stream
  output logic [63:0] seg_data,
  output logic        seg_valid,
  input  logic        seg_ready,

  // decision
  output logic [47:0] dec_data,
  output logic        dec_valid,

  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // configuration ring
  input  logic        ring_en,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic close;
  logic reset;
  logic ring_close;
  logic ring_reset;

  zvt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .close     (close),
    .reset     (reset)
  );

  zvt_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .close     (ring_close),
    .reset     (ring_reset)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [408:0] shadow;
  logic         request;
  logic         acknowledge;
  logic [1:0]   config_copy;
  logic [408:0] cfg_slot0;
  logic [408:0] cfg_slot1;

  zvt_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_close  (ring_close),
    .ring_reset  (ring_reset),
    .scan_en     (scan_en),
    .ring_en     (ring_en),
    .ring_update (ring_update),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .shadow      (shadow),
    .request     (request),
    .acknowledge (acknowledge)
  );

  zvt_config u_config (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .shadow      (shadow),
    .request     (request),
    .acknowledge (acknowledge),
    .config_copy (config_copy),
    .cfg_slot0   (cfg_slot0),
    .cfg_slot1   (cfg_slot1)
  );

  // ==========================================================================
  // Input
  // ==========================================================================

  logic        tag_accepted;
  logic [4:0]  tags_outstanding;
  logic [1:0]  slot_free;
  logic        accept_valid;
  logic        accept_end;
  logic        accept_slot;
  logic [8:0]  accept_index;
  logic [13:0] accept_time;
  logic [7:0]  accept_pad;
  logic [7:0]  accept_row;
  logic        accept_new_group;
  logic        accept_adjacent;
  logic [8:0]  accept_group_first;
  logic        probe_load;
  logic        frame_valid;
  logic        frame_ready;
  logic        frame_slot;
  logic [9:0]  frame_count;
  logic [2:0]  frame_seq;
  logic        frame_discarded;
  logic        frame_order_error;
  logic [5:0]  frame_cluster_drops;
  logic        clu_rd_en;
  logic        clu_rd_slot;
  logic [8:0]  clu_rd_index;
  logic [63:0] clu_rd_data;

  zvt_input u_input (
    .clk                 (clk),
    .close               (close),
    .reset               (reset),
    .scan_en             (scan_en),
    .cl_data             (cl_data),
    .cl_valid            (cl_valid),
    .cl_ready            (cl_ready),
    .tag_accepted        (tag_accepted),
    .tags_outstanding    (tags_outstanding),
    .slot_free           (slot_free),
    .config_copy         (config_copy),
    .limit0              (cfg_slot0[398:390]),
    .limit1              (cfg_slot1[398:390]),
    .accept_valid        (accept_valid),
    .accept_end          (accept_end),
    .accept_slot         (accept_slot),
    .accept_index        (accept_index),
    .accept_time         (accept_time),
    .accept_pad          (accept_pad),
    .accept_row          (accept_row),
    .accept_new_group    (accept_new_group),
    .accept_adjacent     (accept_adjacent),
    .accept_group_first  (accept_group_first),
    .probe_load          (probe_load),
    .frame_slot          (frame_slot),
    .frame_count         (frame_count),
    .frame_seq           (frame_seq),
    .frame_discarded     (frame_discarded),
    .frame_order_error   (frame_order_error),
    .frame_cluster_drops (frame_cluster_drops),
    .clu_rd_en           (clu_rd_en),
    .clu_rd_slot         (clu_rd_slot),
    .clu_rd_index        (clu_rd_index),
    .clu_rd_data         (clu_rd_data)
  );

  // ==========================================================================
  // Window and search
  // ==========================================================================

  logic [2:0]          probe_set_next;
  logic [LANES*14-1:0] lane_time;
  logic [LANES*8-1:0]  lane_pad;
  logic [LANES-1:0]    lane_valid;
  logic [2:0]          window_last_set;
  logic [8:0]          window_first;
  logic [2:0]          window_nblock;
  logic                record_valid;
  logic                record_end;
  logic                record_slot;
  logic [8:0]          record_index;
  logic [63:0]         record_data;

  zvt_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .probe_load       (probe_load),
    .accept_end       (accept_end),
    .accept_new_group (accept_new_group),
    .accept_adjacent  (accept_adjacent),
    .accept_index     (accept_index),
    .accept_time      (accept_time),
    .accept_pad       (accept_pad),
    .probe_set_next   (probe_set_next),
    .lane_time        (lane_time),
    .lane_pad         (lane_pad),
    .lane_valid       (lane_valid),
    .window_last_set  (window_last_set),
    .window_first     (window_first),
    .window_nblock    (window_nblock)
  );

  zvt_search #(
    .LANES (LANES)
  ) u_search (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .accept_valid       (accept_valid),
    .accept_end         (accept_end),
    .accept_slot        (accept_slot),
    .accept_index       (accept_index),
    .accept_time        (accept_time),
    .accept_pad         (accept_pad),
    .accept_row         (accept_row),
    .accept_group_first (accept_group_first),
    .probe_load         (probe_load),
    .cfg_slot0          (cfg_slot0),
    .cfg_slot1          (cfg_slot1),
    .probe_set_next     (probe_set_next),
    .lane_time          (lane_time),
    .lane_pad           (lane_pad),
    .lane_valid         (lane_valid),
    .window_last_set    (window_last_set),
    .window_first       (window_first),
    .window_nblock      (window_nblock),
    .record_valid       (record_valid),
    .record_end         (record_end),
    .record_slot        (record_slot),
    .record_index       (record_index),
    .record_data        (record_data)
  );

  // ==========================================================================
  // Link memories
  // ==========================================================================

  logic         link_rd_en;
  logic         link_rd_slot;
  logic [7:0]   link_rd_addr;
  logic [127:0] link_rdata0;
  logic [127:0] link_rdata1;

  zvt_linkwr u_linkwr (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_end   (record_end),
    .record_slot  (record_slot),
    .record_index (record_index),
    .record_data  (record_data),
    .frame_valid  (frame_valid),
    .frame_ready  (frame_ready),
    .frame_slot   (frame_slot),
    .link_rd_en   (link_rd_en),
    .link_rd_slot (link_rd_slot),
    .link_rd_addr (link_rd_addr),
    .link_rdata0  (link_rdata0),
    .link_rdata1  (link_rdata1)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  logic         point_valid;
  logic         point_slot;
  logic [7:0]   point_row;
  logic [13:0]  point_time;
  logic         point_side;
  logic [8:0]   point_index;
  logic         point_begin;
  logic         point_end;
  logic         point_commit;
  logic         point_cut;
  logic [1:0]   point_frame;
  logic         token_valid;
  logic [2:0]   token_sequence;
  logic         token_discarded;
  logic         token_order_error;
  logic [5:0]   token_cluster_drops;
  logic         token_truncated;

  zvt_follower u_follower (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_count         (frame_count),
    .frame_seq           (frame_seq),
    .frame_discarded     (frame_discarded),
    .frame_order_error   (frame_order_error),
    .frame_cluster_drops (frame_cluster_drops),
    .slot_free           (slot_free),
    .cfg_slot0           (cfg_slot0),
    .cfg_slot1           (cfg_slot1),
    .link_rd_en          (link_rd_en),
    .link_rd_slot        (link_rd_slot),
    .link_rd_addr        (link_rd_addr),
    .link_rdata0         (link_rdata0),
    .link_rdata1         (link_rdata1),
    .clu_rd_en           (clu_rd_en),
    .clu_rd_slot         (clu_rd_slot),
    .clu_rd_index        (clu_rd_index),
    .clu_rd_data         (clu_rd_data),
    .point_valid         (point_valid),
    .point_slot          (point_slot),
    .point_row           (point_row),
    .point_time          (point_time),
    .point_side          (point_side),
    .point_index         (point_index),
    .point_begin         (point_begin),
    .point_end           (point_end),
    .point_commit        (point_commit),
    .point_cut           (point_cut),
    .point_frame         (point_frame),
    .token_valid         (token_valid),
    .token_sequence      (token_sequence),
    .token_discarded     (token_discarded),
    .token_order_error   (token_order_error),
    .token_cluster_drops (token_cluster_drops),
    .token_truncated     (token_truncated)
  );

  logic         segment_valid;
  logic [47:0]  segment_word;
  logic         vote_a;
  logic         vote_c;
  logic [9:0]   vote_bin;
  logic         token_out;
  logic [5:0]   token_vote_misses;

  zvt_fitter u_fitter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cfg_slot0         (cfg_slot0),
    .cfg_slot1         (cfg_slot1),
    .point_valid       (point_valid),
    .point_slot        (point_slot),
    .point_row         (point_row),
    .point_time        (point_time),
    .point_side        (point_side),
    .point_index       (point_index),
    .point_begin       (point_begin),
    .point_end         (point_end),
    .point_commit      (point_commit),
    .point_cut         (point_cut),
    .point_frame       (point_frame),
    .token_valid       (token_valid),
    .segment_valid     (segment_valid),
    .segment_word      (segment_word),
    .vote_a            (vote_a),
    .vote_c            (vote_c),
    .vote_bin          (vote_bin),
    .token_out         (token_out),
    .token_vote_misses (token_vote_misses)
  );

  logic        peak_valid;
  logic        no_peak_a;
  logic [9:0]  bin_a;
  logic        peak_c_valid;
  logic        no_peak_c;
  logic [9:0]  bin_c;
  logic        drops_valid;
  logic [5:0]  segment_drops;

  zvt_histogram u_hist_a (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .vote_valid     (vote_a),
    .vote_bin       (vote_bin),
    .token_valid    (token_out),
    .report_valid   (peak_valid),
    .report_no_peak (no_peak_a),
    .report_bin     (bin_a)
  );

  zvt_histogram u_hist_c (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .vote_valid     (vote_c),
    .vote_bin       (vote_bin),
    .token_valid    (token_out),
    .report_valid   (peak_c_valid),
    .report_no_peak (no_peak_c),
    .report_bin     (bin_c)
  );

  zvt_segout u_segout (
    .clk           (clk),
    .reset         (reset),
    .close         (close),
    .scan_en       (scan_en),
    .segment_valid (segment_valid),
    .segment_word  (segment_word),
    .token_valid   (token_out),
    .report_valid  (drops_valid),
    .report_drops  (segment_drops),
    .seg_data      (seg_data),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready)
  );

  // Both histograms and the segment FIFO report in the same cycle, so side
  // A's report valid stands for all three
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((peak_c_valid == peak_valid) && (drops_valid == peak_valid)) else $error("frame reports out of step");
    end
  end

  zvt_decision u_decision (
    .clk                      (clk),
    .reset                    (reset),
    .close                    (close),
    .scan_en                  (scan_en),
    .tag_accepted             (tag_accepted),
    .tags_outstanding         (tags_outstanding),
    .frame_done               (token_valid),
    .frame_done_sequence      (token_sequence),
    .frame_done_discarded     (token_discarded),
    .frame_done_order_error   (token_order_error),
    .frame_done_cluster_drops (token_cluster_drops),
    .frame_done_truncated     (token_truncated),
    .vote_misses              (token_vote_misses),
    .segment_drops            (segment_drops),
    .peak_valid               (peak_valid),
    .no_peak_a                (no_peak_a),
    .bin_a                    (bin_a),
    .no_peak_c                (no_peak_c),
    .bin_c                    (bin_c),
    .dec_valid                (dec_valid),
    .dec_data                 (dec_data)
  );

endmodule

`default_nettype wire
