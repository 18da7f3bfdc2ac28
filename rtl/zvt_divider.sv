// ============================================================================
// zvt_divider.sv -- restoring divider, four units of four steps
// ============================================================================

`default_nettype none

module zvt_divider #(
  parameter int SIDEBAND = 36
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [49:0]         in_dividend,
  input  logic [34:0]         in_divisor,
  input  logic [SIDEBAND-1:0] in_sideband,

  output logic                out_valid,
  output logic [15:0]         out_quotient,
  output logic [SIDEBAND-1:0] out_sideband
);

  // Each unit holds one division for four cycles and forms one quotient bit
  // per cycle, so a new division may start every fourth cycle. Sixteen
  // quotient bits are formed. A quotient of 16384 or more shows in bits 15
  // and 14, and the bits after such a bit are not meaningful.
  localparam int UNITS = 4;

  logic [UNITS-1:0]    busy;
  logic [1:0]          step             [UNITS];
  logic [34:0]         remainder        [UNITS];
  logic [34:0]         divisor          [UNITS];
  logic [15:0]         shifter          [UNITS];
  logic [SIDEBAND-1:0] sideband         [UNITS];
  logic [35:0]         trial            [UNITS];
  logic [36:0]         difference       [UNITS];
  logic [UNITS-1:0]    fits;
  logic [34:0]         next_remainder   [UNITS];
  logic [15:0]         next_shifter     [UNITS];
  logic [UNITS-1:0]    handoff;
  logic [UNITS-1:0]    load;
  logic [34:0]         source_remainder [UNITS];
  logic [34:0]         source_divisor   [UNITS];
  logic [15:0]         source_shifter   [UNITS];
  logic [SIDEBAND-1:0] source_sideband  [UNITS];

  // ==========================================================================
  // Quotient step
  // ==========================================================================

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      trial[u]          = {remainder[u], shifter[u][15]};
      difference[u]     = {1'b0, trial[u]} - {2'b00, divisor[u]};
      fits[u]           = ~difference[u][36];
      next_remainder[u] = fits[u] ? difference[u][34:0] : trial[u][34:0];
      next_shifter[u]   = {shifter[u][14:0], fits[u]};
      handoff[u]        = busy[u] & (step[u] == 2'd3);
    end
  end

  assign load = {handoff[UNITS - 2:0], in_valid};

  // ==========================================================================
  // Units
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (reset) begin
        busy[u] <= 1'b0;
        step[u] <= 2'd0;
      end else if (load[u]) begin
        busy[u] <= 1'b1;
        step[u] <= 2'd0;
      end else if (busy[u]) begin
        busy[u] <= (step[u] != 2'd3);
        step[u] <= step[u] + 2'd1;
      end
    end
  end

  // Unit 0 loads a new division, each later unit the result of the one before
  always_comb begin
    source_remainder[0] = {1'b0, in_dividend[49:16]};
    source_divisor[0]   = in_divisor;
    source_shifter[0]   = in_dividend[15:0];
    source_sideband[0]  = in_sideband;
    for (int u = 1; u < UNITS; u++) begin
      source_remainder[u] = next_remainder[u - 1];
      source_divisor[u]   = divisor[u - 1];
      source_shifter[u]   = next_shifter[u - 1];
      source_sideband[u]  = sideband[u - 1];
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit

    logic                unit_clk;
    logic [34:0]         unit_remainder;
    logic [34:0]         unit_divisor;
    logic [15:0]         unit_shifter;
    logic [SIDEBAND-1:0] unit_sideband;

    zvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[u] | busy[u]),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      if (load[u]) begin
        unit_remainder <= source_remainder[u];
        unit_divisor   <= source_divisor[u];
        unit_shifter   <= source_shifter[u];
        unit_sideband  <= source_sideband[u];
      end else begin
        unit_remainder <= next_remainder[u];
        unit_shifter   <= next_shifter[u];
      end
    end

    assign remainder[u] = unit_remainder;
    assign divisor[u]   = unit_divisor;
    assign shifter[u]   = unit_shifter;
    assign sideband[u]  = unit_sideband;

  end

  // Divisions start at least four cycles apart
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid & busy[0] & ~handoff[0])) else $error("division started within four cycles of the last");
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic result_clk;

  zvt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (handoff[UNITS - 1]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= handoff[UNITS - 1];
    end
  end

  always_ff @(posedge result_clk) begin
    out_quotient <= next_shifter[UNITS - 1];
    out_sideband <= sideband[UNITS - 1];
  end

endmodule

`default_nettype wire
