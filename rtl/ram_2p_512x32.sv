// Two-port 512x32 SRAM, read on port A and write on port B.
module ram_2p_512x32 (
  input  logic        clk_a,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        clk_b,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (read_en),
    .A_WEN       (1'b0),
    .A_REN       (read_en),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (write_en),
    .B_WEN       (write_en),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
