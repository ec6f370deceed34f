// One correlator lane: a 16-tap window slice and the read-modify-write of its bank.
module corr_lane (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_clk,            // ungated, assertions only
  input  logic        en_lanes,            // region enable, assertions only
  input  logic [2:0]  lane_index,          // tied per instance

  // window chain
  input  logic        shift_even,
  input  logic        shift_odd,
  input  logic [31:0] chain_even_in,
  input  logic [31:0] chain_odd_in,
  output logic [31:0] chain_even_out,
  output logic [31:0] chain_odd_out,

  // chip frame from corr_ctrl
  input  logic        frame_active,
  input  logic [4:0]  frame_cycle,
  input  logic [3:0]  frame_phase,
  input  logic        frame_zero,
  input  logic        frame_negate,

  // readout from peak_search
  input  logic        peak_read_en,
  input  logic [2:0]  peak_read_lane,
  input  logic [8:0]  peak_read_addr,
  output logic [31:0] bank_word,
  output logic        bank_update
);

  // BROADCAST REGISTERS
  // The control registers of every lane carry keep, so that synthesis does not
  // merge the eight identical copies and each bank keeps its own at its pins.
  logic [7:0] shift_even_b;             // one per tap
  logic [7:0] shift_odd_b;

  for (genvar i = 0; i < 8; i++) begin : g_shift
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_even_b[i] <= 1'b0;
        shift_odd_b[i]  <= 1'b0;
      end else begin
        shift_even_b[i] <= shift_even;
        shift_odd_b[i]  <= shift_odd;
      end
    end
  end
  logic       active_b;
  logic [4:0] cycle_b;
  logic [3:0] phase_b;
  logic       zero_b;
  logic       negate_b;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_b     <= 1'b0;
      cycle_b      <= '0;
      phase_b      <= '0;
      zero_b       <= 1'b0;
      negate_b     <= 1'b0;
    end else begin
      active_b     <= frame_active;
      cycle_b      <= frame_cycle;
      phase_b      <= frame_phase;
      zero_b       <= frame_zero;
      negate_b     <= frame_negate;
    end
  end

  // WINDOW SLICE
  // Even and odd taps form two chains, so a chip's pair of samples moves in
  // with one shift of each and no tap mux on the chain.
  logic [31:0] even_tap [8];
  logic [31:0] odd_tap  [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (shift_even_b[i]) begin
        even_tap[i] <= even_tap[i+1];
      end
      if (shift_odd_b[i]) begin
        odd_tap[i] <= odd_tap[i+1];
      end
    end
    if (shift_even_b[7]) begin
      even_tap[7] <= chain_even_in;
    end
    if (shift_odd_b[7]) begin
      odd_tap[7] <= chain_odd_in;
    end
  end

  assign chain_even_out = even_tap[0];
  assign chain_odd_out  = odd_tap[0];

  // STAGE A: BANK ADDRESS
  logic [8:0]  read_addr;
  logic        read_en;
  logic [31:0] tap_hot;                // one per tap and antenna
  logic       active_a;
  logic       zero_a;
  logic       negate_a;
  logic       peak_hit;

  assign peak_hit = peak_read_en && (peak_read_lane == lane_index);

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en  <= 1'b0;
      active_a <= 1'b0;
    end else begin
      read_en  <= peak_hit || (active_b && !zero_b);
      active_a <= active_b;
    end
  end

  // The tap select is registered one-hot, so each bit drives only the
  // sixteen AND gates of its own tap and antenna in the mux below.
  (* keep *) always_ff @(posedge clk) begin
    read_addr <= peak_read_en ? peak_read_addr : {phase_b, cycle_b};
    for (int c = 0; c < 32; c++) begin
      tap_hot[c] <= cycle_b == 5'(c);
    end
    zero_a    <= zero_b;
    negate_a  <= negate_b;
  end

  // STAGE R: TAP SELECT, SRAM READ
  logic [15:0] tap_iq;
  logic [15:0] tap_q;
  logic [8:0]  addr_r;
  logic        active_r;
  logic        zero_r;
  logic        negate_r;

  // Cycle c picks antenna c[4] of tap c[3:0], and odd taps sit in the odd chain.
  always_comb begin
    tap_iq = '0;
    for (int c = 0; c < 32; c++) begin
      logic [31:0] word;
      word = c[0] ? odd_tap[c[3:1]] : even_tap[c[3:1]];
      tap_iq = tap_iq | ({16{tap_hot[c]}} & (c[4] ? word[31:16] : word[15:0]));
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_r <= 1'b0;
    end else begin
      active_r <= active_a;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    tap_q    <= tap_iq;
    addr_r   <= read_addr;
    zero_r   <= zero_a;
    negate_r <= negate_a;
  end

  // STAGE S: DESCRAMBLE, READ REGISTER
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [8:0] pick_i;
  logic signed [8:0] pick_q;
  logic              flip_i;
  logic              flip_q;
  logic signed [8:0] rot_i;
  logic signed [8:0] rot_q;
  logic [31:0]       read_data;
  logic [31:0]       read_word;
  logic [8:0]        addr_s;
  logic              active_s;
  logic              zero_s;

  assign sample_i = tap_q[7:0];
  assign sample_q = tap_q[15:8];

  // (-j)^m rotation with the code sign, from phase bits 1:0 of the address
  assign pick_i = addr_r[5] ? 9'(sample_q) : 9'(sample_i);
  assign pick_q = addr_r[5] ? 9'(sample_i) : 9'(sample_q);
  assign flip_i = addr_r[6] ^ negate_r;
  assign flip_q = (addr_r[6] ^ addr_r[5]) ^ negate_r;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_s <= 1'b0;
    end else begin
      active_s <= active_r;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    rot_i     <= flip_i ? -pick_i : pick_i;
    rot_q     <= flip_q ? -pick_q : pick_q;
    read_word <= read_data;
    addr_s    <= addr_r;
    zero_s    <= zero_r;
  end

  assign bank_word = read_word;

  // STAGE W: SATURATING ADD, WRITE
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic [15:0]        new_i;
  logic [15:0]        new_q;
  logic [31:0]        write_data;
  logic [8:0]         write_addr;
  logic               write_en;

  assign old_i = zero_s ? 16'sd0 : read_word[15:0];
  assign old_q = zero_s ? 16'sd0 : read_word[31:16];
  assign sum_i = 17'(old_i) + 17'(rot_i);
  assign sum_q = 17'(old_q) + 17'(rot_q);

  always_comb begin
    new_i = sum_i[15:0];
    if (sum_i[16] != sum_i[15]) begin
      new_i = sum_i[16] ? 16'h8000 : 16'h7fff;
    end
    new_q = sum_q[15:0];
    if (sum_q[16] != sum_q[15]) begin
      new_q = sum_q[16] ? 16'h8000 : 16'h7fff;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= active_s;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    write_data <= {new_q, new_i};
    write_addr <= addr_s;
  end

  assign bank_update = write_en;

  // BANK
  ram_2p_512x32 u_bank (
    .clk_a      (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .clk_b      (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // ASSERTIONS
  // The gated clock only passes an edge whose enable was registered in the
  // cycle before, so both ports are checked against en_lanes on core_clk.
  // The immediate form reads the values of the cycle before the edge, as a
  // concurrent assertion samples them, and four-state simulators parse it.
  always @(posedge core_clk) begin
    if (rst_n) begin
      if (read_en) begin
        a_bank_read_gated: assert (en_lanes);
      end
      if (write_en) begin
        a_bank_write_gated: assert (en_lanes);
      end
    end
  end

endmodule
