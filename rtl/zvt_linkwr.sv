// ============================================================================
// zvt_linkwr.sv -- link record pairing, link memories and frame hand-over
// ============================================================================

`default_nettype none

module zvt_linkwr (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // link records
  input  logic         record_valid,
  input  logic         record_end,
  input  logic         record_slot,
  input  logic [8:0]   record_index,
  input  logic [63:0]  record_data,

  // frame hand-over
  output logic         frame_valid,
  input  logic         frame_ready,
  output logic         frame_slot,

  // link read
  input  logic         link_rd_en,
  input  logic         link_rd_slot,
  input  logic [7:0]   link_rd_addr,
  output logic [127:0] link_rdata0,
  output logic [127:0] link_rdata1
);

  // ==========================================================================
  // Record pairing
  // ==========================================================================

  // An even record waits for its odd partner; the end tag of an odd frame
  // carries an odd count, so it writes the waiting record as a half word
  logic        held_clk;
  logic [63:0] held_record;
  logic        write;
  logic [1:0]  write_here;
  logic [1:0]  read_here;
  logic [7:0]  macro_addr [2];

  zvt_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (record_valid & ~record_end & ~record_index[0]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_record <= record_data;
  end

  assign write = record_valid & record_index[0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_here[k] = write & (record_slot == 1'(k));
      read_here[k]  = link_rd_en & (link_rd_slot == 1'(k));
      macro_addr[k] = write_here[k] ? record_index[8:1] : link_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((write_here & read_here) == 2'b00) else $error("link memory written and read in one cycle");
    end
  end

  // ==========================================================================
  // Link memories
  // ==========================================================================

  zvt_sram_256x128 u_link0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_here[0] | read_here[0]),
    .we      (write_here[0]),
    .addr    (macro_addr[0]),
    .wdata   ({record_data, held_record}),
    .rdata   (link_rdata0)
  );

  zvt_sram_256x128 u_link1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_here[1] | read_here[1]),
    .we      (write_here[1]),
    .addr    (macro_addr[1]),
    .wdata   ({record_data, held_record}),
    .rdata   (link_rdata1)
  );

  // ==========================================================================
  // Frame hand-over
  // ==========================================================================

  // Frames alternate between the slots, so hand-over follows the slot order
  logic [1:0] written;
  logic [1:0] frame_done;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      frame_done[k] = record_valid & record_end & (record_slot == 1'(k));
    end
  end

  assign frame_valid = written[frame_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      written    <= 2'b00;
      frame_slot <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (frame_done[k]) begin
          written[k] <= 1'b1;
        end else if (frame_valid & frame_ready & (frame_slot == 1'(k))) begin
          written[k] <= 1'b0;
        end
      end
      if (frame_valid & frame_ready) begin
        frame_slot <= ~frame_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((frame_done & written) == 2'b00) else $error("frame ended on a slot not yet handed over");
    end
  end

endmodule

`default_nettype wire
