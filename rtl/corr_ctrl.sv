// Lane sequencer and preamble code generator for the correlator lanes.
module corr_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // sample stream from slot_timer
  input  logic        win_strobe,
  input  logic        win_odd,
  input  logic        win_frame,
  input  logic        win_first,
  input  logic [31:0] win_word,
  input  logic [12:0] cfg_pre_code,

  // to every lane
  output logic        shift_even,
  output logic        shift_odd,
  output logic [31:0] chain_word,
  output logic        frame_active,
  output logic [4:0]  frame_cycle,
  output logic [3:0]  frame_phase,
  output logic        frame_zero,
  output logic        frame_negate
);

  // INPUT REGISTERS
  logic        frame_q;
  logic        first_q;
  logic [31:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_even <= 1'b0;
      shift_odd  <= 1'b0;
      frame_q    <= 1'b0;
      first_q    <= 1'b0;
    end else begin
      shift_even <= win_strobe && !win_odd;
      shift_odd  <= win_strobe && win_odd;
      frame_q    <= win_strobe && !win_odd && win_frame;
      first_q    <= win_strobe && win_first;
    end
  end

  // The lanes register their shift enables once more, so the entry word is
  // delayed by the same cycle here.
  always_ff @(posedge clk) begin
    word_q     <= win_word;
    chain_word <= word_q;
  end

  // CHIP FRAME
  logic       frame_last;            // frame_active in cycle 31
  logic [3:0] chip;
  logic       early;

  // The last cycle is flagged a cycle ahead, to keep the compare off the
  // enables of the code registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_cycle  <= '0;
      frame_last   <= 1'b0;
    end else if (frame_q) begin
      frame_active <= 1'b1;
      frame_cycle  <= '0;
      frame_last   <= 1'b0;
    end else if (frame_active) begin
      frame_active <= !frame_last;
      frame_cycle  <= frame_cycle + 5'd1;
      frame_last   <= frame_cycle == 5'd30;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip  <= '0;
      early <= 1'b1;
    end else if (first_q) begin
      chip  <= '0;
      early <= 1'b1;
    end else if (frame_last) begin
      chip  <= chip + 4'd1;
      early <= early && (chip != 4'd15);
    end
  end

  assign frame_phase = chip;
  assign frame_zero  = early;

  // PREAMBLE CODE GENERATOR
  // x and y hold x(i) to x(i+24) and y(i) to y(i+24), with bit 0 the current chip.
  logic [24:0] code_x;
  logic [24:0] code_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_x <= '0;
      code_y <= '1;
    end else if (first_q) begin
      code_x <= {1'b1, 11'd0, cfg_pre_code};
      code_y <= '1;
    end else if (frame_last) begin
      code_x <= {code_x[0] ^ code_x[3], code_x[24:1]};
      code_y <= {code_y[0] ^ code_y[1] ^ code_y[2] ^ code_y[3], code_y[24:1]};
    end
  end

  assign frame_negate = code_x[0] ^ code_y[0];

endmodule
