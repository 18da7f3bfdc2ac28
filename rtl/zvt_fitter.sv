// ============================================================================
// zvt_fitter.sv -- exact segment sums, intercept and rounding
// ============================================================================

`default_nettype none

module zvt_fitter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // frame configuration copies
  input  logic [408:0] cfg_slot0,
  input  logic [408:0] cfg_slot1,

  // points from the follower
  input  logic         point_valid,
  input  logic         point_slot,
  input  logic [7:0]   point_row,
  input  logic [13:0]  point_time,
  input  logic         point_side,
  input  logic [8:0]   point_index,
  input  logic         point_begin,
  input  logic         point_end,
  input  logic         point_commit,
  input  logic         point_cut,
  input  logic [1:0]   point_frame,
  input  logic         token_valid,

  // segments, votes and end of frame
  output logic         segment_valid,
  output logic [47:0]  segment_word,
  output logic         vote_a,
  output logic         vote_c,
  output logic [9:0]   vote_bin,
  output logic         token_out,
  output logic [5:0]   token_vote_misses
);

  // Point sideband carried down the radius stages
  typedef struct packed {
    logic       token;
    logic       side;
    logic [7:0] row;
    logic [8:0] index;
    logic       begin_mark;
    logic       end_mark;
    logic       commit;
    logic       cut;
    logic [1:0] frame;
  } point_tag_t;

  // Segment sideband carried down the intercept stages
  typedef struct packed {
    logic       token;
    logic [1:0] frame;
    logic       cut;
    logic [8:0] start;
    logic [3:0] points;
    logic [7:0] row_last;
    logic [7:0] row_first;
    logic       side;
  } segment_tag_t;

  // Full adders across three rows, carries moved up one place
  function automatic logic [49:0] carry_save(input logic [24:0] x, input logic [24:0] y, input logic [24:0] z);
    carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // 17x8 product as two rows from a tree of full adders, {carry, sum}
  function automatic logic [49:0] product_rows(input logic [16:0] multiplicand, input logic [7:0] multiplier);
    logic [24:0] row [8];
    logic [24:0] sum0;
    logic [24:0] carry0;
    logic [24:0] sum1;
    logic [24:0] carry1;
    logic [24:0] sum2;
    logic [24:0] carry2;
    logic [24:0] sum3;
    logic [24:0] carry3;
    logic [24:0] sum4;
    logic [24:0] carry4;
    for (int i = 0; i < 8; i++) begin
      row[i] = multiplier[i] ? (25'(multiplicand) << i) : 25'd0;
    end
    {carry0, sum0} = carry_save(row[0], row[1], row[2]);
    {carry1, sum1} = carry_save(row[3], row[4], row[5]);
    {carry2, sum2} = carry_save(sum0, carry0, sum1);
    {carry3, sum3} = carry_save(carry1, row[6], row[7]);
    {carry4, sum4} = carry_save(sum2, carry2, sum3);
    product_rows   = carry_save(sum4, carry4, carry3);
  endfunction

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic        capture_valid;
  point_tag_t  capture_tag;
  logic        capture_slot;
  logic [13:0] capture_time;
  logic        capture_clk;

  zvt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (point_valid | token_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= point_valid | token_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_tag.token      <= token_valid;
    capture_tag.side       <= point_side;
    capture_tag.row        <= point_row;
    capture_tag.index      <= point_index;
    capture_tag.begin_mark <= point_begin;
    capture_tag.end_mark   <= point_end;
    capture_tag.commit     <= point_commit;
    capture_tag.cut        <= point_cut;
    capture_tag.frame      <= point_frame;
    capture_slot           <= point_slot;
    capture_time           <= point_time;
  end

  // ==========================================================================
  // Region
  // ==========================================================================

  // The region of a row is the highest k with first_row[k] <= row. With
  // none, region 0 is used and the row counts as its first row.
  logic [408:0] capture_cfg;
  logic [9:0]   region_reached;
  logic [9:0]   region_select;
  logic         region_none;

  assign capture_cfg = capture_slot ? cfg_slot1 : cfg_slot0;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      region_reached[k] = (capture_tag.row >= capture_cfg[39 * k +: 8]);
    end
    for (int k = 0; k < 10; k++) begin
      region_select[k] = region_reached[k];
      for (int j = k + 1; j < 10; j++) begin
        region_select[k] = region_select[k] & ~region_reached[j];
      end
    end
    region_none      = ~|region_reached;
    region_select[0] = region_select[0] | region_none;
  end

  logic        region_valid;
  point_tag_t  region_tag;
  logic        region_slot;
  logic [13:0] region_time;
  logic [9:0]  region_onehot;
  logic        region_missing;
  logic        region_clk;

  zvt_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      region_valid <= 1'b0;
    end else begin
      region_valid <= capture_valid;
    end
  end

  always_ff @(posedge region_clk) begin
    region_tag     <= capture_tag;
    region_slot    <= capture_slot;
    region_time    <= capture_time;
    region_onehot  <= region_select;
    region_missing <= region_none;
  end

  // ==========================================================================
  // Radius terms
  // ==========================================================================

  logic [408:0] region_cfg;
  logic [7:0]   first_row;
  logic [11:0]  radius0;
  logic [4:0]   pitch;

  assign region_cfg = region_slot ? cfg_slot1 : cfg_slot0;

  always_comb begin
    first_row = 8'd0;
    radius0   = 12'd0;
    pitch     = 5'd0;
    for (int k = 0; k < 10; k++) begin
      first_row = first_row | ({8{region_onehot[k]}} & region_cfg[39 * k +: 8]);
      radius0   = radius0   | ({12{region_onehot[k]}} & region_cfg[39 * k + 8 +: 12]);
      pitch     = pitch     | ({5{region_onehot[k]}} & region_cfg[39 * k + 20 +: 5]);
    end
  end

  logic        base_valid;
  point_tag_t  base_tag;
  logic [13:0] base_time;
  logic [11:0] base_radius0;
  logic [4:0]  base_pitch;
  logic [7:0]  base_rows;
  logic        base_clk;

  zvt_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (region_valid),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= region_valid;
    end
  end

  always_ff @(posedge base_clk) begin
    base_tag     <= region_tag;
    base_time    <= region_time;
    base_radius0 <= radius0;
    base_pitch   <= pitch;
    base_rows    <= region_missing ? 8'd0 : region_tag.row - first_row;
  end

  // ==========================================================================
  // Radius
  // ==========================================================================

  logic        radius_valid;
  point_tag_t  radius_tag;
  logic [13:0] radius_time;
  logic [13:0] radius;
  logic        radius_clk;

  zvt_clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (base_valid),
    .test_enable (scan_en),
    .gated_clk   (radius_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      radius_valid <= 1'b0;
    end else begin
      radius_valid <= base_valid;
    end
  end

  always_ff @(posedge radius_clk) begin
    radius_tag  <= base_tag;
    radius_time <= base_time;
    radius      <= 14'(base_radius0) + 14'(base_pitch) * 14'(base_rows);
  end

  // ==========================================================================
  // Point products
  // ==========================================================================

  // Each 14x14 product is formed as two 14x7 halves, added in the next stage
  logic        product_valid;
  point_tag_t  product_tag;
  logic [13:0] product_radius;
  logic [13:0] product_time;
  logic [20:0] product_square_low;
  logic [20:0] product_square_high;
  logic [20:0] product_cross_low;
  logic [20:0] product_cross_high;
  logic        product_clk;

  zvt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (radius_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= radius_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_tag         <= radius_tag;
    product_radius      <= radius;
    product_time        <= radius_time;
    product_square_low  <= 21'(radius) * 21'(radius[6:0]);
    product_square_high <= 21'(radius) * 21'(radius[13:7]);
    product_cross_low   <= 21'(radius) * 21'(radius_time[6:0]);
    product_cross_high  <= 21'(radius) * 21'(radius_time[13:7]);
  end

  // ==========================================================================
  // Point terms
  // ==========================================================================

  logic        term_valid;
  point_tag_t  term_tag;
  logic [13:0] term_radius;
  logic [13:0] term_time;
  logic [27:0] term_square;
  logic [27:0] term_cross;
  logic        term_clk;

  zvt_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge term_clk) begin
    term_tag    <= product_tag;
    term_radius <= product_radius;
    term_time   <= product_time;
    term_square <= 28'(product_square_low) + {product_square_high, 7'd0};
    term_cross  <= 28'(product_cross_low) + {product_cross_high, 7'd0};
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  // Bit-sliced accumulators, loaded by the first point of a walk
  logic [3:0]  sum_count;
  logic [16:0] sum_radius;
  logic [16:0] sum_time;
  logic [30:0] sum_radius_sq;
  logic [30:0] sum_radius_time;
  logic        accumulate;
  logic        sum_clk;

  assign accumulate = term_valid & ~term_tag.token;

  zvt_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (term_tag.begin_mark) begin
      sum_count       <= 4'd1;
      sum_radius      <= 17'(term_radius);
      sum_time        <= 17'(term_time);
      sum_radius_sq   <= 31'(term_square);
      sum_radius_time <= 31'(term_cross);
    end else begin
      sum_count       <= sum_count + 4'd1;
      sum_radius      <= sum_radius + 17'(term_radius);
      sum_time        <= sum_time + 17'(term_time);
      sum_radius_sq   <= sum_radius_sq + 31'(term_square);
      sum_radius_time <= sum_radius_time + 31'(term_cross);
    end
  end

  // Walk description, taken from its first and last points
  typedef struct packed {
    logic [1:0] frame;
    logic       cut;
    logic [8:0] start;
    logic [7:0] row_last;
    logic [7:0] row_first;
    logic       side;
  } walk_tag_t;

  walk_tag_t walk_tag;

  always_ff @(posedge sum_clk) begin
    if (term_tag.begin_mark) begin
      walk_tag.side      <= term_tag.side;
      walk_tag.row_first <= term_tag.row;
      walk_tag.start     <= term_tag.index;
    end
    walk_tag.row_last <= term_tag.row;
    walk_tag.cut      <= term_tag.cut;
    walk_tag.frame    <= term_tag.frame;
  end

  // A committed walk or a token is taken in the cycle after its last point
  // was added. The next walk's first point reaches the sums two cycles later
  // at the earliest.
  logic sums_ready;
  logic sums_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      sums_ready <= 1'b0;
      sums_token <= 1'b0;
    end else begin
      sums_ready <= accumulate & term_tag.end_mark & term_tag.commit;
      sums_token <= term_valid & term_tag.token;
    end
  end

  // ==========================================================================
  // Segment factors
  // ==========================================================================

  // Segments arrive at least four cycles apart, so St*Srr, Sr*Srt and Sr*Sr
  // are each formed on one 17x8 multiplier in four steps, one byte of the
  // second factor per step, lowest byte first
  logic         factor_busy;
  logic [1:0]   factor_step;
  segment_tag_t factor_tag;
  logic [16:0]  factor_time;
  logic [16:0]  factor_radius;
  logic [31:0]  factor_square_bytes;
  logic [31:0]  factor_cross_bytes;
  logic [23:0]  factor_radius_bytes;
  logic         factor_load;
  logic         factor_clk;

  assign factor_load = sums_ready | sums_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      factor_busy <= 1'b0;
      factor_step <= 2'd0;
    end else if (factor_load) begin
      factor_busy <= 1'b1;
      factor_step <= 2'd0;
    end else if (factor_busy) begin
      factor_busy <= (factor_step != 2'd3);
      factor_step <= factor_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(factor_load & factor_busy & (factor_step != 2'd3))) else $error("segments closer than four cycles");
    end
  end

  zvt_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_load | factor_busy),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (factor_load) begin
      factor_tag.token     <= sums_token;
      factor_tag.frame     <= walk_tag.frame;
      factor_tag.cut       <= walk_tag.cut;
      factor_tag.start     <= walk_tag.start;
      factor_tag.points    <= sum_count;
      factor_tag.row_last  <= walk_tag.row_last;
      factor_tag.row_first <= walk_tag.row_first;
      factor_tag.side      <= walk_tag.side;
      factor_time          <= sum_time;
      factor_radius        <= sum_radius;
      factor_square_bytes  <= 32'(sum_radius_sq);
      factor_cross_bytes   <= 32'(sum_radius_time);
      factor_radius_bytes  <= 24'(sum_radius);
    end else begin
      factor_square_bytes <= factor_square_bytes >> 8;
      factor_cross_bytes  <= factor_cross_bytes >> 8;
      factor_radius_bytes <= factor_radius_bytes >> 8;
    end
  end

  // ==========================================================================
  // Byte products
  // ==========================================================================

  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic [49:0]  step_time_square;
  logic [49:0]  step_radius_cross;
  logic [49:0]  step_radius_square;
  logic [34:0]  count_square;
  logic         step_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= factor_busy;
    end
  end

  zvt_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (factor_busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_first         <= (factor_step == 2'd0);
    step_last          <= (factor_step == 2'd3);
    step_time_square   <= product_rows(factor_time, factor_square_bytes[7:0]);
    step_radius_cross  <= product_rows(factor_radius, factor_cross_bytes[7:0]);
    step_radius_square <= product_rows(factor_radius, factor_radius_bytes[7:0]);
    if (factor_step == 2'd0) begin
      count_square <= 35'(factor_tag.points) * 35'(factor_square_bytes);
    end
  end

  // ==========================================================================
  // Product sums
  // ==========================================================================

  // Each step adds the two rows of its byte product to the running upper
  // part and shifts the finished low byte out, so the adders are 26 bits
  // wide
  logic [25:0]  time_square_sum;
  logic [25:0]  radius_cross_sum;
  logic [25:0]  radius_square_sum;
  logic [17:0]  time_square_high;
  logic [17:0]  radius_cross_high;
  logic [17:0]  radius_square_high;
  logic [31:0]  time_square_low;
  logic [31:0]  radius_cross_low;
  logic [31:0]  radius_square_low;
  logic [34:0]  total_count_square;
  logic         total_valid;
  segment_tag_t total_tag;
  logic         total_clk;

  assign time_square_sum   = 26'(step_time_square[24:0]) + 26'(step_time_square[49:25])
                           + (step_first ? 26'd0 : 26'(time_square_high));
  assign radius_cross_sum  = 26'(step_radius_cross[24:0]) + 26'(step_radius_cross[49:25])
                           + (step_first ? 26'd0 : 26'(radius_cross_high));
  assign radius_square_sum = 26'(step_radius_square[24:0]) + 26'(step_radius_square[49:25])
                           + (step_first ? 26'd0 : 26'(radius_square_high));

  zvt_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= step_valid & step_last;
    end
  end

  // The next segment's first step overwrites n*Srr one cycle before the
  // denominator is formed, so it moves along with the sums
  always_ff @(posedge total_clk) begin
    time_square_high   <= time_square_sum[25:8];
    radius_cross_high  <= radius_cross_sum[25:8];
    radius_square_high <= radius_square_sum[25:8];
    time_square_low    <= {time_square_sum[7:0], time_square_low[31:8]};
    radius_cross_low   <= {radius_cross_sum[7:0], radius_cross_low[31:8]};
    radius_square_low  <= {radius_square_sum[7:0], radius_square_low[31:8]};
    total_count_square <= count_square;
  end

  // The segment's description leaves the factors at their last step, before
  // the next segment can load them
  logic total_tag_clk;

  zvt_clock_gate u_total_tag_gate (
    .clk         (clk),
    .enable      (factor_busy & (factor_step == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (total_tag_clk)
  );

  always_ff @(posedge total_tag_clk) begin
    total_tag <= factor_tag;
  end

  // ==========================================================================
  // Numerator and denominator
  // ==========================================================================

  // N = St*Srr - Sr*Srt (signed), D = n*Srr - Sr^2 (never negative)
  logic               intercept_valid;
  segment_tag_t       intercept_tag;
  logic signed [48:0] numerator;
  logic [34:0]        denominator;
  logic               intercept_clk;

  zvt_clock_gate u_intercept_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (intercept_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      intercept_valid <= 1'b0;
    end else begin
      intercept_valid <= total_valid;
    end
  end

  always_ff @(posedge intercept_clk) begin
    intercept_tag <= total_tag;
    numerator     <= signed'(49'({time_square_high, time_square_low}) - 49'({radius_cross_high, radius_cross_low}));
    denominator   <= total_count_square - 35'({radius_square_high, radius_square_low});
  end

  // ==========================================================================
  // Rounded division
  // ==========================================================================

  // q = sign(N) * floor((2|N| + D) / 2D), which rounds ties away from zero
  logic         dividend_valid;
  segment_tag_t dividend_tag;
  logic [49:0]  dividend;
  logic [34:0]  divisor;
  logic         dividend_negative;
  logic         divisor_zero;
  logic         dividend_clk;

  zvt_clock_gate u_dividend_gate (
    .clk         (clk),
    .enable      (intercept_valid),
    .test_enable (scan_en),
    .gated_clk   (dividend_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      dividend_valid <= 1'b0;
    end else begin
      dividend_valid <= intercept_valid;
    end
  end

  always_ff @(posedge dividend_clk) begin
    dividend_tag      <= intercept_tag;
    dividend          <= numerator[48] ? 50'(denominator) - {numerator, 1'b0} : 50'(denominator) + {numerator, 1'b0};
    divisor           <= {denominator[33:0], 1'b0};
    dividend_negative <= numerator[48];
    divisor_zero      <= (denominator == 35'd0);
  end

  logic         quotient_valid;
  logic [15:0]  quotient;
  logic         quotient_negative;
  logic         quotient_zero_divisor;
  segment_tag_t quotient_tag;

  zvt_divider #(
    .SIDEBAND ($bits(segment_tag_t) + 2)
  ) u_divider (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (dividend_valid),
    .in_dividend  (dividend),
    .in_divisor   (divisor),
    .in_sideband  ({dividend_tag, dividend_negative, divisor_zero}),
    .out_valid    (quotient_valid),
    .out_quotient (quotient),
    .out_sideband ({quotient_tag, quotient_negative, quotient_zero_divisor})
  );

  // ==========================================================================
  // Segment word and vote
  // ==========================================================================

  // A negative N votes only when it rounds to zero
  logic       voted;
  logic [5:0] misses;

  assign voted = ~quotient_zero_divisor & ~quotient[15] & ~quotient[14]
               & (~quotient_negative | (quotient[13:0] == 14'd0));

  logic result_clk;

  zvt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (quotient_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_valid <= 1'b0;
      vote_a        <= 1'b0;
      vote_c        <= 1'b0;
      token_out     <= 1'b0;
      misses        <= 6'd0;
    end else begin
      segment_valid <= quotient_valid & ~quotient_tag.token;
      vote_a        <= quotient_valid & ~quotient_tag.token & voted & ~quotient_tag.side;
      vote_c        <= quotient_valid & ~quotient_tag.token & voted & quotient_tag.side;
      token_out     <= quotient_valid & quotient_tag.token;
      if (quotient_valid & quotient_tag.token) begin
        misses <= 6'd0;
      end else if (quotient_valid & ~voted & (misses != 6'd63)) begin
        misses <= misses + 6'd1;
      end
    end
  end

  always_ff @(posedge result_clk) begin
    segment_word <= {quotient_tag.frame, quotient_tag.cut, quotient_tag.start, quotient_tag.points,
                     quotient_tag.row_last, quotient_tag.row_first, quotient_tag.side, voted,
                     voted ? quotient[13:0] : 14'd0};
    vote_bin     <= quotient[13:4];
  end

  // The miss count holds from its token to the next
  always_ff @(posedge clk) begin
    if (quotient_valid & quotient_tag.token) begin
      token_vote_misses <= misses;
    end
  end

endmodule

`default_nettype wire
