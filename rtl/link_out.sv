// Registered valid/ready stage with a two-entry skid buffer, facing an output port.
module link_out #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear_n,           // synchronous clear
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             out_free;
  logic             skid_valid_next;

  assign push = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  // CONTROL
  // out_valid drives the port, so the control flops clear on an edge and have no clear pin.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (push) begin
        out_data <= in_data;
      end
    end else if (push) begin
      skid_data <= in_data;
    end
  end

endmodule
