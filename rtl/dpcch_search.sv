// DPCCH path searcher over 16 half-chip offsets on both antennas, with its job queue.
module dpcch_search (
  input  logic        core_clk,
  input  logic        clk_search,
  input  logic        rst_n,

  input  logic [23:0] cfg_ul_code,
  input  logic [3:0]  cfg_nsym_m1,
  input  logic [14:0] cfg_path_thr,

  input  logic        smp_strobe,
  input  logic [31:0] smp_word,
  input  logic [7:0]  smp_seq,
  input  logic [16:0] smp_pos,
  input  logic        smp_aligned,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [4:0]  job_resource,
  input  logic [6:0]  job_delay,
  input  logic [7:0]  job_seq,
  input  logic [16:0] job_pos,

  output logic        plist_valid,
  input  logic        plist_ready,
  output logic [31:0] plist_data,

  output logic        en_search
);

  // JOB QUEUE, UNGATED

  logic [4:0]  queue_res [4];
  logic [6:0]  queue_delay [4];
  logic [7:0]  queue_seq [4];
  logic [16:0] queue_pos [4];
  logic [2:0]  queue_count;
  logic        busy;                // ungated, a search or its list output in progress
  logic        armed;
  logic        start;
  logic        passed;
  logic        pop;
  logic        push;
  logic [7:0]  seq_ahead;
  logic [2:0]  push_slot;

  assign job_ready = queue_count != 3'd4;
  assign push = job_valid & job_ready;

  assign armed = (queue_count != 3'd0) & (queue_seq[0] == smp_seq);
  assign start = armed & smp_aligned & smp_strobe & (smp_pos == queue_pos[0]) & ~busy;

  // A head job whose start the stream has passed (while another search ran) is dropped.
  assign seq_ahead = smp_seq - queue_seq[0];
  assign passed = (queue_count != 3'd0) & smp_aligned & smp_strobe & ~start
                & (((seq_ahead != 8'd0) & ~seq_ahead[7]) | ((seq_ahead == 8'd0) & (smp_pos >= queue_pos[0])));
  assign pop = start | passed;
  assign push_slot = pop ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push & (push_slot == 3'(i))) begin
        queue_res[i] <= job_resource;
        queue_delay[i] <= job_delay;
        queue_seq[i] <= job_seq;
        queue_pos[i] <= job_pos;
      end else if (pop & (i < 3)) begin
        queue_res[i] <= queue_res[(i + 1) % 4];
        queue_delay[i] <= queue_delay[(i + 1) % 4];
        queue_seq[i] <= queue_seq[(i + 1) % 4];
        queue_pos[i] <= queue_pos[(i + 1) % 4];
      end
    end
  end

  // Open in reset as well, so the gated flops are reset at power-up in simulation.
  assign en_search = ~rst_n | armed | busy;

  // SAMPLE WINDOW AND CHIP TIMING

  logic [31:0] window [16];
  logic [4:0]  fill_count;
  logic        pair;
  logic        collecting;
  logic        take;
  logic        chip_done;
  logic [7:0]  chip;
  logic [3:0]  symbol;
  logic        symbol_end;
  logic        last_symbol_end;
  logic [4:0]  job_res_now;
  logic [6:0]  job_delay_now;

  assign take = smp_strobe & (start | collecting);

  always_ff @(posedge clk_search) begin
    if (take) begin
      for (int k = 0; k < 15; k++) begin
        window[k] <= window[k + 1];
      end
      window[15] <= smp_word;
    end
    if (start) begin
      job_res_now <= queue_res[0];
      job_delay_now <= queue_delay[0];
    end
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 5'd0;
      pair <= 1'b0;
      collecting <= 1'b0;
      chip_done <= 1'b0;
      chip <= 8'd0;
      symbol <= 4'd0;
      symbol_end <= 1'b0;
      last_symbol_end <= 1'b0;
    end else begin
      chip_done <= 1'b0;
      symbol_end <= 1'b0;
      last_symbol_end <= 1'b0;
      if (start) begin
        fill_count <= 5'd1;
        pair <= 1'b0;
        collecting <= 1'b1;
        chip <= 8'd0;
        symbol <= 4'd0;
      end else if (take) begin
        if (!fill_count[4]) begin
          fill_count <= fill_count + 5'd1;
          chip_done <= fill_count == 5'd15;
        end else begin
          pair <= ~pair;
          chip_done <= pair;
        end
      end
      if (chip_done) begin
        chip <= chip + 8'd1;
        if (chip == 8'd255) begin
          symbol <= symbol + 4'd1;
          symbol_end <= 1'b1;
          if (symbol >= cfg_nsym_m1) begin
            last_symbol_end <= 1'b1;
            collecting <= 1'b0;
          end
        end
      end
    end
  end

  // UPLINK LONG CODE

  // Registers of TS 25.213 section 4.3.2.2, bit 0 holding x(i) and y(i) of the current chip.
  // The chip's c1, v and c1 v are registered a chip ahead, from the taps one place up, so
  // the 64 adders see them straight from a flop.
  logic [24:0] code_x;
  logic [24:0] code_y;
  logic [23:0] code_number;
  logic        c1_next;
  logic        v_next;
  logic        c1_bit;
  logic        v_bit;
  logic        c1v_bit;

  assign code_number = cfg_ul_code + {19'd0, queue_res[0]};

  always_comb begin
    if (start) begin
      c1_next = ~code_number[0];
      v_next = ~(code_number[4] ^ code_number[7] ^ code_number[18]);
    end else begin
      c1_next = code_x[1] ^ code_y[1];
      if (chip[0]) begin
        v_next = code_x[5] ^ code_x[8] ^ code_x[19] ^ code_y[5] ^ code_y[7] ^ code_y[18];
      end else begin
        v_next = ~v_bit;
      end
    end
  end

  always_ff @(posedge clk_search) begin
    if (start) begin
      code_x <= {1'b1, code_number};
      code_y <= {25{1'b1}};
    end else if (chip_done) begin
      code_x <= {code_x[0] ^ code_x[3], code_x[24:1]};
      code_y <= {code_y[0] ^ code_y[1] ^ code_y[2] ^ code_y[3], code_y[24:1]};
    end
    if (start | chip_done) begin
      c1_bit <= c1_next;
      v_bit <= v_next;
      c1v_bit <= c1_next ^ v_next;
    end
  end

  // COHERENT SUMS

  // The descrambled chip is registered before it is added, so the adders of a chip take two
  // cycles. Chips complete at least two cycles apart, so the stages never meet.

  // Hypothesis h is antenna h[4] at offset h[3:0].
  logic signed [9:0]  delta_i [32];
  logic signed [9:0]  delta_q [32];
  logic signed [17:0] sum_i [32];
  logic signed [17:0] sum_q [32];
  logic               add;
  logic               add_first;

  function automatic logic signed [9:0] term(input logic [7:0] x, input logic negate);
    logic signed [9:0] wide;
    wide = {{2{x[7]}}, x};
    term = negate ? -wide : wide;
  endfunction

  always_ff @(posedge clk_search) begin
    for (int h = 0; h < 32; h++) begin
      logic [7:0] x_i;
      logic [7:0] x_q;
      x_i = h[4] ? window[h % 16][23:16] : window[h % 16][7:0];
      x_q = h[4] ? window[h % 16][31:24] : window[h % 16][15:8];
      delta_i[h] <= term(x_i, c1_bit) + term(x_q, c1v_bit);
      delta_q[h] <= term(x_q, c1_bit) + term(x_i, ~c1v_bit);
    end
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      add <= 1'b0;
      add_first <= 1'b0;
    end else begin
      add <= chip_done;
      add_first <= chip == 8'd0;
    end
  end

  always_ff @(posedge clk_search) begin
    if (add) begin
      for (int h = 0; h < 32; h++) begin
        if (add_first) begin
          sum_i[h] <= 18'(delta_i[h]);
          sum_q[h] <= 18'(delta_q[h]);
        end else begin
          sum_i[h] <= sum_i[h] + 18'(delta_i[h]);
          sum_q[h] <= sum_q[h] + 18'(delta_q[h]);
        end
      end
    end
  end

  // ENERGY PASS

  // At each symbol end the sums are copied and squared one hypothesis a cycle, and the energy
  // ring turns once per pass. The copy is needed because a fill can deliver samples in
  // successive cycles, so the next symbol's first chip can complete two cycles later.
  logic signed [13:0] snap_i [32];
  logic signed [13:0] snap_q [32];
  logic               copy;
  logic               copy_last;
  logic [5:0]         pass_count;
  logic               pass_first;
  logic               pass_last;
  logic               square_valid;
  logic [26:0]        square_i;
  logic [26:0]        square_q;
  logic [4:0]         energy_index;
  logic [31:0]        energy [32];
  logic [32:0]        energy_sum;
  logic [31:0]        energy_new;
  logic               sort_valid;
  logic [31:0]        sort_energy;
  logic [14:0]        sort_level;
  logic [4:0]         sort_index;
  logic               sort_end;
  logic               search_done;

  always_ff @(posedge clk_search) begin
    for (int h = 0; h < 32; h++) begin
      if (copy) begin
        snap_i[h] <= sum_i[h][17:4];
        snap_q[h] <= sum_q[h][17:4];
      end else if (!pass_count[5]) begin
        snap_i[h] <= snap_i[(h + 1) % 32];
        snap_q[h] <= snap_q[(h + 1) % 32];
      end
    end
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      copy <= 1'b0;
      copy_last <= 1'b0;
      pass_count <= 6'd32;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      square_valid <= 1'b0;
      energy_index <= 5'd0;
      sort_valid <= 1'b0;
      sort_end <= 1'b0;
      search_done <= 1'b0;
    end else begin
      copy <= symbol_end;
      copy_last <= last_symbol_end;
      if (copy) begin
        pass_count <= 6'd0;
        pass_first <= symbol == 4'd1;
        pass_last <= copy_last;
      end else if (!pass_count[5]) begin
        pass_count <= pass_count + 6'd1;
      end
      square_valid <= ~pass_count[5] & ~copy;
      if (square_valid) begin
        energy_index <= energy_index + 5'd1;
      end
      sort_valid <= square_valid & pass_last;
      sort_end <= square_valid & pass_last & (energy_index == 5'd31);
      search_done <= sort_end;
    end
  end

  always_ff @(posedge clk_search) begin
    square_i <= 27'(snap_i[0] * snap_i[0]);
    square_q <= 27'(snap_q[0] * snap_q[0]);
  end

  assign energy_sum = (pass_first ? 33'd0 : {1'b0, energy[0]}) + {6'd0, square_i} + {6'd0, square_q};
  assign energy_new = energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];

  always_ff @(posedge clk_search) begin
    if (square_valid) begin
      for (int h = 0; h < 31; h++) begin
        energy[h] <= energy[h + 1];
      end
      energy[31] <= energy_new;
      sort_energy <= energy_new;
      sort_level <= (|energy_new[31:27]) ? 15'h7FFF : energy_new[26:12];
      sort_index <= energy_index;
    end
  end

  // PATH PICK

  logic [3:0]  list_valid [2];
  logic [31:0] list_energy [2][4];
  logic [3:0]  list_offset [2][4];
  logic [3:0]  greater;
  logic        sort_antenna;

  assign sort_antenna = sort_index[4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      greater[i] = ~list_valid[sort_antenna][i] | (sort_energy > list_energy[sort_antenna][i]);
    end
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      list_valid[0] <= 4'd0;
      list_valid[1] <= 4'd0;
    end else if (start) begin
      list_valid[0] <= 4'd0;
      list_valid[1] <= 4'd0;
    end else if (sort_valid & (sort_level >= cfg_path_thr)) begin
      list_valid[sort_antenna] <= {list_valid[sort_antenna][2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_search) begin
    if (sort_valid & (sort_level >= cfg_path_thr)) begin
      for (int i = 0; i < 4; i++) begin
        if (greater[i]) begin
          if ((i == 0) || !greater[(i + 3) % 4]) begin
            list_energy[sort_antenna][i] <= sort_energy;
            list_offset[sort_antenna][i] <= sort_index[3:0];
          end else begin
            list_energy[sort_antenna][i] <= list_energy[sort_antenna][(i + 3) % 4];
            list_offset[sort_antenna][i] <= list_offset[sort_antenna][(i + 3) % 4];
          end
        end
      end
    end
  end

  // LIST OUTPUT, UNGATED

  logic [2:0]  count_0;
  logic [2:0]  count_1;
  logic [3:0]  total;
  logic [2:0]  out_index;
  logic [2:0]  pick;
  logic        pick_antenna;
  logic [1:0]  pick_rank;
  logic [19:0] pick_energy;
  logic [14:0] pick_level;
  logic [3:0]  pick_offset;
  logic [8:0]  pick_delay;
  logic        pick_last;
  logic        out_take;

  assign count_0 = 3'($countones(list_valid[0]));
  assign count_1 = 3'($countones(list_valid[1]));
  assign total = {1'b0, count_0} + {1'b0, count_1};
  assign out_take = plist_valid & plist_ready;
  assign pick = search_done ? 3'd0 : out_index + 3'd1;
  assign pick_antenna = pick >= count_0;
  assign pick_rank = pick_antenna ? 2'(pick - count_0) : pick[1:0];
  assign pick_energy = list_energy[pick_antenna][pick_rank][31:12];
  assign pick_level = (|pick_energy[19:15]) ? 15'h7FFF : pick_energy[14:0];
  assign pick_offset = list_offset[pick_antenna][pick_rank];
  assign pick_delay = {2'd0, job_delay_now} - 9'd8 + {5'd0, pick_offset};
  assign pick_last = {1'b0, pick} + 4'd1 >= total;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      plist_valid <= 1'b0;
      out_index <= 3'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end
      if (search_done) begin
        plist_valid <= 1'b1;
        out_index <= 3'd0;
      end else if (out_take) begin
        if (plist_data[31]) begin
          plist_valid <= 1'b0;
          busy <= 1'b0;
        end else begin
          out_index <= pick;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (search_done | (out_take & ~plist_data[31])) begin
      if (total == 4'd0) begin
        plist_data <= {1'b1, 1'b1, job_res_now, 25'd0};
      end else begin
        plist_data <= {pick_last, 1'b0, job_res_now, pick_antenna, pick_delay, pick_level};
      end
    end
  end

endmodule
