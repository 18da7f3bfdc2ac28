// ============================================================================
// zvt_sram_256x128.sv -- 256x128 single-port SRAM wrapper
// ============================================================================

`default_nettype none

module zvt_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Chip enable held low in scan shift so the contents survive
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

`default_nettype wire
