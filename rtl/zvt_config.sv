// ============================================================================
// zvt_config.sv -- working configuration and per-slot frame copies
// ============================================================================

`default_nettype none

module zvt_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ring handshake
  input  logic [408:0] shadow,
  input  logic         request,
  output logic         acknowledge,

  // frame copies
  input  logic [1:0]   config_copy,
  output logic [408:0] cfg_slot0,
  output logic [408:0] cfg_slot1
);

  // ==========================================================================
  // Defaults
  // ==========================================================================

  function automatic logic [408:0] config_default();
    logic [408:0] value;
    value = '0;
    for (int k = 0; k < 10; k++) begin
      value[39*k +: 8]       = 8'(16 * k);
      value[39*k + 8 +: 12]  = 12'(256 + 128 * k);
      value[39*k + 20 +: 5]  = 5'd8;
      value[39*k + 25 +: 4]  = 4'd2;
      value[39*k + 29 +: 10] = 10'd64;
    end
    value[398:390] = 9'd511;
    value[408:399] = 10'd1023;
    return value;
  endfunction

  localparam logic [408:0] DEFAULTS = config_default();

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic request_sync;
  logic take;

  zvt_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The shadow is stable while the request is high
  assign take = request_sync & ~acknowledge & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Working configuration
  // ==========================================================================

  logic         working_clk;
  logic [408:0] working;

  zvt_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working <= reset ? DEFAULTS : shadow;
  end

  // ==========================================================================
  // Slot copies
  // ==========================================================================

  logic slot0_clk;
  logic slot1_clk;

  zvt_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (config_copy[0]),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  zvt_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (config_copy[1]),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    cfg_slot0 <= working;
  end

  always_ff @(posedge slot1_clk) begin
    cfg_slot1 <= working;
  end

endmodule

`default_nettype wire
