// Reset synchroniser with a release stretched by STRETCH further edges.
module rst_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_gate              // copy of rst_n_out for clock-gate enables only
);

  localparam int LENGTH = 2 + STRETCH;

  logic [LENGTH-1:0] stage;
  logic              stage_copy;

  (* keep *) always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[LENGTH-2:0], 1'b1};
    end
  end

  // A second last stage drives only the clock-gate enables. Fed from the
  // reset tree, an enable would carry the tree's delay into the gate's setup
  // window; this flop switches on the same edge as the last stage and has a
  // fanout of four. Both flops are kept, because synthesis would otherwise
  // merge the two into one.
  (* keep *) always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_copy <= 1'b0;
    end else begin
      stage_copy <= stage[LENGTH-2];
    end
  end

  // Scan shift drives the reset straight from the port.
  assign rst_n_out = test_mode ? rst_n_in : stage[LENGTH-1];
  assign rst_n_gate = test_mode ? rst_n_in : stage_copy;

endmodule
