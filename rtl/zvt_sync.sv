// ============================================================================
// zvt_sync.sv -- two-flop level synchronizer
// ============================================================================

`default_nettype none

module zvt_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule

`default_nettype wire
