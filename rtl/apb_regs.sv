// APB register slave holding the configuration set, events and status copies.
module apb_regs (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        clear_n,      // synchronous clear of the port flops

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,    // bits 1:0 ignored
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        reg_search_en,
  output logic [15:0] reg_period,
  output logic [2:0]  reg_log_l,
  output logic [15:0] reg_offset,
  output logic [12:0] reg_pre_code,
  output logic [7:0]  reg_thresh,
  output logic [15:0] reg_dpcch_chips,
  output logic [3:0]  reg_dpcch_slots,
  output logic [3:0]  reg_nsym_m1,
  output logic [14:0] reg_path_thr,
  output logic [23:0] reg_ul_code,
  output logic [7:0]  reg_guard,
  output logic [7:0]  reg_timeout,

  output logic        commit,
  input  logic        commit_pending,
  input  logic        commit_done,
  input  logic        core_down,
  input  logic        iq_down,
  input  logic [7:0]  apb_events,
  input  logic [5:0]  sta_held,
  input  logic [15:0] sta_cnt_header,
  input  logic [15:0] sta_cnt_result,
  input  logic [15:0] sta_cnt_lost,
  input  logic [15:0] sta_cnt_alloc,
  input  logic [31:0] sta_mismatch,
  input  logic [31:0] sta_last_det,
  input  logic [31:0] sta_acc_updates,
  input  logic [31:0] sta_acc_cycles
);

  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_CTRL        = 10'h001;
  localparam logic [9:0] A_TIMING      = 10'h002;
  localparam logic [9:0] A_SLOT_OFFSET = 10'h003;
  localparam logic [9:0] A_PRE_CODE    = 10'h004;
  localparam logic [9:0] A_THRESH      = 10'h005;
  localparam logic [9:0] A_DPCCH_START = 10'h006;
  localparam logic [9:0] A_SEARCH      = 10'h007;
  localparam logic [9:0] A_UL_CODE     = 10'h008;
  localparam logic [9:0] A_POOL        = 10'h009;
  localparam logic [9:0] A_COMMIT      = 10'h00C;
  localparam logic [9:0] A_STATUS      = 10'h00D;
  localparam logic [9:0] A_EVENTS      = 10'h00E;
  localparam logic [9:0] A_IRQ_EN      = 10'h00F;
  localparam logic [9:0] A_CNT_HEADER  = 10'h010;
  localparam logic [9:0] A_CNT_RESULT  = 10'h011;
  localparam logic [9:0] A_CNT_LOST    = 10'h012;
  localparam logic [9:0] A_CNT_ALLOC   = 10'h013;
  localparam logic [9:0] A_MISMATCH    = 10'h014;
  localparam logic [9:0] A_LAST_DET    = 10'h015;
  localparam logic [9:0] A_ACC_UPDATES = 10'h016;
  localparam logic [9:0] A_ACC_CYCLES  = 10'h017;

  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        busy;
  logic        commit_q;
  logic [8:0]  events;
  logic [8:0]  irq_en;
  logic        mapped;
  logic        config_reg;
  logic        refused;
  logic [16:0] timing_min;
  logic [31:0] read_mux;
  logic        write_ok;
  logic        do_write;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;

  // The commit pulse reaches cfg_cdc one cycle late, so it counts as pending here,
  // both for the write checks and for STATUS[0] read right after the commit.
  assign busy = commit_pending | commit_q;

  // DECODE
  always_comb begin
    mapped = 1'b1;
    config_reg = 1'b0;
    case (word)
      A_CTRL, A_TIMING, A_SLOT_OFFSET, A_PRE_CODE, A_THRESH,
      A_DPCCH_START, A_SEARCH, A_UL_CODE, A_POOL, A_COMMIT: config_reg = 1'b1;
      A_ID, A_STATUS, A_EVENTS, A_IRQ_EN, A_CNT_HEADER, A_CNT_RESULT,
      A_CNT_LOST, A_CNT_ALLOC, A_MISMATCH, A_LAST_DET,
      A_ACC_UPDATES, A_ACC_CYCLES: config_reg = 1'b0;
      default: mapped = 1'b0;
    endcase
  end

  // WRITE CHECKS
  assign timing_min = (17'd256 << apb_pwdata[18:16]) + 17'd192;

  always_comb begin
    refused = ~mapped;
    if (apb_pwrite & config_reg & busy) begin
      refused = 1'b1;
    end
    if (apb_pwrite & (word == A_TIMING)) begin
      if (apb_pwdata[18:16] > 3'd4) begin
        refused = 1'b1;
      end
      if ({1'b0, apb_pwdata[15:0]} < timing_min) begin
        refused = 1'b1;
      end
    end
    if (apb_pwrite & (word == A_SLOT_OFFSET) & (apb_pwdata[15:0] >= reg_period)) begin
      refused = 1'b1;
    end
  end

  // READ MUX
  always_comb begin
    read_mux = 32'd0;
    case (word)
      A_ID:          read_mux = 32'h0CED_C001;
      A_CTRL:        read_mux = {31'd0, reg_search_en};
      A_TIMING:      read_mux = {13'd0, reg_log_l, reg_period};
      A_SLOT_OFFSET: read_mux = {16'd0, reg_offset};
      A_PRE_CODE:    read_mux = {19'd0, reg_pre_code};
      A_THRESH:      read_mux = {24'd0, reg_thresh};
      A_DPCCH_START: read_mux = {12'd0, reg_dpcch_slots, reg_dpcch_chips};
      A_SEARCH:      read_mux = {1'b0, reg_path_thr, 12'd0, reg_nsym_m1};
      A_UL_CODE:     read_mux = {8'd0, reg_ul_code};
      A_POOL:        read_mux = {16'd0, reg_timeout, reg_guard};
      A_STATUS:      read_mux = {18'd0, sta_held, 5'd0, iq_down, core_down, busy};
      A_EVENTS:      read_mux = {23'd0, events};
      A_IRQ_EN:      read_mux = {23'd0, irq_en};
      A_CNT_HEADER:  read_mux = {16'd0, sta_cnt_header};
      A_CNT_RESULT:  read_mux = {16'd0, sta_cnt_result};
      A_CNT_LOST:    read_mux = {16'd0, sta_cnt_lost};
      A_CNT_ALLOC:   read_mux = {16'd0, sta_cnt_alloc};
      A_MISMATCH:    read_mux = sta_mismatch;
      A_LAST_DET:    read_mux = sta_last_det;
      A_ACC_UPDATES: read_mux = sta_acc_updates;
      A_ACC_CYCLES:  read_mux = sta_acc_cycles;
      default:       read_mux = 32'd0;
    endcase
  end

  // RESPONSE
  // The response is taken in the setup phase, so no port-to-port path passes the slave.
  // These flops drive ports, so they clear on an edge and have no clear pin.
  always_ff @(posedge apb_clk) begin
    if (!clear_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b1;
      if (setup) begin
        apb_pslverr <= refused;
        apb_prdata <= apb_pwrite ? 32'd0 : read_mux;
      end
    end
  end

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ok <= 1'b0;
    end else if (setup) begin
      write_ok <= apb_pwrite & ~refused;
    end
  end

  assign do_write = access & apb_pwrite & write_ok;

  // CONFIGURATION SET
  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_search_en <= 1'b0;
      reg_period <= 16'd5120;
      reg_log_l <= 3'd4;
      reg_offset <= 16'd0;
      reg_pre_code <= 13'd0;
      reg_thresh <= 8'd160;
      reg_dpcch_chips <= 16'd1536;
      reg_dpcch_slots <= 4'd2;
      reg_nsym_m1 <= 4'd7;
      reg_path_thr <= 15'd64;
      reg_ul_code <= 24'd0;
      reg_guard <= 8'd8;
      reg_timeout <= 8'd100;
      irq_en <= 9'd0;
    end else if (do_write) begin
      case (word)
        A_CTRL: begin
          reg_search_en <= apb_pwdata[0];
        end
        A_TIMING: begin
          reg_period <= apb_pwdata[15:0];
          reg_log_l <= apb_pwdata[18:16];
        end
        A_SLOT_OFFSET: begin
          reg_offset <= apb_pwdata[15:0];
        end
        A_PRE_CODE: begin
          reg_pre_code <= apb_pwdata[12:0];
        end
        A_THRESH: begin
          reg_thresh <= apb_pwdata[7:0];
        end
        A_DPCCH_START: begin
          reg_dpcch_chips <= apb_pwdata[15:0];
          reg_dpcch_slots <= apb_pwdata[19:16];
        end
        A_SEARCH: begin
          reg_nsym_m1 <= apb_pwdata[3:0];
          reg_path_thr <= apb_pwdata[30:16];
        end
        A_UL_CODE: begin
          reg_ul_code <= apb_pwdata[23:0];
        end
        A_POOL: begin
          reg_guard <= apb_pwdata[7:0];
          reg_timeout <= apb_pwdata[15:8];
        end
        A_IRQ_EN: begin
          irq_en <= apb_pwdata[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMIT AND EVENTS
  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      events <= 9'd0;
    end else begin
      commit_q <= do_write & (word == A_COMMIT);
      if (do_write & (word == A_EVENTS)) begin
        events <= (events & ~apb_pwdata[8:0]) | {commit_done, apb_events};
      end else begin
        events <= events | {commit_done, apb_events};
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge apb_clk) begin
    if (!clear_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(events & irq_en);
    end
  end

  assign commit = commit_q;

endmodule
