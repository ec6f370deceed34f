// Reset synchroniser with a release stretched by STRETCH further edges.
module rst_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  localparam int LENGTH = 2 + STRETCH;

  logic [LENGTH-1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[LENGTH-2:0], 1'b1};
    end
  end

  // Scan shift drives the reset straight from the port.
  assign rst_n_out = test_mode ? rst_n_in : stage[LENGTH-1];

endmodule
