// Four-state reset check of cedch: control outputs must never be X or Z once reset has acted.
`timescale 1ns/1ps

module four_state_tb;

  logic core_clk = 1'b0;
  logic iq_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic iq_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic clocks_running = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = 32'h0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire path_valid;
  logic path_ready = 1'b1;
  wire [31:0] path_data;
  wire ai_valid;
  logic ai_ready = 1'b1;
  wire [8:0] ai_data;
  wire grant_valid;
  logic grant_ready = 1'b1;
  wire [20:0] grant_data;
  logic maci_valid = 1'b0;
  wire maci_ready;
  logic [20:0] maci_data = 21'h0;
  wire [7:0] scan_out;

  always #4.069 if (clocks_running) core_clk = ~core_clk;
  always #16.276 if (clocks_running) iq_clk = ~iq_clk;
  always #10.0 if (clocks_running) apb_clk = ~apb_clk;

  cedch dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .iq_clk(iq_clk), .iq_rst_n(iq_rst_n),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .smp_valid(smp_valid), .smp_data(smp_data),
    .ai_valid(ai_valid), .ai_ready(ai_ready), .ai_data(ai_data),
    .grant_valid(grant_valid), .grant_ready(grant_ready), .grant_data(grant_data),
    .path_valid(path_valid), .path_ready(path_ready), .path_data(path_data),
    .maci_valid(maci_valid), .maci_ready(maci_ready), .maci_data(maci_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h0), .scan_out(scan_out)
  );

  // CHECKS

  integer unknown = 0;
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;

  integer checked = 0;

  always @(posedge core_clk) begin
    if (core_checked) checked = checked + 1;
    if (core_checked && ^{path_valid, ai_valid, grant_valid, maci_ready} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown < 10) $display("FOUR-STATE FAIL %0t ns: path_valid %b ai_valid %b grant_valid %b maci_ready %b",
                                 $realtime, path_valid, ai_valid, grant_valid, maci_ready);
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checked && ^{apb_pready, apb_pslverr, apb_irq} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown < 10) $display("FOUR-STATE FAIL %0t ns: apb_pready %b apb_pslverr %b apb_irq %b",
                                 $realtime, apb_pready, apb_pslverr, apb_irq);
    end
  end

  // STIMULUS

  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  logic [31:0] read_data;

  task apb_read(input [11:0] address);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_paddr = address;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(posedge apb_clk);
      read_data = apb_prdata;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  integer seed = 7;

  always @(negedge iq_clk) begin
    smp_valid <= iq_rst_n && ($random(seed) & 3) == 0;
    smp_data <= $random(seed) & 32'h0F0F_0F0F;
  end

  initial begin
    // Reset with the clocks running
    // A domain enters reset at the third or fourth edge of its own clock, and
    // the port flops clear on that edge, so the outputs are judged after four
    // edges of the slowest clock. A port flop with no clear at all stays
    // unknown there.
    #1;
    apb_rst_n = 1'b0;
    iq_rst_n = 1'b0;
    core_rst_n = 1'b0;
    clocks_running = 1'b1;
    repeat (5) @(posedge iq_clk);
    #1;
    if ({path_valid, ai_valid, grant_valid, maci_ready, apb_pready, apb_pslverr, apb_irq} !== 7'b0) begin
      unknown = unknown + 1;
      $display("FOUR-STATE FAIL in reset after four clock edges: path_valid %b ai_valid %b grant_valid %b maci_ready %b apb_pready %b apb_pslverr %b apb_irq %b",
               path_valid, ai_valid, grant_valid, maci_ready, apb_pready, apb_pslverr, apb_irq);
    end

    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    iq_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_checked = 1'b1;
    apb_checked = 1'b1;

    // Short slots with the search on
    repeat (20) @(negedge apb_clk);
    apb_write(12'h008, 32'h0000_01C0);
    apb_write(12'h018, 32'h0001_0064);
    apb_write(12'h01C, 32'h000C_0000);
    apb_write(12'h024, 32'h0000_0302);
    apb_write(12'h03C, 32'h0000_01FF);
    apb_write(12'h004, 32'h0000_0001);
    apb_write(12'h030, 32'h0000_0001);
    repeat (40) @(negedge apb_clk);
    apb_read(12'h034);
    apb_read(12'h038);
    // The commit must have completed, or the run proves nothing about a working block
    if (read_data[8] !== 1'b1) begin
      unknown = unknown + 1;
      $display("FOUR-STATE FAIL EVENTS %h after the commit", read_data);
    end
    apb_read(12'h100);

    // A header with no resource held
    @(negedge core_clk);
    maci_valid = 1'b1;
    maci_data = 21'h07_0777;
    repeat (4) @(negedge core_clk);
    maci_valid = 1'b0;

    // Core reset alone, then traffic until the first slots end
    #20000;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    #60000;
    apb_read(12'h038);
    $display("FOUR-STATE checked %0d core cycles, EVENTS %h", checked, read_data);
    if (unknown == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL %0d bad samples", unknown);
    $finish;
  end

endmodule
