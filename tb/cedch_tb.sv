// Self-checking top-level testbench of cedch, driven by the cases in tests/cases.
`timescale 1ns/1ps

module cedch_tb;

  // CASE FILES

  localparam int SAMPLE_DEPTH = 1 << 17;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 4096;
  localparam real APB_PERIOD = 20.0;

  localparam logic [7:0] OP_START = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_READ_ERROR = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_HEADER = 8'h06;
  localparam logic [7:0] OP_HEADER_PAIR = 8'h07;
  localparam logic [7:0] OP_HEADER_STREAM = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_READY = 8'h0A;
  localparam logic [7:0] OP_COMMIT_EDGE = 8'h0B;
  localparam logic [7:0] OP_BURST = 8'h0C;
  localparam logic [7:0] OP_ACC_FIGURE = 8'h0D;
  localparam logic [7:0] OP_HANDOFF = 8'h0E;
  localparam logic [7:0] OP_VARIANT = 8'h0F;
  localparam logic [7:0] OP_IRQ = 8'h10;
  localparam logic [7:0] OP_END = 8'h11;
  localparam logic [7:0] OP_WAIT = 8'h12;
  localparam logic [7:0] OP_IRQ_GUARD = 8'h13;
  localparam logic [7:0] OP_META = 8'h14;
  localparam logic [7:0] OP_READ_RANGE = 8'h15;
  localparam logic [7:0] OP_POWER_WINDOW = 8'h16;
  localparam logic [7:0] OP_BYPASS_RESETS = 8'h17;

  localparam int LINK_AI = 1;
  localparam int LINK_GRANT = 2;
  localparam int LINK_PATH = 3;

  localparam int CORE_RESET_EDGES = 18;
  localparam int IQ_FIRST_SAMPLE_EDGE = 32;
  localparam int APB_RESET_EDGES = 10;

  localparam logic [11:0] ADDR_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h0CED_C001;

  logic [31:0] sample_mem [SAMPLE_DEPTH];
  logic [127:0] script_mem [SCRIPT_DEPTH];
  logic [127:0] expect_mem [EXPECT_DEPTH];
  string test_name;
  int total_samples;
  int script_length;
  int expect_length;
  longint watchdog_us;

  // CLOCKS

  real core_period = 8.138;
  real iq_period = 32.552;

  logic core_clk = 1'b0;
  logic iq_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.138;
    end
    iq_period = 4.0 * core_period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.001;
    forever #(iq_period / 2.0) iq_clk = ~iq_clk;
  end

  initial begin
    #0.002;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // DUT

  logic core_rst_n = 1'b0;
  logic iq_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic path_valid;
  logic path_ready = 1'b0;
  logic [31:0] path_data;
  logic ai_valid;
  logic ai_ready = 1'b0;
  logic [8:0] ai_data;
  logic grant_valid;
  logic grant_ready = 1'b0;
  logic [20:0] grant_data;
  logic maci_valid = 1'b0;
  logic maci_ready;
  logic [20:0] maci_data = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cedch dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .iq_clk(iq_clk),
    .iq_rst_n(iq_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .path_valid(path_valid),
    .path_ready(path_ready),
    .path_data(path_data),
    .ai_valid(ai_valid),
    .ai_ready(ai_ready),
    .ai_data(ai_data),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .maci_valid(maci_valid),
    .maci_ready(maci_ready),
    .maci_data(maci_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS

  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns sample %0d: %s", $realtime, position, message);
    if (errors >= 12) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // SAMPLE DRIVER

  int position = 0;
  bit stream_on = 1'b0;
  int burst_first = -1;
  int burst_end = -1;
  int iq_reset_cycles = 0;
  bit iq_reset_done = 1'b0;
  realtime last_drive_time = 0;

  int gap = 0;
  int iq_phase = 0;
  int iq_count = 0;

  always @(posedge iq_clk) begin
    if (iq_phase == 0 && iq_reset_cycles > 0) begin
      smp_valid <= 1'b0;
      iq_rst_n <= 1'b0;
      iq_count <= iq_reset_cycles;
      iq_phase <= 1;
    end else if (iq_phase == 1) begin
      if (iq_count > 1) begin
        iq_count <= iq_count - 1;
      end else begin
        iq_rst_n <= 1'b1;
        iq_count <= 0;
        iq_phase <= 2;
      end
    end else if (iq_phase == 2) begin
      // Edge 31 after the release gets a sample that must be dropped, edge 32 the timebase's sample 0.
      iq_count <= iq_count + 1;
      smp_valid <= 1'b0;
      if (iq_count + 1 == IQ_FIRST_SAMPLE_EDGE - 2) begin
        smp_valid <= 1'b1;
        smp_data <= 32'h7F80_7F80;
      end else if (iq_count + 1 == IQ_FIRST_SAMPLE_EDGE - 1) begin
        smp_valid <= 1'b1;
        smp_data <= sample_mem[position];
        last_drive_time = $realtime;
        position <= position + 1;
        gap <= 3;
        iq_phase <= 0;
        iq_reset_cycles = 0;
        iq_reset_done = 1'b1;
      end
    end else if (!stream_on || position >= total_samples) begin
      smp_valid <= 1'b0;
    end else if (gap == 0 || (position >= burst_first && position < burst_end)) begin
      smp_valid <= 1'b1;
      smp_data <= sample_mem[position];
      last_drive_time = $realtime;
      position <= position + 1;
      gap <= 3;
    end else begin
      smp_valid <= 1'b0;
      gap <= gap - 1;
    end
  end

  // Time of the iq_clk edge that samples sample number index.
  function automatic realtime sample_time(input int index);
    return last_drive_time + real'(index - position + 1) * 4.0 * iq_period + iq_period;
  endfunction

  // LINK READIES

  int ready_mode [1:3] = '{1, 1, 1};
  logic [15:0] ready_lfsr = 16'hACE1;

  always @(posedge core_clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    ai_ready <= ready_mode[LINK_AI] == 2 ? (ready_lfsr[1:0] != 2'b00) : ready_mode[LINK_AI] == 1;
    grant_ready <= ready_mode[LINK_GRANT] == 2 ? (ready_lfsr[5:4] != 2'b00) : ready_mode[LINK_GRANT] == 1;
    path_ready <= ready_mode[LINK_PATH] == 2 ? (ready_lfsr[9:8] != 2'b00) : ready_mode[LINK_PATH] == 1;
  end

  // EXPECTED OUTPUTS

  typedef struct {
    logic [31:0] data;
    int first;
    int last;
    logic [7:0] flags;
  } entry_t;

  entry_t ai_queue [$];
  entry_t grant_queue [$];
  entry_t path_queue [$];
  int variant = 0;
  int path_lists = 0;
  string link_name [1:3] = '{"ai", "grant", "path"};

  function automatic int queue_size(input int link);
    case (link)
      LINK_AI: return ai_queue.size();
      LINK_GRANT: return grant_queue.size();
      default: return path_queue.size();
    endcase
  endfunction

  function automatic entry_t queue_entry(input int link, input int slot);
    case (link)
      LINK_AI: return ai_queue[slot];
      LINK_GRANT: return grant_queue[slot];
      default: return path_queue[slot];
    endcase
  endfunction

  task automatic queue_pop(input int link);
    case (link)
      LINK_AI: void'(ai_queue.pop_front());
      LINK_GRANT: void'(grant_queue.pop_front());
      default: void'(path_queue.pop_front());
    endcase
  endtask

  task automatic queue_push(input int link, input entry_t entry);
    case (link)
      LINK_AI: ai_queue.push_back(entry);
      LINK_GRANT: grant_queue.push_back(entry);
      default: path_queue.push_back(entry);
    endcase
  endtask

  function automatic bit entry_live(input entry_t entry);
    return entry.flags[7:4] == 0 || int'(entry.flags[7:4]) == variant;
  endfunction

  // Drops entries of other variants from the head of a link's queue.
  task automatic skip_other_variants(input int link);
    while (variant != 0 && queue_size(link) > 0 && !entry_live(queue_entry(link, 0))) queue_pop(link);
  endtask

  function automatic int pending(input int link);
    int count;
    entry_t entry;
    count = 0;
    for (int slot = 0; slot < queue_size(link); slot++) begin
      entry = queue_entry(link, slot);
      if (entry_live(entry) && !entry.flags[0]) count++;
    end
    return count;
  endfunction

  bit verbose = 1'b0;

  task automatic check_transfer(input int link, input logic [31:0] data);
    bit matched;
    entry_t head;
    matched = 1'b0;
    if (verbose) $display("BENCH %0t ns sample %0d: %s %h", $realtime, position, link_name[link], data);
    skip_other_variants(link);
    while (!matched && queue_size(link) > 0) begin
      head = queue_entry(link, 0);
      if (!entry_live(head)) begin
        fail($sformatf("%s transfer %h before the variant is known", link_name[link], data));
        return;
      end
      if (head.data != data && head.flags[0]) begin
        queue_pop(link);
        skip_other_variants(link);
        continue;
      end
      matched = 1'b1;
    end
    if (!matched) begin
      fail($sformatf("unexpected %s transfer %h", link_name[link], data));
      return;
    end
    if (head.data != data) begin
      fail($sformatf("%s data %h, expected %h", link_name[link], data, head.data));
    end else if (position < head.first || position > head.last) begin
      fail($sformatf("%s %h at sample %0d, expected from %0d to %0d", link_name[link], data,
                     position, head.first, head.last));
    end
    queue_pop(link);
  endtask

  // LINK MONITORS

  logic ai_stalled = 1'b0;
  logic grant_stalled = 1'b0;
  logic path_stalled = 1'b0;
  logic [8:0] ai_held;
  logic [20:0] grant_held;
  logic [31:0] path_held;
  int core_edges = 0;
  int apb_edges = 0;
  wire core_in_reset = !core_rst_n || (!test_mode && core_edges < CORE_RESET_EDGES);
  wire apb_in_reset = !apb_rst_n || (!test_mode && apb_edges < APB_RESET_EDGES);
  bit unexpected_valid [1:3] = '{0, 0, 0};
  bit variant_known = 1'b1;

  // Outputs are judged from the second edge on, after an asynchronous reset held from time zero
  // has had a clock edge to act on.
  int core_start_edges = 0;
  int apb_start_edges = 0;

  always @(posedge core_clk) begin
    if (core_start_edges < 2) core_start_edges <= core_start_edges + 1;
  end

  always @(posedge apb_clk) begin
    if (apb_start_edges < 2) apb_start_edges <= apb_start_edges + 1;
  end

  always @(posedge core_clk) begin
    if (core_start_edges < 2) begin
      ai_stalled <= 1'b0;
      grant_stalled <= 1'b0;
      path_stalled <= 1'b0;
    end else if (core_in_reset) begin
      if (ai_valid !== 1'b0 || grant_valid !== 1'b0 || path_valid !== 1'b0 || maci_ready !== 1'b0) begin
        fail($sformatf("link valid or ready not low in core reset (ai %b grant %b path %b maci_ready %b)",
                       ai_valid, grant_valid, path_valid, maci_ready));
      end
      ai_stalled <= 1'b0;
      grant_stalled <= 1'b0;
      path_stalled <= 1'b0;
    end else begin
      if (ai_stalled && (ai_valid !== 1'b1 || ai_data !== ai_held)) fail("ai request changed before its transfer");
      if (grant_stalled && (grant_valid !== 1'b1 || grant_data !== grant_held)) fail("grant request changed before its transfer");
      if (path_stalled && (path_valid !== 1'b1 || path_data !== path_held)) fail("path entry changed before its transfer");
      if (ai_valid === 1'b1 && !unexpected_valid[LINK_AI] && variant_known && queue_size(LINK_AI) == 0) begin
        unexpected_valid[LINK_AI] = 1'b1;
        fail($sformatf("ai request %h raised with none expected", ai_data));
      end
      if (grant_valid === 1'b1 && !unexpected_valid[LINK_GRANT] && variant_known && queue_size(LINK_GRANT) == 0) begin
        unexpected_valid[LINK_GRANT] = 1'b1;
        fail($sformatf("grant request %h raised with none expected", grant_data));
      end
      if (path_valid === 1'b1 && !unexpected_valid[LINK_PATH] && variant_known && queue_size(LINK_PATH) == 0) begin
        unexpected_valid[LINK_PATH] = 1'b1;
        fail($sformatf("path entry %h raised with none expected", path_data));
      end
      if (ai_valid === 1'b1 && ai_ready) check_transfer(LINK_AI, 32'(ai_data));
      if (grant_valid === 1'b1 && grant_ready) check_transfer(LINK_GRANT, 32'(grant_data));
      if (path_valid === 1'b1 && path_ready) begin
        check_transfer(LINK_PATH, path_data);
        if (path_data[31]) path_lists++;
      end
      if (ai_valid !== 1'b0 && ai_valid !== 1'b1) fail("ai_valid unknown");
      if (grant_valid !== 1'b0 && grant_valid !== 1'b1) fail("grant_valid unknown");
      if (path_valid !== 1'b0 && path_valid !== 1'b1) fail("path_valid unknown");
      ai_stalled <= ai_valid === 1'b1 && !ai_ready;
      grant_stalled <= grant_valid === 1'b1 && !grant_ready;
      path_stalled <= path_valid === 1'b1 && !path_ready;
      ai_held <= ai_data;
      grant_held <= grant_data;
      path_held <= path_data;
    end
  end

  // APB

  bit irq_guard = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_edges <= 0;
    else if (core_edges < CORE_RESET_EDGES) core_edges <= core_edges + 1;
  end

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_edges <= 0;
    else if (apb_edges < APB_RESET_EDGES) apb_edges <= apb_edges + 1;
  end

  always @(posedge apb_clk) begin
    if (apb_start_edges >= 2 && apb_in_reset && apb_pready !== 1'b0) fail("apb_pready not low in APB reset");
    if (!apb_in_reset && irq_guard && apb_irq !== 1'b0) begin
      fail("apb_irq raised by an event that must not occur");
      irq_guard = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB %s of %h saw a wait state", write ? "write" : "read", address));
      while (apb_pready !== 1'b1) @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h returned pslverr", address));
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // MAC-I HEADERS

  task automatic send_header(input logic [20:0] data, input bit dropped);
    int cycles;
    @(negedge core_clk);
    maci_valid = 1'b1;
    maci_data = data;
    cycles = 0;
    @(posedge core_clk);
    if (dropped && maci_ready !== 1'b1) fail($sformatf("maci_ready low for header %h, which is dropped", data));
    while (maci_ready !== 1'b1) begin
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("header %h not taken in 64 cycles", data));
        break;
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    maci_valid = 1'b0;
  endtask

  task automatic send_header_pair(input logic [20:0] first, input logic [20:0] second);
    int cycles;
    @(negedge core_clk);
    maci_valid = 1'b1;
    maci_data = first;
    @(posedge core_clk);
    if (maci_ready !== 1'b1) fail("maci_ready low for the first header of a pair");
    while (maci_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    maci_data = second;
    @(posedge core_clk);
    if (maci_ready !== 1'b1) fail("maci_ready low for the second header of a pair");
    cycles = 0;
    while (maci_ready !== 1'b1 && cycles < 64) begin
      cycles++;
      @(posedge core_clk);
    end
    @(negedge core_clk);
    maci_valid = 1'b0;
  endtask

  task automatic send_header_stream(input logic [20:0] data, input int cycles);
    @(negedge core_clk);
    maci_valid = 1'b1;
    maci_data = data;
    repeat (cycles) @(negedge core_clk);
    maci_valid = 1'b0;
  endtask

  // RESETS OF ONE DOMAIN

  task automatic reset_core(input int cycles, input logic [20:0] header);
    int edges;
    logic [31:0] status;
    logic error;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (cycles >= 80) begin
      // APB is served while the core is in reset, STATUS shows it and the core copies read 0.
      repeat (40) @(negedge core_clk);
      apb_read(12'h034, status, error);
      if (status[1] !== 1'b1 || status[13:8] !== 6'd0 || error !== 1'b0) begin
        fail($sformatf("STATUS %h during the core reset", status));
      end
      repeat (cycles - 60) @(negedge core_clk);
    end else begin
      repeat (cycles) @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    maci_valid = 1'b1;
    maci_data = header;
    edges = 0;
    @(posedge core_clk);
    while (maci_ready !== 1'b1) begin
      edges++;
      if (edges > 4) begin
        fail("header in the first cycle after the core reset not taken within 4 cycles");
        break;
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    maci_valid = 1'b0;
  endtask

  task automatic reset_apb(input int cycles);
    logic [31:0] data;
    logic error;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (APB_RESET_EDGES) @(posedge apb_clk);
    apb_read(ADDR_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("ID read in the first cycle after the APB reset gave %h, pslverr %b", data, error));
    end
  endtask

  // With test_mode high the reset synchronisers and stretches are bypassed, so the ports answer at once.
  task automatic bypassed_resets(input logic [20:0] header);
    logic [31:0] data;
    logic error;
    test_mode = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_read(ADDR_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) fail($sformatf("ID read after a bypassed APB reset gave %h", data));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    if (maci_ready !== 1'b1) fail("maci_ready still low 6 cycles after a bypassed core reset");
    repeat (60) @(negedge core_clk);
    send_header(header, 1'b1);
    test_mode = 1'b0;
  endtask

  task automatic reset_iq(input int cycles);
    logic [31:0] status;
    logic error;
    iq_reset_done = 1'b0;
    iq_reset_cycles = cycles;
    if (cycles >= 16) begin
      // APB is served while the iq domain is in reset, and STATUS shows it.
      repeat (4) @(posedge iq_clk);
      repeat (4) @(posedge apb_clk);
      apb_read(12'h034, status, error);
      if (status[2] !== 1'b1 || error !== 1'b0) fail($sformatf("STATUS %h during the iq reset", status));
    end
    wait (iq_reset_done);
  endtask

  // SCRIPT PLAYER

  task automatic play();
    logic [127:0] line;
    logic [7:0] code;
    int tag;
    int index;
    logic [19:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    logic error;
    realtime target;
    int tries;
    for (int slot = 1; slot < script_length; slot++) begin
      line = script_mem[slot];
      index = int'(line[127:96]);
      code = line[95:88];
      tag = int'(line[87:84]);
      a = line[83:64];
      b = line[63:32];
      c = line[31:0];
      if (tag != 0 && tag != variant) continue;
      if (position < index) wait (position >= index);
      case (code)
        OP_START: stream_on = 1'b1;
        OP_WRITE: apb_write(a[11:0], b, c[0]);
        OP_READ: apb_check(a[11:0], b, c);
        OP_READ_RANGE: begin
          apb_read(a[11:0], data, error);
          if (error !== 1'b0 || data < b || data > c) begin
            fail($sformatf("register %h reads %0d, expected %0d to %0d", a[11:0], data, b, c));
          end
        end
        OP_READ_ERROR: begin
          apb_read(a[11:0], data, error);
          if (error !== 1'b1 || data !== 32'h0) begin
            fail($sformatf("read of unmapped %h gave %h with pslverr %b", a[11:0], data, error));
          end
        end
        OP_POLL: begin
          tries = 0;
          do begin
            apb_read(a[11:0], data, error);
            tries++;
          end while ((data & c) !== (b & c) && tries < 400000);
          if (tries >= 400000) fail($sformatf("register %h never reached %h under %h", a[11:0], b, c));
        end
        OP_HEADER: send_header(b[20:0], c[0]);
        OP_HEADER_PAIR: send_header_pair(b[20:0], c[20:0]);
        OP_HEADER_STREAM: send_header_stream(b[20:0], int'(c));
        OP_RESET: begin
          case (a)
            0: reset_core(int'(b), c[20:0]);
            1: reset_iq(int'(b));
            default: reset_apb(int'(b));
          endcase
        end
        OP_READY: ready_mode[a] = int'(b);
        OP_COMMIT_EDGE: begin
          target = sample_time(int'(a));
          forever begin
            @(negedge apb_clk);
            if ($realtime + 1.5 * APB_PERIOD < target && $realtime + 2.5 * APB_PERIOD >= target) break;
            if ($realtime + 1.5 * APB_PERIOD >= target) begin
              fail("commit before a slot boundary scheduled too late");
              break;
            end
          end
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = ADDR_COMMIT;
          apb_pwdata = 32'h1;
          @(negedge apb_clk);
          apb_penable = 1'b1;
          @(posedge apb_clk);
          if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) fail("commit before a slot boundary refused");
          if ($realtime >= target || $realtime + APB_PERIOD < target) fail("commit missed the last cycle before the boundary");
          @(negedge apb_clk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = 1'b0;
        end
        OP_BURST: begin
          burst_first = int'(a);
          burst_end = int'(b);
        end
        OP_ACC_FIGURE: begin
          logic [31:0] updates;
          logic [31:0] cycles;
          apb_read(12'h058, updates, error);
          apb_read(12'h05C, cycles, error);
          $display("FIGURE updates_per_cycle %0.3f", cycles == 0 ? 0.0 : real'(updates) / real'(cycles));
          if (updates !== b) fail($sformatf("ACC_UPDATES %0d, expected %0d", updates, b));
          if (cycles !== c) fail($sformatf("ACC_CYCLES %0d, expected %0d", cycles, c));
        end
        OP_HANDOFF: begin
          if (a == 0) begin
            path_lists = 0;
          end else begin
            $display("FIGURE handoffs_per_slot %0.3f", real'(path_lists) / real'(b));
          end
        end
        OP_VARIANT: begin
          apb_read(a[11:0], data, error);
          variant = int'(data) + 1;
          $display("BENCH NOTE %0d results dropped while the link was held", data);
          if (variant > int'(b)) fail($sformatf("%0d results dropped, beyond the documented cases", data));
          variant_known = 1'b1;
          for (int link = 1; link <= 3; link++) skip_other_variants(link);
        end
        OP_IRQ: begin
          @(posedge apb_clk);
          if (apb_irq !== a[0]) fail($sformatf("apb_irq %b, expected %b", apb_irq, a[0]));
        end
        OP_WAIT: repeat (a) @(posedge apb_clk);
        OP_IRQ_GUARD: irq_guard = a[0];
        OP_BYPASS_RESETS: bypassed_resets(b[20:0]);
        OP_POWER_WINDOW: begin
          if (a == 0) $display("FIGURE power_from_ns %0d", longint'($realtime));
          else $display("FIGURE power_to_ns %0d", longint'($realtime));
        end
        OP_END: begin
          tries = 0;
          while ((pending(LINK_AI) + pending(LINK_GRANT) + pending(LINK_PATH)) > 0 && tries < 20000) begin
            @(posedge core_clk);
            tries++;
          end
          repeat (64) @(posedge core_clk);
          for (int link = 1; link <= 3; link++) begin
            if (pending(link) > 0) begin
              fail($sformatf("%0d %s outputs never came, the next is %h", pending(link), link_name[link],
                             queue_entry(link, 0).data));
            end
          end
          if (ai_valid === 1'b1 || grant_valid === 1'b1 || path_valid === 1'b1) fail("a link output is still pending at the end");
          finished = 1'b1;
          return;
        end
        default: fail($sformatf("unknown script operation %h", code));
      endcase
    end
    fail("script ended without its end operation");
  endtask

  // RUN

  initial begin
    int link;
    entry_t entry;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    $readmemh($sformatf("tests/cases/%s_samples.memh", test_name), sample_mem);
    $readmemh($sformatf("tests/cases/%s_script.memh", test_name), script_mem);
    $readmemh($sformatf("tests/cases/%s_expect.memh", test_name), expect_mem);
    if (script_mem[0][95:88] !== OP_META) begin
      $display("BENCH FAIL case %s could not be read", test_name);
      $finish;
    end
    total_samples = int'(script_mem[0][83:64]);
    watchdog_us = longint'(script_mem[0][63:32]);
    script_length = int'(script_mem[0][31:0]);
    expect_length = int'(expect_mem[0][95:64]);
    for (int slot = 1; slot <= expect_length; slot++) begin
      link = int'(expect_mem[slot][127:120]);
      if (link < 1 || link > 3) begin
        $display("BENCH FAIL bad expected entry %0d in case %s", slot, test_name);
        $finish;
      end
      entry.data = expect_mem[slot][95:64];
      entry.flags = expect_mem[slot][119:112];
      entry.first = int'(expect_mem[slot][63:32]);
      entry.last = int'(expect_mem[slot][31:0]);
      queue_push(link, entry);
      if (expect_mem[slot][119:116] != 0) variant_known = 1'b0;
    end
    $display("BENCH case %s: %0d samples, %0d operations, %0d expected outputs, core period %0.3f ns",
             test_name, total_samples, script_length - 1, expect_length, core_period);

    // Power-up reset of all three domains
    repeat (8) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge iq_clk);
    iq_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (IQ_FIRST_SAMPLE_EDGE) @(posedge iq_clk);

    play();
    if (errors == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #1;
    wait (watchdog_us > 0);
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL watchdog after %0d us at sample %0d of %0d", watchdog_us, position, total_samples);
    $finish;
  end

endmodule
