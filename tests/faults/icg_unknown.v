// deliberate test fault: clock gate whose output is always unknown
// =============================================================================
// icg_unknown.v  Clock gate model with an unknown output
// =============================================================================

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  assign GCLK = 1'bx;

endmodule
