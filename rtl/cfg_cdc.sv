// Configuration crossing from APB to core and iq, and status crossing from core to APB.
/* verilator lint_off SYNCASYNCNET */
module cfg_cdc (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        iq_clk,
  input  logic        iq_rst_n,

  // APB side
  input  logic        reg_search_en,
  input  logic [15:0] reg_period,
  input  logic [2:0]  reg_log_l,
  input  logic [15:0] reg_offset,
  input  logic [12:0] reg_pre_code,
  input  logic [7:0]  reg_thresh,
  input  logic [15:0] reg_dpcch_chips,
  input  logic [3:0]  reg_dpcch_slots,
  input  logic [3:0]  reg_nsym_m1,
  input  logic [14:0] reg_path_thr,
  input  logic [23:0] reg_ul_code,
  input  logic [7:0]  reg_guard,
  input  logic [7:0]  reg_timeout,
  input  logic        commit,
  output logic        commit_pending,
  output logic        commit_done,
  output logic        core_down,
  output logic        iq_down,
  output logic [7:0]  apb_events,
  output logic [5:0]  sta_held,
  output logic [15:0] sta_cnt_header,
  output logic [15:0] sta_cnt_result,
  output logic [15:0] sta_cnt_lost,
  output logic [15:0] sta_cnt_alloc,
  output logic [31:0] sta_mismatch,
  output logic [31:0] sta_last_det,
  output logic [31:0] sta_acc_updates,
  output logic [31:0] sta_acc_cycles,

  // core side
  input  logic        slot_mark,
  input  logic        slot_mark_newcfg,
  input  logic [1:0]  slot_mark_id,
  input  logic        mark_newcfg_waiting,
  output logic        cfg_search_en,
  output logic [2:0]  cfg_log_l,
  output logic [15:0] cfg_period,
  output logic [12:0] cfg_pre_code,
  output logic [7:0]  cfg_thresh,
  output logic [15:0] cfg_dpcch_chips,
  output logic [3:0]  cfg_dpcch_slots,
  output logic [3:0]  cfg_nsym_m1,
  output logic [14:0] cfg_path_thr,
  output logic [23:0] cfg_ul_code,
  output logic [7:0]  cfg_guard,
  output logic [7:0]  cfg_timeout,
  input  logic        ev_alloc,
  input  logic        ev_result_drop,
  input  logic        ev_header_drop,
  input  logic        ev_mismatch,
  input  logic        ev_timeout,
  input  logic        ev_overflow,
  input  logic        ev_slot_lost,
  input  logic        ev_alloc_drop,
  input  logic [5:0]  st_held,
  input  logic [31:0] st_mismatch,
  input  logic [31:0] st_last_det,
  input  logic [31:0] st_acc_updates,
  input  logic [31:0] st_acc_cycles,

  // iq side
  output logic [15:0] iq_cfg_period,
  output logic [15:0] iq_cfg_offset,
  output logic        iq_cfg_load,
  output logic [1:0]  iq_cfg_id,
  input  logic        iq_cfg_applied
);

  // Configuration set as committed, one field per register field.
  localparam int SET_BITS = 136;
  localparam logic [SET_BITS-1:0] SET_DEFAULT = {
    1'b0, 16'd5120, 3'd4, 16'd0, 13'd0, 8'd160, 16'd1536, 4'd2, 4'd7, 15'd64, 24'd0, 8'd8, 8'd100
  };

  // Status word sent from the core: events, held count, four counters, four 32-bit values.
  localparam int WORD_BITS = 206;

  // APB DOMAIN

  logic                 core_up_apb;
  logic                 iq_up_apb;
  logic                 core_ack;
  logic                 iq_ack;
  logic                 core_ack_seen;
  logic                 iq_ack_seen;
  logic                 core_req;
  logic                 iq_req;
  logic                 core_need;
  logic                 iq_need;
  logic                 commit_waiting;
  logic                 commit_sent;
  logic                 core_wait;
  logic                 iq_wait;
  logic                 transfer_busy;
  logic                 launch_commit;
  logic [SET_BITS-1:0]  held_set;
  logic [1:0]           held_id;
  logic                 resend_due;
  logic [SET_BITS-1:0]  reg_set;
  logic                 status_req;
  logic                 status_req_seen;
  logic                 status_last;
  logic [WORD_BITS-1:0] status_word;

  // Reset levels and toggles from the core and iq domains
  sync_bit #(.STAGES(2)) u_core_up_apb (.clk(apb_clk), .rst_n(apb_rst_n), .d(core_rst_n), .q(core_up_apb));
  sync_bit #(.STAGES(2)) u_iq_up_apb (.clk(apb_clk), .rst_n(apb_rst_n), .d(iq_rst_n), .q(iq_up_apb));
  sync_bit #(.STAGES(3)) u_core_ack_apb (.clk(apb_clk), .rst_n(apb_rst_n), .d(core_ack), .q(core_ack_seen));
  sync_bit #(.STAGES(3)) u_iq_ack_apb (.clk(apb_clk), .rst_n(apb_rst_n), .d(iq_ack), .q(iq_ack_seen));
  sync_bit #(.STAGES(3)) u_status_req_apb (.clk(apb_clk), .rst_n(apb_rst_n), .d(status_req), .q(status_req_seen));

  assign core_down = ~core_up_apb;
  assign iq_down = ~iq_up_apb;

  assign reg_set = {
    reg_search_en, reg_period, reg_log_l, reg_offset, reg_pre_code, reg_thresh,
    reg_dpcch_chips, reg_dpcch_slots, reg_nsym_m1, reg_path_thr, reg_ul_code, reg_guard, reg_timeout
  };

  // Commit engine
  assign core_wait = core_up_apb & (core_req != core_ack_seen);
  assign iq_wait = iq_up_apb & (iq_req != iq_ack_seen);
  assign transfer_busy = core_wait | iq_wait;
  assign resend_due = (core_need & core_up_apb) | (iq_need & iq_up_apb);
  assign launch_commit = commit_waiting & ~transfer_busy & ~resend_due;
  assign commit_pending = commit_waiting | commit_sent;

  // A domain seen in reset gets its request toggle cleared and a send marked, so the
  // held set goes out again as soon as the domain is seen running.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_req <= 1'b0;
      iq_req <= 1'b0;
      core_need <= 1'b1;
      iq_need <= 1'b1;
      commit_waiting <= 1'b0;
      commit_sent <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      commit_done <= 1'b0;
      if (commit) begin
        commit_waiting <= 1'b1;
      end

      if (launch_commit) begin
        commit_waiting <= 1'b0;
        commit_sent <= 1'b1;
        if (core_up_apb) begin
          core_req <= ~core_req;
          core_need <= 1'b0;
        end
        if (iq_up_apb) begin
          iq_req <= ~iq_req;
          iq_need <= 1'b0;
        end
      end else begin
        if (commit_sent & ~transfer_busy) begin
          commit_sent <= 1'b0;
          commit_done <= 1'b1;
        end

        // A re-send waits only for its own domain. The held set cannot change
        // meanwhile, because a new commit waits for both domains, and so a
        // core coming out of reset gets its set before the iq side has
        // applied a commit made during the reset.
        if (core_need & core_up_apb & ~core_wait) begin
          core_req <= ~core_req;
          core_need <= 1'b0;
        end
        if (iq_need & iq_up_apb & ~iq_wait) begin
          iq_req <= ~iq_req;
          iq_need <= 1'b0;
        end
      end

      if (!core_up_apb) begin
        core_req <= 1'b0;
        core_need <= 1'b1;
      end
      if (!iq_up_apb) begin
        iq_req <= 1'b0;
        iq_need <= 1'b1;
      end
    end
  end

  // The set's identity travels with P to the iq domain and back with the
  // flagged mark, so the core activates the set that the iq domain applied
  // there. The default set of an APB reset has identity 0, and commits
  // alternate between 3 and 2, so a set from before an APB reset is never
  // taken for the default set. A COMMIT is launched only once the held set
  // has gone out to every domain that is running, so the default set precedes
  // the first commit after an APB reset.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      held_set <= SET_DEFAULT;
      held_id <= 2'd0;
    end else if (launch_commit) begin
      held_set <= reg_set;
      held_id <= {1'b1, ~held_id[0]};
    end
  end

  // Status receive
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_last <= 1'b0;
      apb_events <= 8'd0;
      sta_held <= 6'd0;
      sta_cnt_header <= 16'd0;
      sta_cnt_result <= 16'd0;
      sta_cnt_lost <= 16'd0;
      sta_cnt_alloc <= 16'd0;
      sta_mismatch <= 32'd0;
      sta_last_det <= 32'd0;
      sta_acc_updates <= 32'd0;
      sta_acc_cycles <= 32'd0;
    end else begin
      apb_events <= 8'd0;
      if (!core_up_apb) begin
        status_last <= 1'b0;
        sta_held <= 6'd0;
        sta_cnt_header <= 16'd0;
        sta_cnt_result <= 16'd0;
        sta_cnt_lost <= 16'd0;
        sta_cnt_alloc <= 16'd0;
        sta_mismatch <= 32'd0;
        sta_last_det <= 32'd0;
        sta_acc_updates <= 32'd0;
        sta_acc_cycles <= 32'd0;
      end else if (status_req_seen != status_last) begin
        status_last <= status_req_seen;
        {apb_events, sta_held, sta_cnt_header, sta_cnt_result, sta_cnt_lost, sta_cnt_alloc,
         sta_mismatch, sta_last_det, sta_acc_updates, sta_acc_cycles} <= status_word;
      end
    end
  end

  // CORE DOMAIN

  logic                 apb_up_core;
  logic                 core_req_seen;
  logic                 core_last;
  logic                 core_copy;
  logic [119:0]         staged_set;
  logic [1:0]           staged_id;
  logic                 staged_valid;
  logic                 staged_fresh;      // staged and not yet active
  logic                 core_pending;      // a set waits on the APB side
  logic                 activate_staged;
  logic                 activate_held;     // the mark names the waiting set
  logic                 active_valid;
  logic                 status_ack_seen;
  logic [7:0]           events_now;
  logic [7:0]           events_sticky;
  logic [15:0]          count_header;
  logic [15:0]          count_result;
  logic [15:0]          count_lost;
  logic [15:0]          count_alloc;
  logic                 status_busy;

  sync_bit #(.STAGES(2)) u_apb_up_core (.clk(core_clk), .rst_n(core_rst_n), .d(apb_rst_n), .q(apb_up_core));
  sync_bit #(.STAGES(3)) u_core_req_core (.clk(core_clk), .rst_n(core_rst_n), .d(core_req), .q(core_req_seen));
  sync_bit #(.STAGES(3)) u_status_ack_core (.clk(core_clk), .rst_n(core_rst_n), .d(status_last), .q(status_ack_seen));

  // Configuration receive and activation
  // A flagged mark waiting in the buffer activates a set staged now, so a newer
  // set is copied and acknowledged only after that mark has been taken. A set sent
  // on the iq acknowledge always finds the mark here, because the mark toggle passes
  // three core stages and the acknowledge three APB stages first. After a core
  // reset, with no set active yet, nothing is held.
  // The iq domain acknowledges a set that it applies before its first sample at
  // once, so the next set can reach the core before that set's flagged mark. A
  // flagged mark activates only the set whose identity it carries, and a set
  // that arrives while the staged one is not yet active waits on the APB side.
  // When the mark names that waiting set, it goes active from there.
  // A staged set stays staged through an APB reset, because the iq domain may
  // still apply it at its next boundary. The default set sent at the release
  // then waits until a flagged mark names the one or the other.
  assign core_pending = apb_up_core & (core_req_seen != core_last);
  assign core_copy = core_pending & ~(mark_newcfg_waiting & active_valid) & ~(staged_fresh & active_valid);
  assign activate_staged = slot_mark & staged_valid & (~active_valid | (slot_mark_newcfg & (slot_mark_id == staged_id)));
  assign activate_held = slot_mark & active_valid & slot_mark_newcfg & (slot_mark_id != staged_id)
                       & core_pending & (held_id == slot_mark_id);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_last <= 1'b0;
      staged_valid <= 1'b0;
      staged_fresh <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (!apb_up_core) begin
        core_last <= 1'b0;
      end else if (activate_held) begin
        core_last <= core_req_seen;
        staged_valid <= 1'b1;
        staged_fresh <= 1'b0;
      end else if (core_copy) begin
        core_last <= core_req_seen;
        staged_valid <= 1'b1;
        staged_fresh <= 1'b1;
      end
      if (activate_staged) begin
        active_valid <= 1'b1;
        staged_fresh <= 1'b0;
      end
    end
  end

  assign core_ack = core_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_set <= {SET_DEFAULT[135:116], SET_DEFAULT[99:0]};
      staged_id <= 2'd0;
    end else if (core_copy | activate_held) begin
      staged_set <= {held_set[135:116], held_set[99:0]};
      staged_id <= held_id;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {cfg_search_en, cfg_period, cfg_log_l, cfg_pre_code, cfg_thresh,
       cfg_dpcch_chips, cfg_dpcch_slots, cfg_nsym_m1, cfg_path_thr, cfg_ul_code,
       cfg_guard, cfg_timeout} <= {SET_DEFAULT[135:116], SET_DEFAULT[99:0]};
    end else if (activate_held) begin
      {cfg_search_en, cfg_period, cfg_log_l, cfg_pre_code, cfg_thresh,
       cfg_dpcch_chips, cfg_dpcch_slots, cfg_nsym_m1, cfg_path_thr, cfg_ul_code,
       cfg_guard, cfg_timeout} <= {held_set[135:116], held_set[99:0]};
    end else if (activate_staged) begin
      {cfg_search_en, cfg_period, cfg_log_l, cfg_pre_code, cfg_thresh,
       cfg_dpcch_chips, cfg_dpcch_slots, cfg_nsym_m1, cfg_path_thr, cfg_ul_code,
       cfg_guard, cfg_timeout} <= staged_set;
    end
  end

  // Counters
  assign events_now = {ev_alloc_drop, ev_slot_lost, ev_overflow, ev_timeout,
                       ev_mismatch, ev_header_drop, ev_result_drop, ev_alloc};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_header <= 16'd0;
      count_result <= 16'd0;
      count_lost <= 16'd0;
      count_alloc <= 16'd0;
    end else begin
      if (ev_header_drop & ~&count_header) begin
        count_header <= count_header + 16'd1;
      end
      if (ev_result_drop & ~&count_result) begin
        count_result <= count_result + 16'd1;
      end
      if (ev_slot_lost & ~&count_lost) begin
        count_lost <= count_lost + 16'd1;
      end
      if (ev_alloc_drop & ~&count_alloc) begin
        count_alloc <= count_alloc + 16'd1;
      end
    end
  end

  // Status send
  // Sticky events move into the held word when it is sent, and the word stays
  // unchanged until the acknowledge returns.
  assign status_busy = status_req != status_ack_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
      events_sticky <= 8'd0;
      status_word <= '0;
    end else begin
      if (!apb_up_core) begin
        status_req <= 1'b0;
        events_sticky <= events_sticky | events_now;
      end else if (!status_busy) begin
        status_req <= ~status_req;
        events_sticky <= 8'd0;
        status_word <= {events_sticky | events_now, st_held, count_header, count_result,
                        count_lost, count_alloc, st_mismatch, st_last_det,
                        st_acc_updates, st_acc_cycles};
      end else begin
        events_sticky <= events_sticky | events_now;
      end
    end
  end

  // IQ DOMAIN

  logic apb_up_iq;
  logic iq_req_seen;
  logic iq_last;
  logic iq_applying;                // set copied, not yet applied by the timebase

  sync_bit #(.STAGES(2)) u_apb_up_iq (.clk(iq_clk), .rst_n(iq_rst_n), .d(apb_rst_n), .q(apb_up_iq));
  sync_bit #(.STAGES(3)) u_iq_req_iq (.clk(iq_clk), .rst_n(iq_rst_n), .d(iq_req), .q(iq_req_seen));

  // The acknowledge waits until the timebase has applied the set and written its
  // flagged mark, so a commit stays pending up to the next slot start and never
  // meets a later one there.
  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      iq_last <= 1'b0;
      iq_applying <= 1'b0;
      iq_cfg_load <= 1'b0;
      iq_cfg_id <= 2'd0;
      iq_cfg_period <= 16'd5120;
      iq_cfg_offset <= 16'd0;
    end else begin
      iq_cfg_load <= 1'b0;
      if (!apb_up_iq) begin
        iq_last <= 1'b0;
        iq_applying <= 1'b0;
      end else if (iq_applying) begin
        if (iq_cfg_applied) begin
          iq_last <= ~iq_last;
          iq_applying <= 1'b0;
        end
      end else if (iq_req_seen != iq_last) begin
        iq_applying <= 1'b1;
        iq_cfg_load <= 1'b1;
        iq_cfg_id <= held_id;
        iq_cfg_period <= held_set[134:119];
        iq_cfg_offset <= held_set[115:100];
      end
    end
  end

  assign iq_ack = iq_last;

endmodule
/* verilator lint_on SYNCASYNCNET */
