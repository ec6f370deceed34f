// Scan shift bench that flushes a known pattern through all eight chains of the netlist.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam real PERIOD = 40.0;

  // CHAIN LENGTHS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // TEST CLOCK
  logic test_clk = 1'b0;
  always #(PERIOD / 2.0) test_clk = ~test_clk;

  // DUT
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] apb_prdata;
  logic [31:0] path_data;
  logic [8:0] ai_data;
  logic [20:0] grant_data;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic path_valid;
  logic ai_valid;
  logic grant_valid;
  logic maci_ready;

  cedch dut (
    .core_clk(test_clk),
    .core_rst_n(1'b1),
    .iq_clk(test_clk),
    .iq_rst_n(1'b1),
    .apb_clk(test_clk),
    .apb_rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_data(32'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .path_valid(path_valid),
    .path_ready(1'b0),
    .path_data(path_data),
    .ai_valid(ai_valid),
    .ai_ready(1'b0),
    .ai_data(ai_data),
    .grant_valid(grant_valid),
    .grant_ready(1'b0),
    .grant_data(grant_data),
    .maci_valid(1'b0),
    .maci_ready(maci_ready),
    .maci_data(21'h0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // Alternating ones and zeros, then a marker of four ones, then a different
  // maximal-length sequence per chain, so an offset of any size is seen.
  function automatic bit pattern_bit(int chain, int index);
    logic [15:0] state;
    if (index < 32) return index[0];
    if (index < 36) return 1'b1;
    state = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int step = 36; step <= index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // SHIFT AND COMPARE
  // Inputs change on the falling edge. After rising edge k the last flop of a
  // chain of length L holds the bit driven before edge k - L + 1.
  int edges = 0;
  int index;
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);
    while (edges < longest + PATTERN) begin
      @(posedge test_clk);
      edges++;
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edges - length[chain];
        if (index >= 0 && index < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, index) ^ invert[chain])) begin
            if (errors[chain] < 4) begin
              $display("SCAN FAIL chain %0d bit %0d at edge %0d is %b", chain, index, edges, scan_out[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = edges < PATTERN ? pattern_bit(chain, edges) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != PATTERN) begin
        $display("SCAN FAIL chain %0d, %0d of %0d bits wrong after %0d flops", chain, errors[chain], checked[chain],
                 length[chain]);
      end else begin
        $display("SCAN chain %0d, %0d flops, %0d bits correct", chain, length[chain], checked[chain]);
      end
    end
    $finish;
  end

endmodule
