// =============================================================================
// startup_random_tb.sv  Assertions from a random register start
// =============================================================================

`timescale 1ns/1ps

module startup_random_tb;

  parameter int RING_RESET_CYCLES = 8;
  parameter int RUN_CYCLES        = 2800;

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

  int          cycle      = 0;
  bit          released   = 1'b0;
  int          segments   = 0;
  int          decisions  = 0;
  int          row;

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
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  // Core clock edges, the first at 470 ps
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (released && seg_valid) begin
      segments <= segments + 1;
    end
    if (released && dec_valid) begin
      decisions <= decisions + 1;
      $display("STARTUP decision at edge %0d: %h", cycle + 1, dec_data);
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

  function automatic logic [63:0] cluster(input int cluster_row, input int pad, input int drift);
    return {33'd0, 1'b0, 8'(cluster_row), 8'(pad), 14'(drift)};
  endfunction

  // Assertion control
  // The reset synchronizer has no clear, so after a random start reset is
  // undefined until three edges have clocked the asserted rst_n through it.
  // The design's assertions are held off until then (+assert_from_start
  // leaves them on from time 0).
  initial begin
    if (!$test$plusargs("assert_from_start")) begin
      $assertoff(0, u_zvt);
      repeat (3) @(posedge clk);
      @(negedge clk);
      $asserton(0, u_zvt);
      $display("STARTUP assertions on from edge %0d", cycle + 1);
    end
  end

  // Stimulus
  // Both resets are low from time 0, so the synchronizers fill with their
  // asserted level. After release the input takes the discarded end tag, one
  // frame of two tracks through four rows and its end tag, then stays idle
  // past the decision.
  initial begin
    $timeformat(-12, 0, " ps", 0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    cl_valid   = 1'b0;
    cl_data    = 64'd0;
    ring_en    = 1'b0;
    ring_in    = 1'b0;

    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = 1'b1;
    $display("STARTUP resets released before edge %0d", cycle + 1);

    send(64'h8000_0000_0000_0000);
    for (row = 100; row > 96; row = row - 1) begin
      send(cluster(row, 10, 1000 + 4 * (100 - row)));
      send(cluster(row, 40, 3000 + 4 * (100 - row)));
    end
    send(64'h8000_0000_0000_0000);

    wait (cycle >= RUN_CYCLES);
    $display("STARTUP ran %0d edges, %0d segment words, %0d decisions", cycle, segments, decisions);
    if (decisions == 0) begin
      $display("STARTUP FAIL no decision after release");
    end else begin
      $display("STARTUP DONE");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * RUN_CYCLES + 200.0);
    $display("STARTUP FAIL watchdog after edge %0d", cycle);
    $finish;
  end

endmodule
