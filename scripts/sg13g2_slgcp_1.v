// Simulation model of the scan clock gate, written from its Liberty statetable.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_held;

  // Transparent while CLK is low, held while it is high
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_held = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
