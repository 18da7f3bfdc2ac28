// ============================================================================
// zvt_histogram.sv -- vote counts, touched words and running peak
// ============================================================================

`default_nettype none

module zvt_histogram (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // votes and end of frame, in walk order
  input  logic       vote_valid,
  input  logic [9:0] vote_bin,
  input  logic       token_valid,

  // peak of the frame, one cycle after its token
  output logic       report_valid,
  output logic       report_no_peak,
  output logic [9:0] report_bin
);

  // Bin b is lane b[1:0] of word b[9:2]. A vote reads its word in one cycle
  // and writes it back in the next. Votes of one side arrive at least four
  // cycles apart, so every read sees the previous vote's write in the memory
  // itself and no value is forwarded. A vote in the cycle after another is
  // flagged below.

  logic         read_valid;
  logic [9:0]   read_bin;
  logic         read_touched;
  logic [63:0]  read_word;
  logic [15:0]  read_count;
  logic [15:0]  next_count;
  logic [63:0]  write_word;
  logic [63:0]  rdata;
  logic [7:0]   memory_addr;
  logic [255:0] touched;
  logic         candidate_valid;
  logic [15:0]  candidate_count;
  logic [9:0]   candidate_bin;
  logic         peak_valid;
  logic         peak_better;
  logic [15:0]  peak_count;
  logic [9:0]   peak_bin;

  // ==========================================================================
  // Memory
  // ==========================================================================

  assign memory_addr = read_valid ? read_bin[9:2] : vote_bin[9:2];

  zvt_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (vote_valid | read_valid),
    .we      (read_valid),
    .addr    (memory_addr),
    .wdata   (write_word),
    .rdata   (rdata)
  );

  // ==========================================================================
  // Read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= vote_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vote_valid) begin
      read_bin     <= vote_bin;
      read_touched <= touched[vote_bin[9:2]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(vote_valid & read_valid)) else $error("votes of one side in consecutive cycles");
      assert (!(token_valid & (read_valid | candidate_valid))) else $error("token overtakes a vote");
    end
  end

  // ==========================================================================
  // Modify and write
  // ==========================================================================

  // A word not touched in this frame counts as zero
  assign read_word  = read_touched ? rdata : 64'd0;
  assign read_count = read_word[16 * read_bin[1:0] +: 16];
  assign next_count = (read_count == 16'hffff) ? read_count : read_count + 16'd1;

  // Constant part-selects per lane: Verilator misreads the negative-base
  // part-select that Yosys writes for a variable one
  always_comb begin
    write_word = read_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (read_bin[1:0] == 2'(lane)) begin
        write_word[16 * lane +: 16] = next_count;
      end
    end
  end

  // Touched words, cleared by the token for the next frame
  logic touched_clk;

  zvt_clock_gate u_touched_gate (
    .clk         (clk),
    .enable      (read_valid | token_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (touched_clk)
  );

  always_ff @(posedge touched_clk) begin
    if (reset | token_valid) begin
      touched <= '0;
    end else begin
      touched[read_bin[9:2]] <= 1'b1;
    end
  end

  // ==========================================================================
  // Running peak
  // ==========================================================================

  // Strictly greater wins, an equal count goes to the lower bin
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      candidate_count <= next_count;
      candidate_bin   <= read_bin;
    end
  end

  assign peak_better = ~peak_valid | (candidate_count > peak_count)
                     | ((candidate_count == peak_count) & (candidate_bin < peak_bin));

  always_ff @(posedge clk) begin
    if (reset) begin
      peak_valid   <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= token_valid;
      if (token_valid) begin
        peak_valid <= 1'b0;
      end else if (candidate_valid) begin
        peak_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid & peak_better) begin
      peak_count <= candidate_count;
      peak_bin   <= candidate_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      report_no_peak <= ~peak_valid;
      report_bin     <= peak_bin;
    end
  end

endmodule

`default_nettype wire
