// Reset synchroniser with a stretched release and an assertion retimed to its clock.
module rst_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_gate,             // copy of rst_n_out for clock-gate enables only
  output logic port_clear_n            // synchronous clear of port-facing registers
);

  localparam int LENGTH = 2 + STRETCH;

  logic [LENGTH-1:0] stage;
  logic [2:0]        hold;
  logic              hold_copy;

  // STAGES
  // The port clears the chain at once, so a pulse of any length is caught.
  (* keep *) always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[LENGTH-2:0], 1'b1};
    end
  end

  // RETIMING
  // Three flops without reset carry the last stage, so the domain's reset also
  // falls on a clock edge. hold[0] can go metastable when the port falls, and
  // then the assertion takes one edge more.
  (* keep *) always_ff @(posedge clk) begin
    hold <= {hold[1:0], stage[LENGTH-1]};
  end

  // A copy of hold[2] drives only the clock-gate enables. Fed from the reset
  // tree, an enable would carry the tree's delay into the gate's setup window.
  // The copy switches on the same edge as hold[2] and has a fanout of four.
  // Both flops are kept, because synthesis would otherwise merge the two.
  (* keep *) always_ff @(posedge clk) begin
    hold_copy <= hold[1];
  end

  // PORT CLEAR
  // Port-facing registers clear in their D logic while hold[1] or hold[2] is
  // low. They drop on the edge at which rst_n_out falls and run again one edge
  // after it rises, and no port output is left with a path from a clear pin.
  assign port_clear_n = test_mode ? rst_n_in : hold[1] & hold[2];

  // Scan shift drives the reset straight from the port.
  assign rst_n_out = test_mode ? rst_n_in : hold[2];
  assign rst_n_gate = test_mode ? rst_n_in : hold_copy;

endmodule
