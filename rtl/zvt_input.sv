// ============================================================================
// zvt_input.sv -- cluster port, frame slots and cluster memories
// ============================================================================

`default_nettype none

module zvt_input (
  input  logic        clk,
  input  logic        close,
  input  logic        reset,
  input  logic        scan_en,

  // cluster port, reserved bits 62:47 ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cl_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cl_valid,
  output logic        cl_ready,

  // admission
  output logic        tag_accepted,
  input  logic [4:0]  tags_outstanding,

  // slots and configuration
  input  logic [1:0]  slot_free,
  output logic [1:0]  config_copy,
  input  logic [8:0]  limit0,
  input  logic [8:0]  limit1,

  // accepted word
  output logic        accept_valid,
  output logic        accept_end,
  output logic        accept_slot,
  output logic [8:0]  accept_index,
  output logic [13:0] accept_time,
  output logic [7:0]  accept_pad,
  output logic [7:0]  accept_row,
  output logic        accept_new_group,
  output logic        accept_adjacent,
  output logic [8:0]  accept_group_first,
  input  logic        probe_load,

  // frame descriptor
  input  logic        frame_slot,
  output logic [9:0]  frame_count,
  output logic [2:0]  frame_seq,
  output logic        frame_discarded,
  output logic        frame_order_error,
  output logic [5:0]  frame_cluster_drops,

  // cluster read
  input  logic        clu_rd_en,
  input  logic        clu_rd_slot,
  input  logic [8:0]  clu_rd_index,
  output logic [63:0] clu_rd_data
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic [47:0] port_data;
  logic        port_valid;
  logic        port_ready;
  logic        port_transfer;
  logic        discarding;
  logic        push;

  always_ff @(posedge clk) begin
    port_data  <= {cl_data[63], cl_data[46:0]};
    port_valid <= cl_valid;
  end

  always_ff @(posedge clk) begin
    if (close) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= cl_ready;
    end
  end

  assign port_transfer = port_valid & port_ready;

  // Words after a core reset are dropped up to and including the next end tag
  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b1;
    end else if (port_transfer & port_data[47]) begin
      discarding <= 1'b0;
    end
  end

  assign push         = port_transfer & ~discarding;
  assign tag_accepted = push & port_data[47];

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  skid_count_next;
  logic [47:0] skid_entry0;
  logic [47:0] skid_entry1;
  logic        skid_clk0;
  logic        skid_clk1;
  logic [47:0] head;
  logic        head_valid;
  logic        pop;

  assign skid_push       = push & ~((skid_count == 2'd0) & pop);
  assign skid_pop        = pop & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  zvt_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (skid_push & ~skid_write),
    .test_enable (scan_en),
    .gated_clk   (skid_clk0)
  );

  zvt_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (skid_push & skid_write),
    .test_enable (scan_en),
    .gated_clk   (skid_clk1)
  );

  always_ff @(posedge skid_clk0) begin
    skid_entry0 <= port_data;
  end

  always_ff @(posedge skid_clk1) begin
    skid_entry1 <= port_data;
  end

  // An empty buffer passes the port word straight through
  assign head       = (skid_count == 2'd0) ? port_data : skid_read ? skid_entry1 : skid_entry0;
  assign head_valid = (skid_count != 2'd0) | push;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read  <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end
  end

  // Ready keeps room for the word in flight and the next one; the end tag in
  // the port register is not yet counted by the release queue
  logic room;
  logic admit;

  assign room  = ({1'b0, skid_count_next} + {2'b0, cl_ready}) <= 3'd1;
  assign admit = ({1'b0, tags_outstanding} + {5'b0, tag_accepted}) < 6'd18;

  always_ff @(posedge clk) begin
    if (close | reset) begin
      cl_ready <= 1'b0;
    end else begin
      cl_ready <= room & admit;
    end
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  logic        head_end;
  logic [7:0]  head_row;
  logic        head_side;

  assign head_end  = head[47];
  assign head_row  = head[29:22];
  assign head_side = head[30];

  // Frame state
  logic        in_frame;
  logic        next_slot;
  logic        current_slot;
  logic [1:0]  slot_busy;
  logic [2:0]  sequence_count;
  logic        discard_pending;
  logic [9:0]  kept_count;
  logic [5:0]  drop_count;
  logic        order_error;

  // Group state
  logic        has_last;
  logic        last_side;
  logic [7:0]  last_row;
  logic [5:0]  group_count;
  logic [8:0]  group_first;

  logic        first_word;
  logic        word_slot;
  logic        slot_open;
  logic        accept_free;
  logic [8:0]  limit_m1;
  logic        limit_reached;
  logic        same_group;
  logic        drop;
  logic        keep;
  logic        load;
  logic        new_order_error;
  logic        adjacent;

  assign first_word  = ~in_frame;
  assign word_slot   = first_word ? next_slot : current_slot;
  assign slot_open   = in_frame | ~slot_busy[next_slot];
  assign accept_free = ~accept_valid | probe_load;
  assign pop         = head_valid & slot_open & accept_free;

  // The slot copy is written at the first word, so the first word skips the limit
  assign limit_m1      = current_slot ? limit1 : limit0;
  assign limit_reached = in_frame & (kept_count > {1'b0, limit_m1});

  assign same_group = has_last & (head_side == last_side) & (head_row == last_row);
  assign drop       = ~head_end & (limit_reached | (same_group & (group_count == 6'd48)));
  assign keep       = ~head_end & ~drop;
  assign load       = pop & (keep | head_end);

  assign new_order_error = has_last & ~same_group & (((head_side == last_side) & (head_row > last_row)) | (last_side & ~head_side));
  assign adjacent        = has_last & ~same_group & (head_side == last_side) & ({1'b0, last_row} == {1'b0, head_row} + 9'd1);

  assign config_copy[0] = pop & first_word & ~next_slot;
  assign config_copy[1] = pop & first_word & next_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame        <= 1'b0;
      next_slot       <= 1'b0;
      current_slot    <= 1'b0;
      slot_busy       <= 2'b00;
      sequence_count  <= 3'd0;
      discard_pending <= 1'b1;
      kept_count      <= 10'd0;
      drop_count      <= 6'd0;
      order_error     <= 1'b0;
      has_last        <= 1'b0;
      last_side       <= 1'b0;
      last_row        <= 8'd0;
      group_count     <= 6'd0;
      group_first     <= 9'd0;
    end else begin
      slot_busy <= slot_busy & ~slot_free;

      if (pop) begin
        in_frame <= ~head_end;

        if (first_word) begin
          current_slot         <= next_slot;
          slot_busy[next_slot] <= 1'b1;
        end

        if (keep) begin
          kept_count  <= kept_count + 10'd1;
          has_last    <= 1'b1;
          last_side   <= head_side;
          last_row    <= head_row;
          order_error <= order_error | new_order_error;
          if (same_group) begin
            group_count <= group_count + 6'd1;
          end else begin
            group_count <= 6'd1;
            group_first <= kept_count[8:0];
          end
        end

        if (drop & (drop_count != 6'd63)) begin
          drop_count <= drop_count + 6'd1;
        end

        if (head_end) begin
          next_slot       <= ~next_slot;
          sequence_count  <= sequence_count + 3'd1;
          discard_pending <= 1'b0;
          kept_count      <= 10'd0;
          drop_count      <= 6'd0;
          order_error     <= 1'b0;
          has_last        <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int k = 0; k < 2; k++) begin
        assert (!slot_free[k] || slot_busy[k]) else $error("slot %0d freed while not held", k);
      end
      assert ({1'b0, tags_outstanding} + {5'b0, tag_accepted} <= 6'd20) else $error("more than 20 end tags outstanding");
      assert (skid_count_next <= 2'd2) else $error("skid buffer overrun");
    end
  end

  // ==========================================================================
  // Accepted word
  // ==========================================================================

  logic        accept_clk;
  logic [46:0] accept_word;
  logic        write_pending;

  zvt_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_word        <= head[46:0];
    accept_end         <= head_end;
    accept_slot        <= word_slot;
    accept_index       <= kept_count[8:0];
    accept_new_group   <= ~same_group;
    accept_adjacent    <= adjacent;
    accept_group_first <= same_group ? group_first : kept_count[8:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid  <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      accept_valid  <= load | (accept_valid & ~probe_load);
      write_pending <= pop & keep;
    end
  end

  assign accept_time = accept_word[13:0];
  assign accept_pad  = accept_word[21:14];
  assign accept_row  = accept_word[29:22];

  // ==========================================================================
  // Frame descriptors
  // ==========================================================================

  logic [9:0]  slot_count [2];
  logic [2:0]  slot_seq [2];
  logic        slot_discarded [2];
  logic        slot_order_error [2];
  logic [5:0]  slot_drops [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (pop & head_end & (word_slot == 1'(k))) begin
        slot_count[k]       <= kept_count;
        slot_seq[k]         <= sequence_count;
        slot_discarded[k]   <= discard_pending;
        slot_order_error[k] <= order_error;
        slot_drops[k]       <= drop_count;
      end
    end
  end

  assign frame_count         = slot_count[frame_slot];
  assign frame_seq           = slot_seq[frame_slot];
  assign frame_discarded     = slot_discarded[frame_slot];
  assign frame_order_error   = slot_order_error[frame_slot];
  assign frame_cluster_drops = slot_drops[frame_slot];

  // ==========================================================================
  // Cluster memories
  // ==========================================================================

  // Macro 2*slot+half holds the indices whose bit 8 equals half
  logic [3:0]  write_here;
  logic [3:0]  read_here;
  logic [7:0]  macro_addr [4];
  logic [63:0] macro_rdata [4];
  logic [63:0] write_data;
  logic [1:0]  read_select;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_here[m] = write_pending & (accept_slot == m[1]) & (accept_index[8] == m[0]);
      read_here[m]  = clu_rd_en & (clu_rd_slot == m[1]) & (clu_rd_index[8] == m[0]);
      macro_addr[m] = write_here[m] ? accept_index[7:0] : clu_rd_index[7:0];
    end
  end

  assign write_data = {17'd0, accept_word};

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((write_here & read_here) == 4'b0000) else $error("cluster memory written and read in one cycle");
    end
  end

  zvt_sram_256x64 u_clu0a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_here[0] | read_here[0]),
    .we      (write_here[0]),
    .addr    (macro_addr[0]),
    .wdata   (write_data),
    .rdata   (macro_rdata[0])
  );

  zvt_sram_256x64 u_clu0b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_here[1] | read_here[1]),
    .we      (write_here[1]),
    .addr    (macro_addr[1]),
    .wdata   (write_data),
    .rdata   (macro_rdata[1])
  );

  zvt_sram_256x64 u_clu1a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_here[2] | read_here[2]),
    .we      (write_here[2]),
    .addr    (macro_addr[2]),
    .wdata   (write_data),
    .rdata   (macro_rdata[2])
  );

  zvt_sram_256x64 u_clu1b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_here[3] | read_here[3]),
    .we      (write_here[3]),
    .addr    (macro_addr[3]),
    .wdata   (write_data),
    .rdata   (macro_rdata[3])
  );

  always_ff @(posedge clk) begin
    if (clu_rd_en) begin
      read_select <= {clu_rd_slot, clu_rd_index[8]};
    end
  end

  assign clu_rd_data = macro_rdata[read_select];

endmodule

`default_nettype wire
