// Sample buffer from iq_clk into core_clk, with the slot marks of the iq timebase.
module smp_buffer (
  // IQ SIDE
  input  logic        iq_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        iq_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [15:0] iq_cfg_period,
  input  logic [15:0] iq_cfg_offset,
  input  logic        iq_cfg_load,
  input  logic [1:0]  iq_cfg_id,
  output logic        iq_cfg_applied,

  // CORE SIDE
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        pop,
  input  logic        take_mark,
  output logic        head_ready,
  output logic        head_ready2,
  output logic        head_mark,
  output logic [7:0]  mark_seq,
  output logic        mark_newcfg,
  output logic [1:0]  mark_cfg_id,
  output logic        mark_newcfg_waiting,
  output logic        mark_overflow,
  output logic        flush,
  output logic [31:0] read_word
);

  // ============================================================
  // IQ DOMAIN
  // ============================================================

  // CORE RESET SEEN
  logic core_live;

  sync_bit #(.STAGES(2)) u_core_live (
    .clk   (iq_clk),
    .rst_n (iq_rst_n),
    .d     (core_rst_n),
    .q     (core_live)
  );

  // ACCEPTANCE
  // The counter starts at the release edge of the iq reset, so the first
  // sample taken is the one sampled at edge 32. Until a set arrives the
  // timebase runs on the reset values of P and SLOT_OFFSET, which are the
  // defaults that an APB reset sends.
  logic [4:0] edge_count;
  logic       accept;

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      edge_count <= 5'd6;
    end else if (edge_count != 5'd31) begin
      edge_count <= edge_count + 5'd1;
    end
  end

  assign accept = smp_valid && (edge_count == 5'd31);

  // TIMEBASE
  logic        running;
  logic [16:0] next_pos;
  logic [16:0] start_pos;
  logic [16:0] this_pos;
  logic [15:0] period;
  logic        cfg_pending;
  logic        slot_start;
  logic        slot_end;
  logic        load_now;

  assign start_pos  = (iq_cfg_offset == 16'd0) ? 17'd0 : {iq_cfg_period - iq_cfg_offset, 1'b0};
  assign this_pos   = running ? next_pos : start_pos;
  assign slot_start = (this_pos == 17'd0);
  assign load_now   = !running || (slot_start && cfg_pending);
  assign slot_end   = load_now ? (this_pos == {iq_cfg_period - 16'd1, 1'b1})
                               : (this_pos == {period - 16'd1, 1'b1});

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      running     <= 1'b0;
      next_pos    <= '0;
      period      <= '0;
    end else begin
      if (accept) begin
        running  <= 1'b1;
        next_pos <= slot_end ? 17'd0 : this_pos + 17'd1;
      end
      if (accept && load_now) begin
        period <= iq_cfg_period;
      end
    end
  end

  // WRITE SIDE
  logic [8:0] write_ptr;
  logic [8:0] write_gray;
  logic [8:0] read_gray_iq;
  logic [8:0] read_ptr_iq;
  logic       full;
  logic       write_en;
  logic       dropping;
  logic       lost;

  assign full     = (write_ptr[7:0] == read_ptr_iq[7:0]) && (write_ptr[8] != read_ptr_iq[8]);
  assign write_en = accept && core_live && !full && (slot_start || !dropping);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_ptr_iq[i] = ^(read_gray_iq >> i);
    end
  end

  // SET HANDOVER
  // A set loaded before the first sample is used at once. Otherwise it is applied
  // at the next slot start and acknowledged once a start has written its flagged
  // mark, so the core sees that mark before the next set can reach it. A start that
  // finds the buffer full reloads the same P and keeps the set pending. A core in
  // reset needs no mark, because it activates its set at its first one. Only a
  // mark written while a loaded set is pending is flagged, so a timebase that
  // starts on the default P with no set loaded writes its first mark unflagged.
  logic start_marked;

  assign start_marked   = accept && slot_start && (!core_live || !full);
  assign iq_cfg_applied = (iq_cfg_load && !running) || (start_marked && cfg_pending);

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      cfg_pending <= 1'b0;
    end else if (iq_cfg_load) begin
      cfg_pending <= 1'b1;
    end else if (start_marked) begin
      cfg_pending <= 1'b0;
    end
  end

  // MARK
  logic [8:0] mark_addr_iq;
  logic [7:0] mark_seq_iq;
  logic       mark_newcfg_iq;
  logic [1:0] mark_cfg_id_iq;        // set applied at a flagged mark
  logic       mark_overflow_iq;
  logic       mark_toggle_iq;
  logic [7:0] seq;

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      write_ptr      <= '0;
      write_gray     <= '0;
      dropping       <= 1'b0;
      lost           <= 1'b0;
      mark_toggle_iq <= 1'b0;
      seq            <= '0;
    end else if (!core_live) begin
      // Samples dropped here are reported with the next mark as an overflow.
      write_ptr      <= '0;
      write_gray     <= '0;
      dropping       <= 1'b0;
      lost           <= lost || accept;
      mark_toggle_iq <= 1'b0;
      if (accept && slot_start) begin
        seq <= seq + 8'd1;
      end
    end else if (accept) begin
      if (write_en) begin
        write_ptr  <= write_ptr + 9'd1;
        write_gray <= (write_ptr + 9'd1) ^ ((write_ptr + 9'd1) >> 1);
        dropping   <= 1'b0;
      end else begin
        dropping   <= 1'b1;
        lost       <= 1'b1;
      end
      if (write_en && slot_start) begin
        mark_toggle_iq <= !mark_toggle_iq;
        lost           <= 1'b0;
      end
      if (slot_start) begin
        seq <= seq + 8'd1;
      end
    end
  end

  always_ff @(posedge iq_clk) begin
    if (write_en && slot_start) begin
      mark_addr_iq     <= write_ptr;
      mark_seq_iq      <= seq;
      mark_newcfg_iq   <= cfg_pending;
      mark_cfg_id_iq   <= iq_cfg_id;
      mark_overflow_iq <= lost;
    end
  end

  // ============================================================
  // CROSSINGS
  // ============================================================

  logic [8:0] write_gray_core;
  logic [8:0] read_gray;
  logic       iq_live;
  logic       mark_toggle_core;

  for (genvar i = 0; i < 9; i++) begin : g_ptr_sync
    sync_bit #(.STAGES(4)) u_write_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
    sync_bit #(.STAGES(3)) u_read_sync (
      .clk   (iq_clk),
      .rst_n (iq_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_iq[i])
    );
  end

  sync_bit #(.STAGES(2)) u_iq_live (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (iq_rst_n),
    .q     (iq_live)
  );

  sync_bit #(.STAGES(3)) u_mark_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mark_toggle_iq),
    .q     (mark_toggle_core)
  );

  // ============================================================
  // CORE DOMAIN
  // ============================================================

  assign flush = !iq_live;

  // WRITE POINTER
  logic [8:0] write_decoded;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_decoded[i] = ^(write_gray_core >> i);
    end
  end

  // MARK CAPTURE
  // The mark fields are held on the iq side until the next mark, so they are
  // sampled once the synchronised toggle shows a change.
  logic       mark_seen;
  logic       mark_taken;
  logic [8:0] mark_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_seen  <= 1'b0;
      mark_taken <= 1'b0;
    end else if (flush) begin
      mark_seen  <= 1'b0;
      mark_taken <= 1'b0;
    end else begin
      mark_seen <= mark_toggle_core;
      if (take_mark) begin
        mark_taken <= mark_seen;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (mark_toggle_core != mark_seen) begin
      mark_addr     <= mark_addr_iq;
      mark_seq      <= mark_seq_iq;
      mark_newcfg   <= mark_newcfg_iq;
      mark_cfg_id   <= mark_cfg_id_iq;
      mark_overflow <= mark_overflow_iq;
    end
  end

  // FLAGGED MARK NOT YET TAKEN
  assign mark_newcfg_waiting = (mark_seen != mark_taken) && mark_newcfg;

  // READ SIDE
  logic [8:0] read_ptr;
  logic       read_en;
  logic [7:0] read_addr;
  logic [8:0] read_next;
  logic [31:0] read_data;

  assign read_next = read_ptr + 9'd1;

  // READER FLAGS
  // The fill level and the mark compare are registered from the pointers'
  // next values, with both outcomes of the pop worked out ahead. The pop
  // then only selects one, which keeps the pointer arithmetic out of the
  // slot timer's decision path.
  logic [8:0] mark_addr_next;
  logic [8:0] fill_hold;
  logic [8:0] fill_pop;
  logic       ready_flag;
  logic       ready2_flag;
  logic       at_mark_flag;

  assign mark_addr_next = (mark_toggle_core != mark_seen) ? mark_addr_iq : mark_addr;
  assign fill_hold      = write_decoded - read_ptr;
  assign fill_pop       = write_decoded - read_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_flag   <= 1'b0;
      ready2_flag  <= 1'b0;
      at_mark_flag <= 1'b0;
    end else if (flush) begin
      ready_flag   <= 1'b0;
      ready2_flag  <= 1'b0;
      at_mark_flag <= (mark_addr_next == 9'd0);
    end else if (pop) begin
      ready_flag   <= (fill_pop != 9'd0);
      ready2_flag  <= (fill_pop[8:1] != 8'd0);
      at_mark_flag <= (read_next == mark_addr_next);
    end else begin
      ready_flag   <= (fill_hold != 9'd0);
      ready2_flag  <= (fill_hold[8:1] != 8'd0);
      at_mark_flag <= (read_ptr == mark_addr_next);
    end
  end

  assign head_ready  = ready_flag;
  assign head_ready2 = ready2_flag;
  assign head_mark   = (mark_seen != mark_taken) && at_mark_flag;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
      read_en   <= 1'b0;
    end else if (flush) begin
      read_ptr  <= '0;
      read_gray <= '0;
      read_en   <= 1'b0;
    end else begin
      read_en <= pop;
      if (pop) begin
        read_ptr  <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_addr <= read_ptr[7:0];
    read_word <= read_data;
  end

  // BUFFER RAM
  ram_2p_256x32 u_smp_ram (
    .clk_a      (core_clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .clk_b      (iq_clk),
    .write_en   (write_en),
    .write_addr (write_ptr[7:0]),
    .write_data (smp_data)
  );

endmodule
