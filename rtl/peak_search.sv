// Bank readout, Hadamard transform and peak detection over one slot's accumulators.
module peak_search
  import cedch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  slot_seq,
  input  logic [7:0]  cfg_thresh,

  // bank readout through the lanes
  output logic        read_en,
  output logic [2:0]  read_lane,
  output logic [8:0]  read_addr,
  input  logic [NUM_LANES-1:0][31:0] bank_word,

  // result
  output logic        det_strobe,
  output logic [3:0]  det_sig,
  output logic [6:0]  det_delay,
  output logic [31:0] det_energy,
  output logic [7:0]  det_seq
);

  function automatic logic [3:0] sel_offset(input int stage);
    case (stage)
      0:       return 4'(5);
      1:       return 4'(14);
      2:       return 4'(19);
      default: return 4'(22);
    endcase
  endfunction

  // STEP COUNTER
  // The start pulse comes from the south strip, so it is registered here
  // before it fans out, and every step runs a cycle after it.
  logic        start_q;
  logic        running;
  logic [12:0] step;
  logic        running_next;
  logic [12:0] step_next;

  always_comb begin
    running_next = running;
    step_next    = step;
    if (start_q) begin
      running_next = 1'b1;
      step_next    = '0;
    end else if (running) begin
      running_next = (step != 13'(STEP_END));
      step_next    = step + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      running <= 1'b0;
      step    <= '0;
    end else begin
      start_q <= start;
      running <= running_next;
      step    <= step_next;
    end
  end

  // STEP DECODE
  // Every flag taken from the step count is decoded from step_next and
  // registered, so the compares stay off the wide enables.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] index_next;             // bits 3:0 follow the table rotation
  /* verilator lint_on UNUSEDSIGNAL */
  logic        energy_valid;
  logic        first_delay;
  logic [6:0]  index_delay;
  logic        picking;
  logic [3:0]  pick_sig;
  logic        scaling;
  logic        upper_half;
  logic [3:0]  rotate;               // copies of energy_valid or picking
  logic [3:0]  combine;              // one per butterfly stage

  assign index_next = step_next - 13'(STEP_ENERGY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      picking      <= 1'b0;
      scaling      <= 1'b0;
    end else begin
      energy_valid <= running_next && !index_next[12] && index_next[4];
      picking      <= running_next && (step_next >= 13'(STEP_PICK)) && (step_next < 13'(STEP_RESULT));
      scaling      <= running_next && (step_next >= 13'(STEP_SCALE)) && (step_next < 13'(STEP_PICK));
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_rotate
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotate[r] <= 1'b0;
      end else begin
        rotate[r] <= running_next && ((!index_next[12] && index_next[4])
                     || ((step_next >= 13'(STEP_PICK)) && (step_next < 13'(STEP_RESULT))));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_delay <= index_next[11:5] == 7'd0;
    index_delay <= index_next[11:5];
    pick_sig    <= 4'(step_next - 13'(STEP_PICK));
    upper_half  <= step_next[0] != STEP_SCALE[0];
    for (int g = 0; g < 4; g++) begin
      logic [3:0] position;
      position = step_next[3:0] - sel_offset(g);
      combine[g] <= position[3 - g];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      det_seq <= slot_seq;
    end
  end

  // READ ORDER
  // Read k is {delay, antenna, phase}, from bank delay / 16 at {phase, antenna, delay mod 16}.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= running && (step < 13'(PEAK_READS));
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= step[11:9];
    read_addr <= {step[3:0], step[4], step[8:5]};
  end

  // LANE SELECT
  logic [2:0]  lane_1;
  logic [2:0]  lane_2;
  logic [2:0]  lane_3;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    lane_1 <= read_lane;
    lane_2 <= lane_1;
    lane_3 <= lane_2;
    word   <= bank_word[lane_3];
  end

  // HADAMARD TRANSFORM
  // Four delay-feedback butterflies turn the phases of one delay and antenna,
  // in order, into H for s = 0 to 15 in order, 24 steps after the read.
  logic signed [19:0] stage_i [5];
  logic signed [19:0] stage_q [5];

  assign stage_i[0] = 20'(signed'(word[15:0]));
  assign stage_q[0] = 20'(signed'(word[31:16]));

  for (genvar g = 0; g < 4; g++) begin : g_stage
    localparam int WIDTH = 17 + g;
    localparam int DEPTH = 8 >> g;

    logic signed [WIDTH-1:0] in_i;
    logic signed [WIDTH-1:0] in_q;
    logic signed [WIDTH-1:0] line_i [DEPTH];
    logic signed [WIDTH-1:0] line_q [DEPTH];
    logic signed [WIDTH-1:0] out_i;
    logic signed [WIDTH-1:0] out_q;

    assign in_i     = WIDTH'(signed'(stage_i[g][WIDTH-2:0]));
    assign in_q     = WIDTH'(signed'(stage_q[g][WIDTH-2:0]));

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        line_i[i] <= line_i[i+1];
        line_q[i] <= line_q[i+1];
      end
      line_i[DEPTH-1] <= combine[g] ? line_i[0] - in_i : in_i;
      line_q[DEPTH-1] <= combine[g] ? line_q[0] - in_q : in_q;
      out_i           <= combine[g] ? line_i[0] + in_i : line_i[0];
      out_q           <= combine[g] ? line_q[0] + in_q : line_q[0];
    end

    assign stage_i[g+1] = 20'(out_i);
    assign stage_q[g+1] = 20'(out_q);
  end

  // ENERGY
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic [15:0]        mag_i;
  logic [15:0]        mag_q;
  logic [15:0]        high_i;
  logic [15:0]        cross_i;
  logic [15:0]        low_i;
  logic [15:0]        high_q;
  logic [15:0]        cross_q;
  logic [15:0]        low_q;
  logic [31:0]        square_i;
  logic [31:0]        square_q;
  logic [31:0]        energy_one;

  assign scaled_i = stage_i[4][19:4];
  assign scaled_q = stage_q[4][19:4];

  // The squares are split into 8-bit products to keep each stage short.
  always_ff @(posedge clk) begin
    mag_i      <= scaled_i[15] ? 16'(-scaled_i) : 16'(scaled_i);
    mag_q      <= scaled_q[15] ? 16'(-scaled_q) : 16'(scaled_q);
    high_i     <= mag_i[15:8] * mag_i[15:8];
    cross_i    <= mag_i[15:8] * mag_i[7:0];
    low_i      <= mag_i[7:0] * mag_i[7:0];
    high_q     <= mag_q[15:8] * mag_q[15:8];
    cross_q    <= mag_q[15:8] * mag_q[7:0];
    low_q      <= mag_q[7:0] * mag_q[7:0];
    square_i   <= {high_i, 16'd0} + {7'd0, cross_i, 9'd0} + {16'd0, low_i};
    square_q   <= {high_q, 16'd0} + {7'd0, cross_q, 9'd0} + {16'd0, low_q};
    energy_one <= square_i + square_q;
  end

  // ANTENNA SUM
  // The lower halves are added a cycle ahead of the upper halves and the saturation.
  logic [31:0] antenna0 [16];
  logic [16:0] lower_energy_sum;
  logic [15:0] lower_energy;
  logic        lower_energy_carry;
  logic [15:0] upper_one;
  logic [15:0] upper_zero;
  logic [32:0] energy_sum;
  logic [31:0] energy;

  assign lower_energy_sum = {1'b0, energy_one[15:0]} + {1'b0, antenna0[0][15:0]};
  assign energy_sum       = {{1'b0, upper_one} + {1'b0, upper_zero} + 17'(lower_energy_carry), lower_energy};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      antenna0[i] <= antenna0[i+1];
    end
    antenna0[15] <= energy_one;
    lower_energy       <= lower_energy_sum[15:0];
    lower_energy_carry <= lower_energy_sum[16];
    upper_one          <= energy_one[31:16];
    upper_zero         <= antenna0[0][31:16];
    energy       <= energy_sum[32] ? '1 : energy_sum[31:0];
  end

  // PEAK TABLE
  // The table rotates once per delay, so its head is always the signature in hand.
  logic [31:0] best_energy [16];
  logic [6:0]  best_delay  [16];
  logic        take_new;
  logic [31:0] mean;

  assign take_new = first_delay || (energy > best_energy[0]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      if (rotate[i / 4]) begin
        best_energy[i] <= best_energy[i+1];
        best_delay[i]  <= best_delay[i+1];
      end
    end
    if (rotate[3]) begin
      best_energy[15] <= (energy_valid && take_new) ? energy : best_energy[0];
      best_delay[15]  <= (energy_valid && take_new) ? index_delay : best_delay[0];
    end
  end

  // The total is kept as two 16-bit halves and a count of the carries out of the upper
  // one, to keep the adders short. Each carry is added one cycle after it is made, so the
  // total is complete two cycles after the last energy.
  logic [16:0] lower_total_sum;
  logic [16:0] upper_total_sum;
  logic [15:0] energy_upper;
  logic [15:0] total_lower;
  logic        total_lower_carry;
  logic [15:0] total_upper;
  logic        total_carry;
  logic [10:0] total_high;

  assign energy_upper    = energy_valid ? energy[31:16] : 16'd0;
  assign lower_total_sum = {1'b0, total_lower} + {1'b0, energy[15:0]};
  assign upper_total_sum = {1'b0, total_upper} + {1'b0, energy_upper} + 17'(total_lower_carry);
  assign mean            = {total_high, total_upper, total_lower[15:11]};

  always_ff @(posedge clk) begin
    if (start_q) begin
      total_lower       <= '0;
      total_lower_carry <= 1'b0;
      total_upper       <= '0;
      total_carry       <= 1'b0;
      total_high        <= '0;
    end else begin
      if (energy_valid) begin
        total_lower <= lower_total_sum[15:0];
      end
      total_lower_carry <= energy_valid && lower_total_sum[16];
      total_upper       <= upper_total_sum[15:0];
      total_carry       <= upper_total_sum[16];
      total_high        <= total_high + 11'(total_carry);
    end
  end

  // THRESHOLD
  // (mean x THRESH) is built by shift and add, one THRESH bit per two steps
  // from the top. Each add is split into two 20-bit halves with a carry
  // register, because a 40-bit carry chain does not fit the cycle.
  logic [7:0]  scale_bits;
  logic [39:0] addend;
  logic [39:0] shifted;
  logic [20:0] lower_sum;
  logic        lower_carry;
  logic [39:0] product;
  logic [35:0] threshold;

  assign addend     = scale_bits[7] ? 40'(mean) : 40'd0;
  assign shifted    = {product[38:0], 1'b0};
  assign lower_sum  = 21'(shifted[19:0]) + 21'(addend[19:0]);
  assign threshold  = product[39:4];

  always_ff @(posedge clk) begin
    if (start_q) begin
      product    <= '0;
      scale_bits <= cfg_thresh;
    end else if (scaling && !upper_half) begin
      product     <= {shifted[39:20], lower_sum[19:0]};
      lower_carry <= lower_sum[20];
    end else if (scaling) begin
      product[39:20] <= product[39:20] + addend[39:20] + 20'(lower_carry);
      scale_bits     <= {scale_bits[6:0], 1'b0};
    end
  end

  // PICK
  logic       found;
  logic       better;

  assign better   = (36'(best_energy[0]) > threshold) && (!found || best_energy[0] > det_energy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found      <= 1'b0;
      det_strobe <= 1'b0;
    end else begin
      if (start_q) begin
        found <= 1'b0;
      end else if (picking && better) begin
        found <= 1'b1;
      end
      det_strobe <= running && (step == 13'(STEP_RESULT)) && found;
    end
  end

  always_ff @(posedge clk) begin
    if (picking && better) begin
      det_sig    <= pick_sig;
      det_delay  <= best_delay[0];
      det_energy <= best_energy[0];
    end
  end

endmodule
