// ============================================================================
// zvt_segout.sv -- segment FIFO, output port and drop count
// ============================================================================

`default_nettype none

module zvt_segout (
  input  logic        clk,
  input  logic        reset,
  input  logic        close,
  input  logic        scan_en,

  // segments and end of frame, in walk order
  input  logic        segment_valid,
  input  logic [47:0] segment_word,
  input  logic        token_valid,

  // drops of the frame, one cycle after its token
  output logic        report_valid,
  output logic [5:0]  report_drops,

  // segment port
  output logic [63:0] seg_data,
  output logic        seg_valid,
  input  logic        seg_ready
);

  // The 16 words are the output register and a 15-entry array behind it.
  // Segments always enter the array, so seg_ready steers only the output
  // register and the read side. A full array implies a held output word,
  // because the output register loads in the cycle after the array
  // becomes nonempty.
  localparam int DEPTH = 15;

  logic [47:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;
  logic        full;
  logic        push;
  logic        drop;
  logic        output_free;
  logic        load_output;
  logic [47:0] output_word;
  logic [5:0]  drops;

  assign full        = (stored == 4'(DEPTH));
  assign push        = segment_valid & ~full;
  assign drop        = segment_valid & full;
  assign output_free = ~seg_valid | seg_ready;
  assign load_output = output_free & (stored != 4'd0);

  // ==========================================================================
  // Array
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic        entry_clk;
    logic [47:0] entry_word;

    zvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= segment_word;
    end

    assign entry[i] = entry_word;

  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      stored        <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (load_output) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      stored <= stored + 4'(push) - 4'(load_output);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clk;

  zvt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset | close) begin
      seg_valid <= 1'b0;
    end else if (output_free) begin
      seg_valid <= (stored != 4'd0);
    end
  end

  assign seg_data = {16'd0, output_word};

  // ==========================================================================
  // Drop count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      drops        <= 6'd0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= token_valid;
      if (token_valid) begin
        drops <= 6'd0;
      end else if (drop & (drops != 6'd63)) begin
        drops <= drops + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      report_drops <= drops;
    end
  end

endmodule

`default_nettype wire
