// =============================================================================
// reset_xcheck_tb.sv  Unknown control outputs after reset
// =============================================================================

`timescale 1ns/10ps

module reset_xcheck_tb;

  parameter RUN_CYCLES   = 2800;
  parameter RESET_CYCLES = 8;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [63:0] cl_data;
  logic        cl_valid;
  logic        cl_ready;
  logic [63:0] seg_data;
  logic        seg_valid;
  logic [47:0] dec_data;
  logic        dec_valid;
  logic        ring_en;
  logic        ring_in;
  logic        ring_out;
  logic        checking;

  integer      checked   [0:5];
  integer      unknown   [0:5];
  integer      first_bad [0:5];
  integer      index;
  integer      row;

  zvt u_zvt (
    .cl_data     (cl_data),
    .cl_valid    (cl_valid),
    .cl_ready    (cl_ready),
    .seg_data    (seg_data),
    .seg_valid   (seg_valid),
    .seg_ready   (1'b1),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_en     (ring_en),
    .ring_update (1'b0),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  // Unknown counts
  task automatic observe(input integer item, input logic value_known, input integer cycle);
    checked[item] = checked[item] + 1;
    if (!value_known) begin
      if (unknown[item] == 0) begin
        first_bad[item] = cycle;
      end
      unknown[item] = unknown[item] + 1;
    end
  endtask

  integer cycle;

  always @(negedge clk) begin
    if (checking) begin
      observe(0, !$isunknown(cl_ready), cycle);
      observe(1, !$isunknown(seg_valid), cycle);
      observe(2, !$isunknown(dec_valid), cycle);
      if (seg_valid === 1'b1) begin
        observe(4, !$isunknown(seg_data), cycle);
      end
      if (dec_valid === 1'b1) begin
        $display("DECISION %b", dec_data);
        observe(5, !$isunknown(dec_data), cycle);
      end
      cycle = cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      observe(3, !$isunknown(ring_out), cycle);
    end
  end

  // One word through the valid/ready pair
  task automatic send(input logic [63:0] word);
    @(negedge clk);
    cl_valid = 1'b1;
    cl_data  = word;
    while (cl_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.1;
    cl_valid = 1'b0;
  endtask

  function automatic logic [63:0] cluster(input integer cluster_row, input integer pad, input integer drift);
    return {33'd0, 1'b0, 8'(cluster_row), 8'(pad), 14'(drift)};
  endfunction

  // Stimulus
  // Both resets are held over the same span, then the input is opened with a
  // lone end tag (the discard after reset), one frame of two tracks through
  // four rows and its end tag. A few ring bits are shifted without an update.
  initial begin
    for (index = 0; index < 6; index = index + 1) begin
      checked[index]   = 0;
      unknown[index]   = 0;
      first_bad[index] = -1;
    end
    cycle      = 0;
    checking   = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    cl_valid   = 1'b0;
    cl_data    = 64'd0;
    ring_en    = 1'b0;
    ring_in    = 1'b0;

    repeat (RESET_CYCLES) @(posedge ring_clk);
    #2;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;

    fork
      begin
        send(64'h8000_0000_0000_0000);
        for (row = 100; row > 96; row = row - 1) begin
          send(cluster(row, 10, 1000 + 4 * (100 - row)));
          send(cluster(row, 40, 3000 + 4 * (100 - row)));
        end
        send(64'h8000_0000_0000_0000);
      end
      begin
        repeat (3) @(negedge ring_clk);
        for (index = 0; index < 16; index = index + 1) begin
          ring_en = 1'b1;
          ring_in = index[0] ^ index[2];
          @(negedge ring_clk);
        end
        ring_en = 1'b0;
      end
    join

    wait (cycle >= RUN_CYCLES);
    report();
  end

  // Watchdog
  // A stimulus stuck behind cl_ready still reports, so the stall shows as the
  // unknown or missing figures of the outputs.
  initial begin
    #(2.0 * RUN_CYCLES + 200.0);
    report();
  end

  task automatic report;
    $display("XCHECK cl_ready  %0d %0d %0d", checked[0], unknown[0], first_bad[0]);
    $display("XCHECK seg_valid %0d %0d %0d", checked[1], unknown[1], first_bad[1]);
    $display("XCHECK dec_valid %0d %0d %0d", checked[2], unknown[2], first_bad[2]);
    $display("XCHECK ring_out  %0d %0d %0d", checked[3], unknown[3], first_bad[3]);
    $display("XCHECK seg_data  %0d %0d %0d", checked[4], unknown[4], first_bad[4]);
    $display("XCHECK dec_data  %0d %0d %0d", checked[5], unknown[5], first_bad[5]);
    $finish;
  endtask

endmodule
