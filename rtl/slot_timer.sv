// Core-side slot timer: reader pacing, slot phases and the region enables.
module slot_timer
  import cedch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_gate_n,          // reset copy for the gate enables

  // sample buffer
  input  logic        head_ready,
  input  logic        head_ready2,
  input  logic        head_mark,
  input  logic [7:0]  mark_seq,
  input  logic        mark_newcfg,
  input  logic        mark_overflow,
  input  logic        flush,
  output logic        pop,
  output logic        take_mark,

  // active configuration
  input  logic        cfg_search_en,
  input  logic [2:0]  cfg_log_l,

  // sample broadcast
  output logic        smp_strobe,
  output logic [7:0]  smp_seq,
  output logic [16:0] smp_pos,
  output logic        smp_aligned,
  output logic        win_strobe,
  output logic        win_odd,
  output logic        win_frame,
  output logic        win_first,

  // slot events
  output logic        slot_mark,
  output logic        slot_mark_newcfg,
  output logic [7:0]  slot_seq,
  output logic        ev_slot_lost,
  output logic        ev_overflow,

  // regions
  output logic        en_lanes,
  output logic        en_peak,
  output logic        peak_start,
  output logic        read_current,        // the last readout started on the current timebase

  // accumulation statistics
  input  logic [NUM_LANES-1:0] bank_update,
  output logic [31:0] st_acc_updates,
  output logic [31:0] st_acc_cycles
);

  // PHASES
  typedef enum logic [2:0] {
    WAIT,
    START,
    FILL,
    ACC,
    READ,
    DONE
  } phase_t;

  phase_t      phase;
  logic [1:0]  start_count;
  logic [6:0]  fill_count;
  logic [4:0]  cycle;
  logic [11:0] chip;
  logic [11:0] chip_last;
  logic [12:0] read_count;
  logic        at_mark;
  logic        in_slot;
  logic        lanes_phase;

  assign in_slot     = (phase == START) || (phase == FILL) || (phase == ACC);
  assign lanes_phase = (phase == FILL) || (phase == ACC) || (phase == READ);

  // READER
  // A chip of the accumulation starts only with two samples ready, so its
  // pair moves into the window in two successive cycles.
  logic reader_open;

  always_comb begin
    reader_open = 1'b0;
    case (phase)
      WAIT, DONE, FILL, READ: reader_open = head_ready;
      ACC:              reader_open = (cycle == 5'd0) ? head_ready2 : (cycle == 5'd1) && head_ready;
      default:          reader_open = 1'b0;
    endcase
  end

  // The readout holds at a new mark, and the fill then catches up from the buffer.
  assign take_mark = reader_open && head_mark && !flush && (phase != READ);
  assign pop       = reader_open && !head_mark && !flush;

  // PHASE SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= WAIT;
      start_count <= '0;
      fill_count  <= '0;
      cycle       <= '0;
      chip        <= '0;
      chip_last   <= '0;
      read_count  <= '0;
      at_mark     <= 1'b0;
    end else if (flush && phase != READ) begin
      // The readout of a complete slot runs on through an iq reset.
      phase   <= WAIT;
      at_mark <= 1'b0;
    end else begin
      if (take_mark) begin
        at_mark <= 1'b1;
      end else if (pop) begin
        at_mark <= 1'b0;
      end

      case (phase)
        WAIT, DONE: begin
          if (take_mark) begin
            phase       <= START;
            start_count <= '0;
          end
        end

        // The new slot's configuration is active two cycles after the mark.
        START: begin
          start_count <= start_count + 2'd1;
          if (start_count == 2'd2) begin
            if (cfg_search_en) begin
              phase <= FILL;
            end else begin
              phase <= DONE;
            end
            fill_count <= '0;
            chip_last  <= 12'((13'd256 << cfg_log_l) - 13'd1);
          end
        end

        FILL: begin
          if (take_mark) begin
            phase       <= START;
            start_count <= '0;
          end else if (pop) begin
            fill_count <= fill_count + 7'd1;
            if (fill_count == 7'(FILL_SAMPLES - 1)) begin
              phase <= ACC;
              cycle <= '0;
              chip  <= '0;
            end
          end
        end

        ACC: begin
          if (take_mark) begin
            phase       <= START;
            start_count <= '0;
          end else if (pop || cycle > 5'd1) begin
            cycle <= cycle + 5'd1;
            if (cycle == 5'd31) begin
              chip <= chip + 12'd1;
              if (chip == chip_last) begin
                phase      <= READ;
                read_count <= '0;
              end
            end
          end
        end

        READ: begin
          read_count <= read_count + 13'd1;
          if (read_count == 13'(READ_LEN - 1)) begin
            phase <= DONE;
          end
        end

        default: phase <= WAIT;
      endcase
    end
  end

  // SAMPLE TAGS
  // A popped word leaves the buffer's pin register two cycles later.
  logic [4:0] tag_1;
  logic [4:0] tag_2;
  logic       tag_window;
  logic       tag_odd;
  logic       tag_frame;

  assign tag_window = (phase == FILL) || (phase == ACC);
  assign tag_odd    = (phase == ACC) ? (cycle == 5'd1) : fill_count[0];
  assign tag_frame  = (phase == ACC) && (cycle == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_1 <= '0;
      tag_2 <= '0;
    end else if (flush) begin
      tag_1 <= '0;
      tag_2 <= '0;
    end else begin
      tag_1 <= {pop, at_mark, tag_window, tag_odd, tag_frame};
      tag_2 <= tag_1;
    end
  end

  // SAMPLE BROADCAST
  logic tag_pop;
  logic tag_mark;

  assign tag_pop  = tag_2[4];
  assign tag_mark = tag_2[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_strobe  <= 1'b0;
      smp_seq     <= '0;
      smp_pos     <= '0;
      smp_aligned <= 1'b0;
      win_strobe  <= 1'b0;
      win_odd     <= 1'b0;
      win_frame   <= 1'b0;
      win_first   <= 1'b0;
    end else if (flush) begin
      smp_strobe  <= 1'b0;
      smp_aligned <= 1'b0;
      win_strobe  <= 1'b0;
    end else begin
      smp_strobe <= tag_pop;
      win_strobe <= tag_pop && tag_2[2];
      win_odd    <= tag_2[1];
      win_frame  <= tag_2[0];
      win_first  <= tag_mark;
      if (tag_pop) begin
        smp_pos <= tag_mark ? 17'd0 : smp_pos + 17'd1;
        if (tag_mark) begin
          smp_seq     <= slot_seq;
          smp_aligned <= 1'b1;
        end
      end
    end
  end

  // SLOT EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mark        <= 1'b0;
      slot_mark_newcfg <= 1'b0;
      slot_seq         <= '0;
      ev_slot_lost     <= 1'b0;
      ev_overflow      <= 1'b0;
    end else begin
      slot_mark        <= take_mark;
      slot_mark_newcfg <= take_mark && mark_newcfg;
      ev_slot_lost     <= (take_mark || flush) && in_slot;
      ev_overflow      <= take_mark && mark_overflow;
      if (take_mark) begin
        slot_seq <= mark_seq;
      end
    end
  end

  // REGION ENABLES
  logic [5:0] lane_drain;
  logic [6:0] peak_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drain <= '0;
      peak_tail  <= '0;
      peak_start <= 1'b0;
    end else begin
      if (lanes_phase) begin
        lane_drain <= 6'(LANE_DRAIN);
      end else if (lane_drain != 6'd0) begin
        lane_drain <= lane_drain - 6'd1;
      end
      if (phase == READ) begin
        peak_tail <= 7'(PEAK_TAIL);
      end else if (peak_tail != 7'd0) begin
        peak_tail <= peak_tail - 7'd1;
      end
      peak_start <= (phase == READ) && (read_count == 13'(READ_DELAY - 1));
    end
  end

  // READOUT ON THE CURRENT TIMEBASE
  // A readout runs on through an iq reset, but its result belongs to the old
  // timebase. The flag is set at a readout's start and cleared while the stream
  // is not aligned, so the searcher drops that result's job.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_current <= 1'b0;
    end else begin
      read_current <= smp_aligned & (read_current | peak_start);
    end
  end

  // Both gates are also open in reset, so the gated flops see the reset at power-up
  // in simulation too, where a reset that starts low has no falling edge.
  assign en_lanes = !rst_gate_n || lanes_phase || (lane_drain != 6'd0);
  assign en_peak  = !rst_gate_n || (phase == READ) || (peak_tail != 7'd0);

  // ACCUMULATION STATISTICS
  logic [3:0]  update_count;
  logic [20:0] updates;
  logic [21:0] cycles_run;
  logic [21:0] cycles_last;
  logic        counting;
  logic [20:0] held_updates;
  logic [21:0] held_cycles;

  logic [3:0] update_sum;

  always_comb begin
    update_sum = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      update_sum = update_sum + 4'(bank_update[j]);
    end
  end

  // The lanes' write enables come from across the die, so their count is registered first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else begin
      update_count <= update_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates      <= '0;
      cycles_run   <= '0;
      cycles_last  <= '0;
      counting     <= 1'b0;
      held_updates <= '0;
      held_cycles  <= '0;
    end else begin
      if (phase == START) begin
        updates     <= '0;
        cycles_run  <= '0;
        cycles_last <= '0;
        counting    <= 1'b0;
      end else begin
        if (counting || update_count != 4'd0) begin
          counting   <= 1'b1;
          cycles_run <= cycles_run + 22'd1;
        end
        if (update_count != 4'd0) begin
          updates     <= updates + 21'(update_count);
          cycles_last <= cycles_run + 22'd1;
        end
      end
      if (peak_start) begin
        held_updates <= updates;
        held_cycles  <= cycles_last;
      end
    end
  end

  assign st_acc_updates = 32'(held_updates);
  assign st_acc_cycles  = 32'(held_cycles);

endmodule
