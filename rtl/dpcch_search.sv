// DPCCH path searcher over 16 half-chip offsets on both antennas, with its job queue.
module dpcch_search (
  input  logic        core_clk,
  input  logic        clk_search,
  input  logic        rst_n,
  input  logic        rst_gate_n,          // reset copy for the gate enable

  input  logic [23:0] cfg_ul_code,
  input  logic [3:0]  cfg_nsym_m1,
  input  logic [14:0] cfg_path_thr,

  input  logic        smp_strobe,
  input  logic [31:0] smp_word,
  input  logic [7:0]  smp_seq,
  input  logic [16:0] smp_pos,
  input  logic        smp_aligned,
  input  logic        read_current,        // the last readout started on the current timebase

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [4:0]  job_resource,
  input  logic [6:0]  job_delay,
  input  logic [7:0]  job_seq,
  input  logic [16:0] job_pos,
  input  logic        job_current,         // the job's result comes from the current timebase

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
  logic [3:0]  queue_valid;
  logic [3:0]  queue_free;          // lowest free entry
  logic [5:0]  queued_first;        // pairs 01 02 03 12 13 23 from bit 0, high when the lower entry is older
  logic [5:0]  pair_low;
  logic [5:0]  pair_high;
  logic [3:0]  older_than [4];      // entries queued before the indexed one
  logic        busy;                // ungated, a search or its list output in progress
  logic        push;
  logic        push_counted;

  assign queue_free[0] = ~queue_valid[0];
  assign queue_free[1] = queue_valid[0] & ~queue_valid[1];
  assign queue_free[2] = &queue_valid[1:0] & ~queue_valid[2];
  assign queue_free[3] = &queue_valid[2:0] & ~queue_valid[3];

  assign job_ready = ~&queue_valid;
  assign push = job_valid & job_ready;
  // A job whose result is from an older timebase is written but not marked valid,
  // so it is dropped.
  assign push_counted = push & job_current;

  // QUEUE ORDER
  // A pushed entry becomes the youngest of every pair it belongs to.
  assign pair_low = {queue_free[2], queue_free[1], queue_free[1], queue_free[0], queue_free[0], queue_free[0]};
  assign pair_high = {queue_free[3], queue_free[3], queue_free[2], queue_free[3], queue_free[2], queue_free[1]};

  assign older_than[0] = {~queued_first[2], ~queued_first[1], ~queued_first[0], 1'b0};
  assign older_than[1] = {~queued_first[4], ~queued_first[3], 1'b0, queued_first[0]};
  assign older_than[2] = {~queued_first[5], 1'b0, queued_first[3], queued_first[1]};
  assign older_than[3] = {1'b0, queued_first[5], queued_first[4], queued_first[2]};

  // QUEUE COMPARES
  // Every entry is compared with the stream sample here and acted on one cycle later,
  // so the searcher takes the stream a cycle late from here on.
  logic [3:0]  seq_same;
  logic [7:0]  seq_ahead [4];
  logic [3:0]  hit_now;
  logic [3:0]  job_hit;             // the last sample was the job's start
  logic [3:0]  job_reached;         // the stream is at or past the job's start
  logic        job_due;
  logic        armed;
  logic        start;
  logic [3:0]  first_hit;
  logic [4:0]  start_res;
  logic [6:0]  start_delay;
  logic        stream_strobe;
  logic        stream_aligned;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      seq_same[i] = queue_seq[i] == smp_seq;
      seq_ahead[i] = smp_seq - queue_seq[i];
      hit_now[i] = queue_valid[i] & smp_strobe & seq_same[i] & (queue_pos[i] == smp_pos);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_hit <= 4'd0;
      job_reached <= 4'd0;
      job_due <= 1'b0;
      stream_strobe <= 1'b0;
      stream_aligned <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        job_reached[i] <= queue_valid[i]
                        & (((seq_ahead[i] != 8'd0) & ~seq_ahead[i][7]) | (seq_same[i] & (smp_pos >= queue_pos[i])));
      end
      job_hit <= hit_now;
      job_due <= |hit_now;
      stream_strobe <= smp_strobe;
      stream_aligned <= smp_aligned;
    end
  end

  // Every job at or past its start leaves the queue. Of the jobs whose start was the
  // last sample, the one queued first starts if the searcher is idle, and the rest are dropped.
  assign start = job_due & ~busy;

  always_comb begin
    start_res = 5'd0;
    start_delay = 7'd0;
    for (int i = 0; i < 4; i++) begin
      first_hit[i] = job_hit[i] & ~|(job_hit & older_than[i]);
      start_res = start_res | ({5{first_hit[i]}} & queue_res[i]);
      start_delay = start_delay | ({7{first_hit[i]}} & queue_delay[i]);
    end
  end

  // An iq reset restarts the timebase, so queued jobs and a collection in progress
  // belong to slots that no longer come. They are dropped while smp_aligned is low,
  // and a job from a readout that ran across the reset is dropped too.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
    end else if (!smp_aligned || !read_current) begin
      queue_valid <= 4'd0;
    end else begin
      queue_valid <= (queue_valid & ~job_reached) | (queue_free & {4{push_counted}});
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push & queue_free[i]) begin
        queue_res[i] <= job_resource;
        queue_delay[i] <= job_delay;
        queue_seq[i] <= job_seq;
        queue_pos[i] <= job_pos;
      end
    end
    if (push) begin
      queued_first <= (queued_first & ~pair_low) | pair_high;
    end
  end

  assign armed = |(queue_valid & seq_same);

  // Open in reset as well, so the gated flops are reset at power-up in simulation.
  assign en_search = ~rst_gate_n | armed | job_due | busy;

  // SAMPLE WINDOW AND CHIP TIMING

  logic [31:0] window [16];
  logic [4:0]  fill_count;
  logic        pair;
  logic        collecting;
  logic        take;
  logic        start_q;
  logic [15:0] take_q;              // one per window word
  logic [31:0] stream_word;
  logic [31:0] word_q;
  logic        chip_done;
  logic [7:0]  chip;
  logic [3:0]  symbol;
  logic        symbol_end;
  logic        last_symbol_end;
  logic [4:0]  job_res_now;
  logic [8:0]  job_base;            // delay of offset 0

  assign take = stream_strobe & (start | collecting);

  // The take is registered before it drives the 512 window enables, so the window
  // runs two cycles behind the stream.
  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_take
    (* keep *) always_ff @(posedge clk_search or negedge rst_n) begin
      if (!rst_n) begin
        take_q[k] <= 1'b0;
      end else begin
        take_q[k] <= take;
      end
    end
  end

  always_ff @(posedge clk_search) begin
    stream_word <= smp_word;
    word_q <= stream_word;
    for (int k = 0; k < 15; k++) begin
      if (take_q[k]) begin
        window[k] <= window[k + 1];
      end
    end
    if (take_q[15]) begin
      window[15] <= word_q;
    end
    if (start) begin
      job_res_now <= start_res;
      job_base <= {2'd0, start_delay} - 9'd8;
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
        collecting <= 1'b1;
      end else if (!stream_aligned) begin
        collecting <= 1'b0;
      end
      if (start_q) begin
        fill_count <= 5'd1;
        pair <= 1'b0;
        chip <= 8'd0;
        symbol <= 4'd0;
      end else if (take_q[0]) begin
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

      // An aborted search must leave no chip event behind the closing gate,
      // because the next job to open it would take that event for its own.
      if (!stream_aligned) begin
        chip_done <= 1'b0;
        symbol_end <= 1'b0;
        last_symbol_end <= 1'b0;
      end
    end
  end

  // UPLINK LONG CODE

  // Registers of TS 25.213 section 4.3.2.2, bit 0 holding x(i) and y(i) of the current chip.
  // The chip's c1, v and c1 v are registered a chip ahead, from the taps one place up, and
  // c1 and c1 v are kept once per hypothesis, so the 64 adders see them straight from a
  // flop of their own.
  logic [24:0] code_x;
  logic [24:0] code_y;
  logic [23:0] code_number;
  logic        code_load;
  logic        c1_next;
  logic        v_next;
  logic        v_bit;
  logic [31:0] c1_bit;
  logic [31:0] c1v_bit;

  // The code number is formed from the resource registered at the start and loaded
  // two cycles after the start, well before the first chip completes.
  always_ff @(posedge clk_search) begin
    code_number <= cfg_ul_code + {19'd0, job_res_now};
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      code_load <= 1'b0;
    end else begin
      code_load <= start_q;
    end
  end

  always_comb begin
    if (code_load) begin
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
    if (code_load) begin
      code_x <= {1'b1, code_number};
      code_y <= {25{1'b1}};
    end else if (chip_done) begin
      code_x <= {code_x[0] ^ code_x[3], code_x[24:1]};
      code_y <= {code_y[0] ^ code_y[1] ^ code_y[2] ^ code_y[3], code_y[24:1]};
    end
  end

  always_ff @(posedge clk_search) begin
    if (code_load | chip_done) begin
      v_bit <= v_next;
    end
  end

  for (genvar h = 0; h < 32; h++) begin : g_code
    (* keep *) always_ff @(posedge clk_search) begin
      if (code_load | chip_done) begin
        c1_bit[h] <= c1_next;
        c1v_bit[h] <= c1_next ^ v_next;
      end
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
  logic [31:0]        add;          // one per hypothesis
  logic [31:0]        add_first;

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
      delta_i[h] <= term(x_i, c1_bit[h]) + term(x_q, c1v_bit[h]);
      delta_q[h] <= term(x_q, c1_bit[h]) + term(x_i, ~c1v_bit[h]);
    end
  end

  for (genvar h = 0; h < 32; h++) begin : g_add
    (* keep *) always_ff @(posedge clk_search or negedge rst_n) begin
      if (!rst_n) begin
        add[h] <= 1'b0;
        add_first[h] <= 1'b0;
      end else begin
        add[h] <= chip_done;
        add_first[h] <= chip == 8'd0;
      end
    end
  end

  always_ff @(posedge clk_search) begin
    for (int h = 0; h < 32; h++) begin
      if (add[h]) begin
        if (add_first[h]) begin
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

  // At each symbol end the sums are copied and squared one hypothesis every two cycles, and
  // the energy ring turns once per pass. The copy is needed because a fill can deliver
  // samples in successive cycles, so the next symbol's first chip can complete two cycles
  // later. The half rate lets the ring's add take two stages with no bypass.
  logic signed [13:0] snap_i [32];
  logic signed [13:0] snap_q [32];
  logic               copy;
  logic               copy_last;
  logic [31:0]        snap_load;    // copies of copy, one per hypothesis
  logic [31:0]        snap_move;
  logic [6:0]         pass_count;
  logic               pass_first;
  logic               pass_last;
  logic               product_valid;
  logic               square_valid;
  logic               lower_valid;
  logic [31:0]        ring_move;
  logic [4:0]         energy_index;
  logic [31:0]        energy [32];
  logic [32:0]        energy_sum;
  logic [31:0]        energy_new;
  logic               sort_valid;
  logic               sort_end;
  logic [31:0]        sort_energy;
  logic [14:0]        sort_level;
  logic [4:0]         sort_index;
  logic               search_done;

  // The snapshot moves in the odd cycles of a pass, after its head has been taken.
  for (genvar h = 0; h < 32; h++) begin : g_snap
    (* keep *) always_ff @(posedge clk_search or negedge rst_n) begin
      if (!rst_n) begin
        snap_load[h] <= 1'b0;
        snap_move[h] <= 1'b0;
      end else begin
        snap_load[h] <= symbol_end;
        snap_move[h] <= ~copy & ~pass_count[6] & ~pass_count[0];
      end
    end
  end

  always_ff @(posedge clk_search) begin
    for (int h = 0; h < 32; h++) begin
      if (snap_load[h]) begin
        snap_i[h] <= sum_i[h][17:4];
        snap_q[h] <= sum_q[h][17:4];
      end else if (snap_move[h]) begin
        snap_i[h] <= snap_i[(h + 1) % 32];
        snap_q[h] <= snap_q[(h + 1) % 32];
      end
    end
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      copy <= 1'b0;
      copy_last <= 1'b0;
      pass_count <= 7'd64;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      product_valid <= 1'b0;
      square_valid <= 1'b0;
      energy_index <= 5'd0;
    end else begin
      copy <= symbol_end;
      copy_last <= last_symbol_end;
      if (copy) begin
        pass_count <= 7'd0;
        pass_first <= symbol == 4'd1;
        pass_last <= copy_last;
      end else if (!pass_count[6]) begin
        pass_count <= pass_count + 7'd1;
      end
      product_valid <= ~pass_count[6] & ~copy & ~pass_count[0];
      square_valid <= product_valid;
      if (lower_valid) begin
        energy_index <= energy_index + 5'd1;
      end
    end
  end

  // The ring's turn flops share this flop's input, so it is kept apart from
  // them, and equivalence finds it under its own name.
  (* keep *) always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
    end else begin
      lower_valid <= square_valid;
    end
  end

  // SQUARES
  // Each square is built from the products of 7-bit halves, x = 128 high + low.
  logic [12:0]        high_i;
  logic signed [13:0] cross_i;
  logic [13:0]        low_i;
  logic [12:0]        high_q;
  logic signed [13:0] cross_q;
  logic [13:0]        low_q;
  logic [26:0]        square_i;
  logic [26:0]        square_q;

  always_ff @(posedge clk_search) begin
    high_i <= 13'($signed(snap_i[0][13:7]) * $signed(snap_i[0][13:7]));
    cross_i <= 14'($signed(snap_i[0][13:7]) * $signed({1'b0, snap_i[0][6:0]}));
    low_i <= 14'(snap_i[0][6:0] * snap_i[0][6:0]);
    high_q <= 13'($signed(snap_q[0][13:7]) * $signed(snap_q[0][13:7]));
    cross_q <= 14'($signed(snap_q[0][13:7]) * $signed({1'b0, snap_q[0][6:0]}));
    low_q <= 14'(snap_q[0][6:0] * snap_q[0][6:0]);
    square_i <= {high_i, 14'd0} + 27'({{5{cross_i[13]}}, cross_i, 8'd0}) + {13'd0, low_i};
    square_q <= {high_q, 14'd0} + 27'({{5{cross_q[13]}}, cross_q, 8'd0}) + {13'd0, low_q};
  end

  // ENERGY RING
  // The lower 16 bits are added in the first stage and the upper bits with their carry in
  // the second, in which the ring turns.
  logic [31:0] energy_old;
  logic [17:0] lower_sum;
  logic [15:0] lower_energy;
  logic [1:0]  lower_carry;
  logic [15:0] upper_energy;
  logic [10:0] upper_i;
  logic [10:0] upper_q;
  logic [16:0] upper_sum;

  assign energy_old = pass_first ? 32'd0 : energy[0];
  assign lower_sum = {2'd0, energy_old[15:0]} + {2'd0, square_i[15:0]} + {2'd0, square_q[15:0]};

  always_ff @(posedge clk_search) begin
    lower_energy <= lower_sum[15:0];
    lower_carry <= lower_sum[17:16];
    upper_energy <= energy_old[31:16];
    upper_i <= square_i[26:16];
    upper_q <= square_q[26:16];
  end

  assign upper_sum = {1'b0, upper_energy} + {6'd0, upper_i} + {6'd0, upper_q} + {15'd0, lower_carry};
  assign energy_sum = {upper_sum, lower_energy};
  assign energy_new = energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];

  for (genvar h = 0; h < 32; h++) begin : g_ring
    (* keep *) always_ff @(posedge clk_search or negedge rst_n) begin
      if (!rst_n) begin
        ring_move[h] <= 1'b0;
      end else begin
        ring_move[h] <= square_valid;
      end
    end
  end

  always_ff @(posedge clk_search) begin
    for (int h = 0; h < 31; h++) begin
      if (ring_move[h]) begin
        energy[h] <= energy[h + 1];
      end
    end
    if (ring_move[31]) begin
      energy[31] <= energy_new;
    end
    if (lower_valid) begin
      sort_energy <= energy_new;
      sort_level <= (|energy_new[31:27]) ? 15'h7FFF : energy_new[26:12];
      sort_index <= energy_index;
    end
  end

  // PATH PICK
  // The threshold compare has a stage of its own, ahead of the list update.
  logic        path_valid;
  logic        path_end;
  logic [31:0] path_energy;
  logic [3:0]  path_offset;
  logic [3:0]  path_antenna;        // one per list entry
  logic        list_end;
  logic [3:0]  list_valid [2];
  logic [31:0] list_energy [2][4];
  logic [3:0]  list_offset [2][4];
  logic [3:0]  greater;

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      sort_end <= 1'b0;
      path_valid <= 1'b0;
      path_end <= 1'b0;
      list_end <= 1'b0;
      search_done <= 1'b0;
    end else begin
      sort_valid <= lower_valid & pass_last;
      sort_end <= lower_valid & pass_last & (energy_index == 5'd31);
      path_valid <= sort_valid & (sort_level >= cfg_path_thr);
      path_end <= sort_end;
      list_end <= path_end;
      search_done <= list_end;
    end
  end

  always_ff @(posedge clk_search) begin
    path_energy <= sort_energy;
    path_offset <= sort_index[3:0];
  end

  for (genvar i = 0; i < 4; i++) begin : g_antenna
    (* keep *) always_ff @(posedge clk_search) begin
      path_antenna[i] <= sort_index[4];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      greater[i] = ~list_valid[path_antenna[i]][i] | (path_energy > list_energy[path_antenna[i]][i]);
    end
  end

  always_ff @(posedge clk_search or negedge rst_n) begin
    if (!rst_n) begin
      list_valid[0] <= 4'd0;
      list_valid[1] <= 4'd0;
    end else if (start) begin
      list_valid[0] <= 4'd0;
      list_valid[1] <= 4'd0;
    end else if (path_valid) begin
      list_valid[path_antenna[0]] <= {list_valid[path_antenna[0]][2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_search) begin
    if (path_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (greater[i]) begin
          if ((i == 0) || !greater[(i + 3) % 4]) begin
            list_energy[path_antenna[i]][i] <= path_energy;
            list_offset[path_antenna[i]][i] <= path_offset;
          end else begin
            list_energy[path_antenna[i]][i] <= list_energy[path_antenna[i]][(i + 3) % 4];
            list_offset[path_antenna[i]][i] <= list_offset[path_antenna[i]][(i + 3) % 4];
          end
        end
      end
    end
  end

  // LIST OUTPUT, UNGATED
  // The counts are registered from the finished list, one cycle before search_done.
  logic [2:0]  count_0;
  logic [3:0]  total;
  logic [2:0]  out_next;
  logic [2:0]  pick;
  logic        pick_antenna;
  logic [1:0]  pick_rank;
  logic [19:0] pick_energy;
  logic [14:0] pick_level;
  logic [3:0]  pick_offset;
  logic [8:0]  pick_delay;
  logic        pick_last;
  logic        out_take;

  always_ff @(posedge clk_search) begin
    count_0 <= 3'($countones(list_valid[0]));
    total <= 4'($countones(list_valid[0])) + 4'($countones(list_valid[1]));
  end

  assign out_take = plist_valid & plist_ready;
  assign pick = search_done ? 3'd0 : out_next;
  assign pick_antenna = pick >= count_0;
  assign pick_rank = pick_antenna ? 2'(pick - count_0) : pick[1:0];
  assign pick_energy = list_energy[pick_antenna][pick_rank][31:12];
  assign pick_level = (|pick_energy[19:15]) ? 15'h7FFF : pick_energy[14:0];
  assign pick_offset = list_offset[pick_antenna][pick_rank];
  assign pick_delay = job_base + {5'd0, pick_offset};
  assign pick_last = {1'b0, pick} + 4'd1 >= total;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      plist_valid <= 1'b0;
      out_next <= 3'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (collecting & ~stream_aligned) begin
        busy <= 1'b0;
      end
      if (search_done) begin
        plist_valid <= 1'b1;
        out_next <= 3'd1;
      end else if (out_take) begin
        if (plist_data[31]) begin
          plist_valid <= 1'b0;
          busy <= 1'b0;
        end else begin
          out_next <= pick + 3'd1;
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
