// ============================================================================
// zvt_reset_sync.sv -- three-stage reset synchronizer with test bypass
// ============================================================================

`default_nettype none

module zvt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic close,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // No asynchronous clear, so both reset edges are synchronous
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Ports close one cycle before the logic resets
  assign close = test_mode ? ~rst_n : ~stage2;
  assign reset = test_mode ? ~rst_n : ~stage3;

endmodule

`default_nettype wire
