// =============================================================================
// scan_shift_tb.v  Shift through every scan chain of the netlist
// =============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 8;
  parameter CYCLES = 1700;

  reg        clk;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

  reg        pattern  [0:CHAINS-1][0:CYCLES-1];
  reg        observed [0:CHAINS-1][0:CYCLES-1];

  integer    seed;
  integer    chain;
  integer    cycle;
  integer    first;
  integer    errors;
  reg        inverts;

  // Functional inputs held quiet
  zvt u_zvt (
    .clk         (clk),
    .rst_n       (1'b1),
    .ring_clk    (clk),
    .ring_rst_n  (1'b1),
    .ring_en     (1'b0),
    .ring_update (1'b0),
    .ring_in     (1'b0),
    .ring_out    (),
    .cl_data     (64'd0),
    .cl_valid    (1'b0),
    .cl_ready    (),
    .seg_data    (),
    .seg_valid   (),
    .seg_ready   (1'b0),
    .dec_data    (),
    .dec_valid   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Pseudo-random pattern per chain
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      seed = 1009 * (chain + 1);
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        pattern[chain][cycle] = $random(seed);
      end
    end
  end

  // Shift at 100 MHz
  // Both clocks share one waveform, which is safe because no chain mixes
  // clocks. Every flop starts unknown, so the first known bit at a scan_out
  // marks the chain's length.
  initial begin
    clk     = 1'b0;
    scan_in = 8'd0;
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // Length, inversion and every later bit
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first = -1;
      for (cycle = CYCLES - 1; cycle >= 0; cycle = cycle - 1) begin
        if (observed[chain][cycle] === 1'bx || observed[chain][cycle] === 1'bz) begin
          first = cycle + 1;
          cycle = -1;
        end
      end
      if (first < 0) begin
        first = 0;
      end
      if (first >= CYCLES) begin
        $display("CHAIN %0d length -1 inverts -1 errors %0d checked 0", chain, CYCLES);
      end else begin
        inverts = observed[chain][first] ^ pattern[chain][0];
        errors  = 0;
        for (cycle = first; cycle < CYCLES; cycle = cycle + 1) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - first] ^ inverts)) begin
            errors = errors + 1;
          end
        end
        $display("CHAIN %0d length %0d inverts %0d errors %0d checked %0d",
                 chain, first, inverts, errors, CYCLES - first);
      end
    end
    $finish;
  end

endmodule
