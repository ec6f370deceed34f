// Self-checking top-level testbench of cedch, driven by the cases in tests/cases.
`timescale 1ns/1ps

module cedch_tb;

  // CASE FILES

  localparam int SAMPLE_DEPTH = 1 << 17;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 4096;
  localparam real APB_PERIOD = 20.0;
  localparam int ERROR_LIMIT = 12;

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
  localparam logic [7:0] OP_READY_AT = 8'h18;
  localparam logic [7:0] OP_TEST_RESET = 8'h19;
  localparam logic [7:0] OP_TEST_RESET_ALL = 8'h1A;
  localparam logic [7:0] OP_HEADER_QUEUE = 8'h1B;
  localparam logic [7:0] OP_APB_HOLD = 8'h20;
  localparam logic [7:0] OP_READ_NAMED = 8'h21;
  localparam logic [7:0] OP_RESET_EDGE = 8'h22;
  localparam logic [7:0] OP_READ_FIELD = 8'h23;
  localparam logic [7:0] OP_PATH_COUNT = 8'h24;
  localparam logic [7:0] OP_RESET_COMMIT = 8'h25;

  localparam int LINK_AI = 1;
  localparam int LINK_GRANT = 2;
  localparam int LINK_PATH = 3;

  localparam int CORE_RESET_EDGES = 18;
  localparam int IQ_FIRST_SAMPLE_EDGE = 32;
  localparam int IQ_TEST_FIRST_SAMPLE_EDGE = 26;  // test_mode high, synchroniser and stretch bypassed
  localparam int APB_RESET_EDGES = 10;
  localparam int RESET_PORT_EDGES = 3;           // edge after a reset port falls at which the ports show it

  localparam logic [11:0] ADDR_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h0CED_C001;

  logic [31:0] sample_mem [SAMPLE_DEPTH];
  logic [127:0] script_mem [SCRIPT_DEPTH];
  logic [127:0] expect_mem [EXPECT_DEPTH];
  string test_name;
  realtime case_start = 0;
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

  realtime core_rise = 0;
  realtime iq_rise = 0;
  realtime apb_rise = 0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge iq_clk) iq_rise = $realtime;
  always @(posedge apb_clk) apb_rise = $realtime;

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
    $display("BENCH FAIL %s %0.3f ns sample %0d: %s", test_name, $realtime - case_start, position, message);
    if (errors == ERROR_LIMIT) $display("BENCH FAIL %s stopping after %0d errors", test_name, errors);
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
  int first_edge = IQ_FIRST_SAMPLE_EDGE;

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
        first_edge <= test_mode ? IQ_TEST_FIRST_SAMPLE_EDGE : IQ_FIRST_SAMPLE_EDGE;
      end
    end else if (iq_phase == 2) begin
      // The edge before the first-sample edge gets a sample that must be dropped, the first-sample
      // edge the timebase's sample 0. The mode at the release decides which edge that is.
      iq_count <= iq_count + 1;
      smp_valid <= 1'b0;
      if (iq_count + 1 == first_edge - 2) begin
        smp_valid <= 1'b1;
        smp_data <= 32'h7F80_7F80;
      end else if (iq_count + 1 == first_edge - 1) begin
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
      smp_data <= position < SAMPLE_DEPTH ? sample_mem[position] : 32'h0;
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
    if (verbose) $display("BENCH %0.3f ns sample %0d: %s %h", $realtime - case_start, position, link_name[link], data);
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

  // A reset shows at the ports from the third rising edge of its own clock after its port falls, so a
  // transfer may still complete at the edges before. Time zero counts as a fall.
  int core_fall_edges = 0;
  int apb_fall_edges = 0;
  realtime core_fall = 0;
  realtime apb_fall = 0;

  always @(negedge core_rst_n) begin
    core_fall = $realtime;
    core_fall_edges = 0;
  end

  always @(negedge apb_rst_n) begin
    apb_fall = $realtime;
    apb_fall_edges = 0;
  end

  always @(posedge core_clk) begin
    if (core_fall_edges < RESET_PORT_EDGES) core_fall_edges <= core_fall_edges + 1;
  end

  always @(posedge apb_clk) begin
    if (apb_fall_edges < RESET_PORT_EDGES) apb_fall_edges <= apb_fall_edges + 1;
  end

  always @(posedge core_clk) begin
    if (core_start_edges < 2) begin
      ai_stalled <= 1'b0;
      grant_stalled <= 1'b0;
      path_stalled <= 1'b0;
    end else if (core_fall_edges < RESET_PORT_EDGES) begin
      // At power-up the port registers hold no defined value until the reset reaches them (integration
      // notes, Resets), so no transfer is judged there; after a later fall one may still complete.
      if (core_fall != 0) begin
        if (ai_valid === 1'b1 && ai_ready) check_transfer(LINK_AI, 32'(ai_data));
        if (grant_valid === 1'b1 && grant_ready) check_transfer(LINK_GRANT, 32'(grant_data));
        if (path_valid === 1'b1 && path_ready) begin
          check_transfer(LINK_PATH, path_data);
          if (path_data[31]) path_lists++;
        end
      end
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
    if (apb_start_edges >= 2 && apb_in_reset && apb_fall_edges >= RESET_PORT_EDGES && apb_pready !== 1'b0) begin
      fail("apb_pready not low in APB reset");
    end
    if (apb_start_edges >= 2 && apb_in_reset && apb_fall_edges >= RESET_PORT_EDGES &&
        (apb_pslverr !== 1'b0 || apb_irq !== 1'b0 || apb_prdata !== 32'h0)) begin
      fail($sformatf("APB outputs not low in APB reset (pslverr %b irq %b prdata %h)", apb_pslverr, apb_irq, apb_prdata));
    end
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

  task automatic send_header(input logic [20:0] data, input bit dropped, input int delay = 0);
    int cycles;
    @(negedge core_clk);
    repeat (delay) @(negedge core_clk);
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

  // QUEUED HEADERS

  // Queued headers go to the port in order from a process of their own, so that a header held back
  // for a slot does not hold up the script. Headers queued together go in successive cycles.
  typedef struct {
    logic [20:0] data;
    logic [1:0] ready;                // bit 0: maci_ready must be high at once, bit 1: it must be low
    int delay;
  } header_t;

  header_t header_queue [$];
  bit header_busy = 1'b0;

  task automatic header_sender();
    header_t entry;
    forever begin
      wait (header_queue.size() > 0);
      header_busy = 1'b1;
      @(negedge core_clk);
      while (header_queue.size() > 0) begin
        entry = header_queue.pop_front();
        maci_valid = 1'b0;
        repeat (entry.delay) @(negedge core_clk);
        maci_valid = 1'b1;
        maci_data = entry.data;
        @(posedge core_clk);
        if (entry.ready[0] && maci_ready !== 1'b1) fail($sformatf("maci_ready low for header %h, which is dropped", entry.data));
        if (entry.ready[1] && maci_ready !== 1'b0) fail($sformatf("maci_ready high for header %h, which must wait", entry.data));
        while (maci_ready !== 1'b1) @(posedge core_clk);
        @(negedge core_clk);
        maci_valid = 1'b0;
      end
      header_busy = 1'b0;
    end
  endtask

  // RESETS OF ONE DOMAIN

  // With quiet set no header follows the reset, so that a queued header can keep its valid across it.
  task automatic reset_core(input int cycles, input logic [20:0] header, input bit quiet = 1'b0);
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
      // A commit of the unchanged set is taken and held for the core until its reset ends.
      if (status[0] === 1'b0) apb_write(ADDR_COMMIT, 32'h1, 1'b0);
      repeat (cycles - 60) @(negedge core_clk);
    end else begin
      repeat (cycles) @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    if (quiet) return;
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

  // With first[0] set, the first transfer after the release is a COMMIT write, which must return
  // pslverr first[1], and STATUS[0] read right after it must be first[2].
  task automatic reset_apb(input int cycles, input logic [2:0] first = 3'b000);
    logic [31:0] data;
    logic error;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (APB_RESET_EDGES) @(posedge apb_clk);
    if (first[0]) begin
      apb_write(ADDR_COMMIT, 32'h1, first[1]);
      apb_read(ADDR_STATUS, data, error);
      if (data[0] !== first[2] || error !== 1'b0) begin
        fail($sformatf("STATUS read after a COMMIT in the first cycle after the APB reset gave %h, pslverr %b",
                       data, error));
      end
    end
    apb_read(ADDR_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("ID read in the first cycle after the APB reset gave %h, pslverr %b", data, error));
    end
  endtask

  // A reset of one domain with test_mode high. The pulse is placed between two rising edges of each
  // clock in avoid (bit 0 core, 1 iq, 2 apb), so that a pulse shorter than its period goes unseen there,
  // and over a rising edge of each clock in seen.
  function automatic bit clear_of(input realtime last, input real period, input realtime from, input realtime upto);
    return last < from - 0.5 && last + period > upto + 0.5;
  endfunction

  function automatic bit spans(input realtime last, input real period, input realtime from, input realtime upto);
    return last + period > from + 0.5 && last + period < upto - 0.5;
  endfunction

  task automatic test_reset(input int domain, input int cycles, input int avoid, input int seen, input int gap,
                            input bit with_header, input logic [20:0] header);
    real period;
    realtime from;
    realtime upto;
    int tries;
    test_mode = 1'b1;
    period = domain == 0 ? core_period : domain == 1 ? iq_period : APB_PERIOD;
    tries = 0;
    forever begin
      if (domain == 0) @(negedge core_clk);
      else if (domain == 1) @(negedge iq_clk);
      else @(negedge apb_clk);
      from = $realtime;
      upto = from + real'(cycles) * period;
      if ((!avoid[0] || clear_of(core_rise, core_period, from, upto)) &&
          (!avoid[1] || clear_of(iq_rise, iq_period, from, upto)) &&
          (!avoid[2] || clear_of(apb_rise, APB_PERIOD, from, upto)) &&
          (!seen[1] || spans(iq_rise, iq_period, from, upto)) &&
          (!seen[2] || spans(apb_rise, APB_PERIOD, from, upto))) break;
      tries++;
      if (tries > 4000) begin
        fail("no place found for a short reset between the other clocks' edges");
        break;
      end
    end

    // The sample driver owns iq_rst_n, so an iq reset goes through it and starts at its next edge.
    if (domain == 1) begin
      reset_iq(cycles);
    end else if (domain == 0) begin
      core_rst_n = 1'b0;
      repeat (cycles) @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      apb_rst_n = 1'b0;
      repeat (cycles) @(negedge apb_clk);
      apb_rst_n = 1'b1;
    end

    if (with_header) begin
      if (domain != 0) @(negedge core_clk);
      header_after_release(gap, header);
    end

    // Every synchroniser has filled with ones by now, so test_mode can fall without a reset edge.
    repeat (64) @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // Called at the falling core_clk edge of a core release.
  task automatic header_after_release(input int gap, input logic [20:0] header);
    int edges;
    repeat (gap) @(negedge core_clk);
    maci_valid = 1'b1;
    maci_data = header;
    edges = 0;
    @(posedge core_clk);
    while (maci_ready !== 1'b1) begin
      edges++;
      if (edges > 4) begin
        fail("header after a bypassed reset not taken within 4 cycles");
        break;
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    maci_valid = 1'b0;
  endtask

  // A reset of all three domains with test_mode high. The core reset lies inside the iq and APB resets,
  // because with the synchronisers bypassed a core that restarts alone runs ahead of the status and
  // sample crossings. The core is released first, then APB, and the iq domain last.
  task automatic test_reset_all(input int cycles, input int gap, input bit with_header, input logic [20:0] header);
    int iq_cycles;
    logic [31:0] data;
    logic error;
    if (real'(cycles) * core_period < 3.0 * iq_period) fail("bypassed reset of all domains shorter than three iq_clk periods");
    test_mode = 1'b1;

    // The iq reset outlasts the core reset, the header and the APB release
    iq_cycles = (cycles + gap + 16) / 4 + 2;

    iq_reset_done = 1'b0;
    iq_reset_cycles = iq_cycles;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    wait (iq_rst_n === 1'b0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;

    if (with_header) header_after_release(gap, header);
    @(negedge apb_clk);
    if (iq_rst_n !== 1'b0) fail("iq reset ended before the core and APB resets of a bypassed reset of all domains");
    apb_rst_n = 1'b1;
    apb_read(ADDR_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) fail($sformatf("ID read after a bypassed reset of all domains gave %h", data));
    wait (iq_reset_done);

    repeat (64) @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // A lag asserts the reset that many core_clk cycles after the iq_clk edge that takes the sample
  // before the index, a quarter period clear of the core edges, so that the flush can be placed to the
  // core cycle. The lag must end before the driver's next sample, which is then held back.
  task automatic reset_iq(input int cycles, input int lag = 0);
    logic [31:0] status;
    logic error;
    iq_reset_done = 1'b0;
    if (lag > 11) fail($sformatf("iq reset lag of %0d core cycles reaches the next sample", lag));
    if (lag > 0) begin
      @(posedge iq_clk);
      #(real'(lag) * core_period + core_period / 4.0);
      iq_rst_n = 1'b0;
    end
    iq_reset_cycles = cycles;
    if (cycles >= 16) begin
      // APB is served while the iq domain is in reset, and STATUS shows it.
      repeat (4) @(posedge iq_clk);
      repeat (4) @(posedge apb_clk);
      apb_read(12'h034, status, error);
      if (status[2] !== 1'b1 || error !== 1'b0) fail($sformatf("STATUS %h during the iq reset", status));
      if (status[0] === 1'b0) apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    end
    wait (iq_reset_done);
  endtask

  // COMMIT AFTER AN IQ RELEASE

  int commit_reset_cycles = 0;

  // iq_rst_n is pulsed low for cycles iq_clk cycles, and a COMMIT write completes at apb_clk edge
  // commit_edge after the release, counted from the first edge after it. With no commit edge the
  // task returns once the pulse has started, so that the script can write and commit during it, and
  // a later call with no cycles places the COMMIT after that pulse.
  task automatic reset_iq_commit(input int cycles, input int commit_edge);
    realtime commit_time;
    realtime first_time;
    if (cycles > 0) begin
      iq_reset_done = 1'b0;
      commit_reset_cycles = cycles;
      iq_reset_cycles = cycles;
      wait (iq_rst_n === 1'b0);
    end
    if (commit_edge == 0) return;

    if (commit_edge < 3) fail($sformatf("COMMIT at apb_clk edge %0d after the iq release cannot be placed", commit_edge));
    if (iq_rst_n !== 1'b0) fail($sformatf("the iq reset of %0d cycles ended before the writes made in it", commit_reset_cycles));
    wait (iq_rst_n === 1'b1);
    fork
      begin
        repeat (commit_edge - 2) @(posedge apb_clk);
        apb_write(ADDR_COMMIT, 32'h1, 1'b0);
        commit_time = $realtime - APB_PERIOD / 2.0;
      end
      begin
        wait (iq_reset_done);
        first_time = last_drive_time + iq_period;
      end
    join
    $display("BENCH NOTE iq reset of %0d cycles, COMMIT at apb_clk edge %0d after the release, %0.1f ns before the first sample",
             commit_reset_cycles, commit_edge, first_time - commit_time);
  endtask

  // APB RESET HELD OVER AN IQ RESET

  // apb_rst_n is held low until sample release_at. With power_up the core and iq domains are reset inside it
  // and the stream starts with its first sample at iq_clk edge 32, otherwise the iq domain is reset inside
  // it for iq_cycles, if that is not zero, from the next iq_clk edge lead apb_clk cycles after apb_rst_n
  // falls, and the stream goes on. The first transfer after the release is an ID read.
  task automatic apb_hold(input bit power_up, input int iq_cycles, input int release_at, input int lead = 0);
    logic [31:0] data;
    logic error;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    if (power_up) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      stream_on = 1'b1;
      iq_reset_done = 1'b0;
      iq_reset_cycles = iq_cycles;
      wait (iq_rst_n === 1'b0);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait (iq_reset_done);
    end else if (iq_cycles > 0) begin
      repeat (lead) @(negedge apb_clk);
      reset_iq(iq_cycles);
    end
    if (position < release_at) wait (position >= release_at);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (APB_RESET_EDGES) @(posedge apb_clk);
    apb_read(ADDR_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("ID read in the first cycle after the APB reset gave %h, pslverr %b", data, error));
    end
  endtask

  // NAMED CHECKS

  localparam int NAMED_TIMEBASE = 1;
  localparam int NAMED_SET_EARLY = 2;
  localparam int NAMED_HEADER_KEPT = 3;
  localparam int NAMED_SET_FIRST_SLOT = 4;
  localparam int NAMED_SET_AT_ONCE = 5;
  localparam int NAMED_SET_KEPT = 6;
  localparam int NAMED_DEFAULTS_LATE = 7;
  localparam int NAMED_SET_NOT_STAGED = 8;

  function automatic string named_reason(input int message);
    case (message)
      NAMED_TIMEBASE: return "the timebase did not start at the first sample at iq_clk edge 32 after the iq reset";
      NAMED_SET_EARLY: return {"a preamble was indicated in the slot that runs with the defaults, so the core made ",
                               "the committed set active a slot before the iq domain applied its P"};
      NAMED_HEADER_KEPT: return "a header taken up to the edge at which the core reset reached the ports was counted after it";
      NAMED_SET_FIRST_SLOT: return {"a preamble was indicated in the first slot after the iq reset, so the core made the set ",
                                    "committed after the release active before the iq domain applied its P"};
      NAMED_SET_AT_ONCE: return {"no preamble was indicated in the first slot after the iq reset, so the set that the iq ",
                                 "domain applied at once was not active from sample 0"};
      NAMED_SET_KEPT: return {"the first slots after the iq reset were not searched with the set active before the APB reset, ",
                              "so the core did not keep that set until the default set sent at the release took effect"};
      NAMED_DEFAULTS_LATE: return {"a preamble was indicated in the slot that runs with the default set sent at the APB release, ",
                                   "so the core kept its earlier set past the boundary where the iq domain applied the defaults"};
      NAMED_SET_NOT_STAGED: return {"no preamble was indicated in the slot after the APB release, so the flagged mark of a set ",
                                    "that the core never staged made the default set active before the iq domain applied it"};
      default: return "unexpected value";
    endcase
  endfunction

  function automatic string detection_text(input logic [31:0] value);
    if (value[31] !== 1'b1) return "no detection";
    return $sformatf("signature %0d at delay %0d on resource %0d", value[19:16], value[14:8], value[4:0]);
  endfunction

  task automatic read_named(input logic [11:0] address, input int message, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h returned pslverr", address));
    if ((data & mask) === (expected & mask)) return;
    if (address == 12'h054) begin
      fail($sformatf("LAST_DET shows %s, expected %s: %s", detection_text(data), detection_text(expected),
                     named_reason(message)));
    end else begin
      fail($sformatf("register %h reads %h, expected %h: %s", address, data, expected, named_reason(message)));
    end
  endtask

  // PORT OUTPUTS AT CLOCK EDGES

  // Once armed, an output may change only in the time step of a rising edge of its own clock. Each
  // output is reported once a case.
  bit edge_watch = 1'b0;
  bit [10:0] edge_reported = '0;

  task automatic edge_check(input int number, input string name, input bit apb_side);
    realtime rise;
    realtime fall;
    string clock;
    string reset;
    rise = apb_side ? apb_rise : core_rise;
    fall = apb_side ? apb_fall : core_fall;
    clock = "core_clk";
    reset = "core_rst_n";
    if (apb_side) begin
      clock = "apb_clk";
      reset = "apb_rst_n";
    end
    if (!edge_watch || edge_reported[number] || $realtime == rise) return;
    edge_reported[number] = 1'b1;
    fail($sformatf("%s changed %0.3f ns after the last %s edge and %0.3f ns after %s last fell, not at a rising edge of its clock",
                   name, $realtime - rise, clock, $realtime - fall, reset));
  endtask

  always @(ai_valid) edge_check(0, "ai_valid", 1'b0);
  always @(ai_data) edge_check(1, "ai_data", 1'b0);
  always @(grant_valid) edge_check(2, "grant_valid", 1'b0);
  always @(grant_data) edge_check(3, "grant_data", 1'b0);
  always @(path_valid) edge_check(4, "path_valid", 1'b0);
  always @(path_data) edge_check(5, "path_data", 1'b0);
  always @(maci_ready) edge_check(6, "maci_ready", 1'b0);
  always @(apb_prdata) edge_check(7, "apb_prdata", 1'b1);
  always @(apb_pready) edge_check(8, "apb_pready", 1'b1);
  always @(apb_pslverr) edge_check(9, "apb_pslverr", 1'b1);
  always @(apb_irq) edge_check(10, "apb_irq", 1'b1);

  // RESETS BETWEEN TWO CLOCK EDGES

  function automatic logic [3:0] core_ports();
    return {maci_ready, path_valid, grant_valid, ai_valid};
  endfunction

  function automatic string core_port_names(input logic [3:0] ports);
    string names [4] = '{"ai_valid", "grant_valid", "path_valid", "maci_ready"};
    string text;
    text = "";
    for (int port = 0; port < 4; port++) begin
      if (ports[port] !== 1'b0) text = {text, text == "" ? "" : ", ", names[port]};
    end
    return text;
  endfunction

  // core_rst_n falls phase/256 of a period after a rising edge of core_clk and rises length/256 of a period
  // later. The ports keep their state over the first two edges after the fall, are low from edge 3 until
  // the internal reset ends at edge 18 after the release, and maci_ready is high after edge 19. With
  // traffic a header for a free resource is offered from two cycles before the fall until the first
  // transfer after the reset, so a header taken up to edge 3 is lost with the core state.
  task automatic core_reset_edge(input int phase, input int length, input bit traffic, input logic [20:0] header);
    logic [3:0] held;
    logic [3:0] ports;
    int edges;
    int release_edge;
    int after_release;
    bit taken;
    bit reported;
    realtime pulse;
    edge_watch = 1'b1;
    if (traffic) begin
      @(negedge core_clk);
      maci_valid = 1'b1;
      maci_data = header;
      repeat (2) @(negedge core_clk);
    end
    @(posedge core_clk);
    #(core_period * real'(phase) / 256.0);

    // Valids held by a ready low, and maci_ready while dropped headers pass, must stay high until edge 3
    held = core_ports() & {traffic, ready_mode[LINK_PATH] == 0, ready_mode[LINK_GRANT] == 0, ready_mode[LINK_AI] == 0};
    pulse = core_period * real'(length) / 256.0;
    core_rst_n = 1'b0;
    fork
      begin
        #(pulse);
        core_rst_n = 1'b1;
      end
    join_none

    edges = 0;
    release_edge = 0;
    reported = 1'b0;
    forever begin
      @(posedge core_clk);
      edges++;
      if (release_edge == 0 && core_rst_n === 1'b1) release_edge = edges;
      after_release = release_edge == 0 ? 0 : edges - release_edge + 1;
      taken = traffic && after_release > CORE_RESET_EDGES + 1 && maci_valid && maci_ready === 1'b1;
      #0.001;
      ports = core_ports();
      if (edges < RESET_PORT_EDGES) begin
        if ((ports & held) !== held && !reported) begin
          reported = 1'b1;
          fail($sformatf("%s low after core_clk edge %0d after core_rst_n fell, expected unchanged until edge %0d",
                         core_port_names(held & ~ports), edges, RESET_PORT_EDGES));
        end
      end else if (after_release <= CORE_RESET_EDGES) begin
        if (ports !== 4'b0000) begin
          fail($sformatf("%s not low after core_clk edge %0d after core_rst_n fell (edge %0d after it rose)",
                         core_port_names(ports), edges, after_release));
        end
      end else if (after_release == CORE_RESET_EDGES + 1) begin
        if (ports[3] !== 1'b1) begin
          fail($sformatf("maci_ready low after core_clk edge %0d after core_rst_n rose, the first edge after the internal reset",
                         after_release));
        end
        if (!traffic) break;
      end
      if (taken) break;
      if (after_release > CORE_RESET_EDGES + 8) begin
        fail("header offered over the core reset not taken within 8 cycles after the reset");
        break;
      end
    end
    if (traffic) begin
      @(negedge core_clk);
      maci_valid = 1'b0;
    end
  endtask

  function automatic logic [34:0] apb_ports();
    return {apb_irq, apb_pslverr, apb_pready, apb_prdata};
  endfunction

  function automatic string apb_port_names(input logic [34:0] ports);
    string text;
    text = "";
    if (ports[34] !== 1'b0) text = "apb_irq";
    if (ports[33] !== 1'b0) text = {text, text == "" ? "" : ", ", "apb_pslverr"};
    if (ports[32] !== 1'b0) text = {text, text == "" ? "" : ", ", "apb_pready"};
    if (ports[31:0] !== 32'h0) text = {text, text == "" ? "" : ", ", "apb_prdata"};
    return text;
  endfunction

  // APB MASTER READS

  bit apb_master_run = 1'b0;
  bit apb_master_stop = 1'b0;
  bit apb_master_busy = 1'b0;
  bit apb_master_done = 1'b0;

  // ID reads back to back while apb_master_run is set, each setup phase right after the last access phase.
  // apb_master_stop ends them after the next completed read. A bench restart clears apb_master_run, and the
  // process then stops without driving the bus. The reads run as a module process, not a forked task,
  // because Verilator 5.046 stops with an internal error on the forked task when it traces the final netlist.
  initial forever begin
    wait (apb_master_run);
    apb_master_busy = 1'b1;
    @(negedge apb_clk);
    if (apb_master_run) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_ID;
    end
    while (apb_master_run) begin
      @(posedge apb_clk);
      apb_master_done = apb_penable && apb_pready === 1'b1;
      @(negedge apb_clk);
      if (!apb_master_run) break;
      if (!apb_penable) begin
        apb_penable = 1'b1;
      end else if (apb_master_done) begin
        apb_penable = 1'b0;
        if (apb_master_stop) begin
          apb_psel = 1'b0;
          apb_master_run = 1'b0;
        end
      end
    end
    apb_master_busy = 1'b0;
  end

  // apb_rst_n falls phase/256 of a period after a rising edge of apb_clk and rises length/256 of a period
  // later. The outputs keep their state over the first two edges after the fall, are low with apb_prdata
  // zero from edge 3 until the internal reset ends at edge 10 after the release, and apb_pready is high
  // after edge 11. With traffic, ID reads run back to back over the reset: those that complete up to edge 3
  // return the ID, the one pending over the reset ends with zero, and the next returns the ID. Without
  // traffic the access before the fall reads the ID, or an unmapped address with error_first, and an ID
  // read follows in the first cycle after the reset.
  task automatic apb_reset_edge(input int phase, input int length, input bit traffic, input bit error_first);
    logic [34:0] previous;
    logic [34:0] ports;
    logic [31:0] data;
    logic error;
    int edges;
    int release_edge;
    int after_release;
    int served;
    int completed;
    bit reported;
    realtime pulse;
    edge_watch = 1'b1;
    if (traffic) begin
      apb_master_stop = 1'b0;
      apb_master_run = 1'b1;
      repeat (6) @(posedge apb_clk);
    end else begin
      apb_read(error_first ? 12'h060 : ADDR_ID, data, error);
      if (data !== (error_first ? 32'h0 : ID_VALUE) || error !== error_first) begin
        fail($sformatf("read before the APB reset gave %h, pslverr %b", data, error));
      end
    end
    @(posedge apb_clk);
    #(APB_PERIOD * real'(phase) / 256.0);

    previous = apb_ports();
    pulse = APB_PERIOD * real'(length) / 256.0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(pulse);
        apb_rst_n = 1'b1;
      end
    join_none

    edges = 0;
    release_edge = 0;
    served = 0;
    completed = 0;
    reported = 1'b0;
    forever begin
      @(posedge apb_clk);
      edges++;
      if (release_edge == 0 && apb_rst_n === 1'b1) release_edge = edges;
      after_release = release_edge == 0 ? 0 : edges - release_edge + 1;

      // A read of the master completes at this edge
      if (traffic && apb_psel && apb_penable && apb_pready === 1'b1) begin
        if (edges <= RESET_PORT_EDGES) begin
          served++;
          if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
            fail($sformatf("read completing at apb_clk edge %0d after apb_rst_n fell gave %h, pslverr %b, expected the ID",
                           edges, apb_prdata, apb_pslverr));
          end
        end else if (completed == 0) begin
          completed = 1;
          if (served == 0) begin
            fail($sformatf("no read completed at apb_clk edges 1 to %0d after apb_rst_n fell, before the reset reached the ports",
                           RESET_PORT_EDGES));
          end
          if (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0) begin
            fail($sformatf("read pending over the APB reset ended with %h, pslverr %b, expected 0 and 0",
                           apb_prdata, apb_pslverr));
          end
        end else begin
          completed = 2;
          apb_master_stop = 1'b1;
          if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
            fail($sformatf("first read after the APB reset gave %h, pslverr %b", apb_prdata, apb_pslverr));
          end
        end
      end

      #0.001;
      ports = apb_ports();
      if (edges < RESET_PORT_EDGES) begin
        if (ports !== previous && !reported) begin
          reported = 1'b1;
          fail($sformatf("%s changed at apb_clk edge %0d after apb_rst_n fell, expected unchanged until edge %0d",
                         apb_port_names(ports ^ previous), edges, RESET_PORT_EDGES));
        end
      end else if (after_release <= APB_RESET_EDGES) begin
        if (ports !== 35'h0) begin
          fail($sformatf("%s not low after apb_clk edge %0d after apb_rst_n fell (edge %0d after it rose)",
                         apb_port_names(ports), edges, after_release));
        end
      end else if (after_release == APB_RESET_EDGES + 1) begin
        if (apb_pready !== 1'b1) begin
          fail($sformatf("apb_pready low after apb_clk edge %0d after apb_rst_n rose, the first edge after the internal reset",
                         after_release));
        end
        if (!traffic) break;
      end
      if (completed == 2) break;
      if (after_release > APB_RESET_EDGES + 8) begin
        fail("reads over the APB reset did not end within 8 cycles after the reset");
        apb_master_stop = 1'b1;
        break;
      end
    end

    if (traffic) begin
      wait (!apb_master_busy);
    end else begin
      apb_read(ADDR_ID, data, error);
      if (data !== ID_VALUE || error !== 1'b0) begin
        fail($sformatf("ID read in the first cycle after the APB reset gave %h, pslverr %b", data, error));
      end
    end
  endtask

  // NAMED CHECKS

  string event_names [9] = '{"allocation made", "slot result dropped", "header dropped", "E-RNTI mismatch",
                             "resource released on timeout", "sample overflow", "slot lost",
                             "detection not allocated", "commit done"};

  function automatic string field_name(input logic [11:0] address, input logic [31:0] mask);
    case (address)
      12'h034: if (mask == 32'h0000_3F00) return "STATUS[13:8] (resources held)";
      12'h038: begin
        for (int index = 0; index < 9; index++) begin
          if (mask == 32'(1) << index) return $sformatf("EVENTS[%0d] (%s)", index, event_names[index]);
        end
      end
      12'h040: return "CNT_HEADER (headers dropped)";
      12'h04C: return "CNT_ALLOC (detections not allocated)";
      default: ;
    endcase
    return $sformatf("register %h under mask %h", address, mask);
  endfunction

  function automatic logic [31:0] field_value(input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] value;
    value = data & mask;
    for (int index = 0; index < 32 && !mask[0]; index++) begin
      value = value >> 1;
      mask = mask >> 1;
    end
    return value;
  endfunction

  task automatic read_field(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0) fail($sformatf("read of %s returned pslverr", field_name(address, mask)));
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %0d, expected %0d", field_name(address, mask), field_value(data, mask),
                     field_value(expected, mask)));
    end
  endtask

  // Path lists that each resource has ended on the path link since the last clear
  int resource_lists [32];

  always @(posedge core_clk) begin
    if (path_valid === 1'b1 && path_ready && path_data[31]) resource_lists[path_data[29:25]]++;
  end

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
        OP_HEADER: send_header(b[20:0], c[0], int'(c[15:8]));
        OP_HEADER_PAIR: send_header_pair(b[20:0], c[20:0]);
        OP_HEADER_STREAM: send_header_stream(b[20:0], int'(c));
        OP_HEADER_QUEUE: header_queue.push_back('{b[20:0], c[1:0], int'(c[15:8])});
        OP_RESET: begin
          case (a)
            0: reset_core(int'(b), c[20:0], c[31]);
            1: reset_iq(int'(b), int'(c));
            default: reset_apb(int'(b), c[2:0]);
          endcase
        end
        OP_READY: ready_mode[a] = int'(b);
        OP_READY_AT: begin
          repeat (int'(c)) @(posedge core_clk);
          ready_mode[a] = int'(b);
        end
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
        OP_TEST_RESET: test_reset(int'(a[1:0]), int'(b[7:0]), int'(a[6:4]), int'(a[10:8]), int'(b[15:8]), b[16], c[20:0]);
        OP_TEST_RESET_ALL: test_reset_all(int'(b[7:0]), int'(b[15:8]), b[16], c[20:0]);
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
          if (header_busy || header_queue.size() > 0) fail("a queued header was never taken");
          finished = 1'b1;
          return;
        end
        OP_APB_HOLD: apb_hold(a[0], int'(c), int'(b), int'(a[11:4]));
        OP_READ_NAMED: read_named(a[11:0], int'(a[19:12]), b, c);
        OP_RESET_EDGE: begin
          if (a[1:0] == 2'd0) core_reset_edge(int'(b[15:0]), int'(b[31:16]), a[4], c[20:0]);
          else apb_reset_edge(int'(b[15:0]), int'(b[31:16]), a[4], a[5]);
        end
        OP_READ_FIELD: read_field(a[11:0], b, c);
        OP_RESET_COMMIT: reset_iq_commit(int'(a), int'(b));
        OP_PATH_COUNT: begin
          if (c[0] == 1'b0) begin
            for (int resource = 0; resource < 32; resource++) resource_lists[resource] = 0;
          end else if (resource_lists[a[4:0]] < int'(b)) begin
            fail($sformatf("resource %0d has sent %0d path lists, expected %0d, so a search job was dropped or never started",
                           a[4:0], resource_lists[a[4:0]], b));
          end else if (resource_lists[a[4:0]] > int'(b)) begin
            fail($sformatf("resource %0d has sent %0d path lists, expected %0d", a[4:0], resource_lists[a[4:0]], b));
          end
        end
        default: fail($sformatf("unknown script operation %h", code));
      endcase
    end
    fail("script ended without its end operation");
  endtask

  // CASE LOADING

  task automatic load_case(output bit loaded);
    int link;
    entry_t entry;
    for (int index = 0; index < SAMPLE_DEPTH; index++) sample_mem[index] = '0;
    for (int index = 0; index < SCRIPT_DEPTH; index++) script_mem[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) expect_mem[index] = '0;
    ai_queue.delete();
    grant_queue.delete();
    path_queue.delete();
    variant_known = 1'b1;

    // A stream may run on past its stored samples with zeros, for long runs with the search off.
    $readmemh($sformatf("tests/cases/%s_samples.memh", test_name), sample_mem);
    $readmemh($sformatf("tests/cases/%s_script.memh", test_name), script_mem);
    $readmemh($sformatf("tests/cases/%s_expect.memh", test_name), expect_mem);
    if (script_mem[0][95:88] !== OP_META) begin
      fail("case files could not be read");
      loaded = 1'b0;
      return;
    end
    total_samples = int'(script_mem[0][83:64]);
    watchdog_us = longint'(script_mem[0][63:32]);
    script_length = int'(script_mem[0][31:0]);
    expect_length = int'(expect_mem[0][95:64]);
    for (int slot = 1; slot <= expect_length; slot++) begin
      link = int'(expect_mem[slot][127:120]);
      if (link < 1 || link > 3) begin
        fail($sformatf("bad expected entry %0d", slot));
        loaded = 1'b0;
        return;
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
    loaded = 1'b1;
  endtask

  // BETWEEN CASES

  function automatic longint greatest_divisor(input longint first, input longint second);
    longint rest;
    while (second != 0) begin
      rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  // Delays are whole picoseconds, so every clock is back in its phase of time zero after this time.
  function automatic longint common_period_ps();
    longint core_ps;
    longint iq_ps;
    longint apb_ps;
    longint common;
    core_ps = 2 * longint'(core_period * 500.0);
    iq_ps = 2 * longint'(iq_period * 500.0);
    apb_ps = 2 * longint'(APB_PERIOD * 500.0);
    common = core_ps / greatest_divisor(core_ps, iq_ps) * iq_ps;
    return common / greatest_divisor(common, apb_ps) * apb_ps;
  endfunction

  // All three resets are asserted in functional mode and the bench returns to its state at time zero.
  // The next case then starts at a multiple of the common clock period, so that it meets the clocks in
  // the phases of a run of its own.
  task automatic restart_bench();
    realtime now;
    longint now_ps;
    longint next_ps;
    edge_watch = 1'b0;
    edge_reported = '0;
    apb_master_run = 1'b0;
    apb_master_stop = 1'b0;
    @(negedge iq_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    iq_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    stream_on = 1'b0;
    iq_reset_cycles = 0;
    iq_phase = 0;
    maci_valid = 1'b0;
    maci_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    core_start_edges = 0;
    apb_start_edges = 0;
    repeat (8) @(negedge apb_clk);

    // Sample driver, between its edges
    @(negedge iq_clk);
    smp_valid = 1'b0;
    smp_data = '0;
    position = 0;
    gap = 0;
    iq_count = 0;
    first_edge = IQ_FIRST_SAMPLE_EDGE;
    burst_first = -1;
    burst_end = -1;
    iq_reset_done = 1'b0;
    last_drive_time = 0;

    // Links, monitors and script state
    ready_mode = '{1, 1, 1};
    variant = 0;
    path_lists = 0;
    irq_guard = 1'b0;
    unexpected_valid = '{0, 0, 0};
    ai_queue.delete();
    grant_queue.delete();
    path_queue.delete();
    header_queue.delete();
    header_busy = 1'b0;

    // A cast of $realtime inside an expression drops its fraction in this simulator, so it is copied first.
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    next_ps = (now_ps / common_period_ps() + 1) * common_period_ps();
    #(real'(next_ps - now_ps) / 1000.0 + 0.003);
    case_start = real'(next_ps) / 1000.0;
    ready_lfsr = 16'hACE1;
    ai_ready = 1'b0;
    grant_ready = 1'b0;
    path_ready = 1'b0;
    core_start_edges = 0;
    apb_start_edges = 0;
  endtask

  // RUN

  string case_names [$];
  string failed_cases [$];

  task automatic run_case(input string name, input bit first);
    bit loaded;
    test_name = name;
    errors = 0;
    finished = 1'b0;
    if (!first) restart_bench();
    load_case(loaded);
    if (loaded) begin
      fork
        begin
          // Power-up reset of all three domains
          repeat (8) @(negedge apb_clk);
          apb_rst_n = 1'b1;
          @(negedge iq_clk);
          iq_rst_n = 1'b1;
          @(negedge core_clk);
          core_rst_n = 1'b1;
          repeat (IQ_FIRST_SAMPLE_EDGE) @(posedge iq_clk);
          play();
        end
        header_sender();
        begin
          #(real'(watchdog_us) * 1000.0);
          fail($sformatf("watchdog after %0d us at sample %0d of %0d", watchdog_us, position, total_samples));
        end
        wait (errors >= ERROR_LIMIT);
      join_any
      disable fork;
    end
    if (errors == 0 && finished) begin
      $display("BENCH case %s passed", name);
    end else begin
      $display("BENCH FAIL %s with %0d errors", name, errors);
      failed_cases.push_back(name);
    end
  endtask

  initial begin
    string list;
    int from;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    verbose = $test$plusargs("verbose");

    // A run plays a comma list of cases in order
    from = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > from) case_names.push_back(list.substr(from, index - 1));
        from = index + 1;
      end
    end

    foreach (case_names[number]) run_case(case_names[number], number == 0);
    if (failed_cases.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      string names;
      names = failed_cases[0];
      for (int number = 1; number < failed_cases.size(); number++) names = {names, ", ", failed_cases[number]};
      $display("BENCH FAIL %0d of %0d cases failed: %s", failed_cases.size(), case_names.size(), names);
    end
    $finish;
  end

endmodule
