// ============================================================================
// zvt_ring.sv -- configuration shift ring, shadow and update request
// ============================================================================

`default_nettype none

module zvt_ring (
  input  logic         ring_clk,
  input  logic         ring_close,
  input  logic         ring_reset,
  input  logic         scan_en,

  // ring port
  input  logic         ring_en,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,

  // core handshake
  output logic [408:0] shadow,
  output logic         request,
  input  logic         acknowledge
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
  // Port qualification
  // ==========================================================================

  // The ring inputs go straight to the ring, shadow and ring_out registers,
  // with only their enables and the default load in front, so the ring shifts
  // at the edge that samples ring_en
  logic active;
  logic shift;
  logic update;

  assign active = ~ring_close & ~ring_reset;
  assign shift  = ring_en & active;
  assign update = ring_update & active;

  // ==========================================================================
  // Shift register
  // ==========================================================================

  logic         ring_gated_clk;
  logic [408:0] ring;

  zvt_clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      (shift | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  always_ff @(posedge ring_gated_clk) begin
    ring <= ring_reset ? DEFAULTS : {ring[407:0], ring_in};
  end

  // ==========================================================================
  // Shadow and request
  // ==========================================================================

  logic acknowledge_sync;
  logic accept;
  logic update_ignored;
  logic shadow_clk;

  zvt_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign accept = update & ~request & ~acknowledge_sync;

  zvt_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (accept | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= ring_reset ? DEFAULTS : ring;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request        <= 1'b0;
      update_ignored <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      if (update & ~accept) begin
        update_ignored <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_close | ring_reset) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= ring_en ? ring[408] : update_ignored;
    end
  end

endmodule

`default_nettype wire
