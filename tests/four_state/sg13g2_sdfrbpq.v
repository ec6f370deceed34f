`timescale 1ns/10ps

// Each scan flop is the PDK model, renamed by run.sh, with 10 ps on Q so
// that every branch of the clock tree has sampled before any flop changes.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire state;

  ihp_sdfrbpq_1 flop (.Q(state), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = state;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire state;

  ihp_sdfrbpq_2 flop (.Q(state), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = state;
endmodule
