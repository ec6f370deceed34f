// Common E-DCH access and collision-resolution receiver of one sector.
module cedch
  import cedch_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        iq_clk,
  input  logic        iq_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // SAMPLES
  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  // LINKS
  output logic        ai_valid,
  input  logic        ai_ready,
  output logic [8:0]  ai_data,
  output logic        grant_valid,
  input  logic        grant_ready,
  output logic [20:0] grant_data,
  output logic        path_valid,
  input  logic        path_ready,
  output logic [31:0] path_data,
  input  logic        maci_valid,
  output logic        maci_ready,
  input  logic [20:0] maci_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,         // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // ============================================================
  // RESETS
  // ============================================================

  logic core_rst_sync_n;
  logic core_rst_gate_n;
  logic core_port_clear_n;
  logic iq_rst_sync_n;
  logic apb_rst_sync_n;
  logic apb_port_clear_n;

  // Two stages, the stretch and three retiming flops end each reset at edge 18
  // of core_clk, 6 of iq_clk and 10 of apb_clk.
  rst_sync #(.STRETCH(13)) u_rst_core (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_sync_n),
    .rst_n_gate  (core_rst_gate_n),
    .port_clear_n(core_port_clear_n)
  );

  rst_sync #(.STRETCH(1)) u_rst_iq (
    .clk         (iq_clk),
    .rst_n_in    (iq_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (iq_rst_sync_n),
    .rst_n_gate  (),
    .port_clear_n()
  );

  rst_sync #(.STRETCH(5)) u_rst_apb (
    .clk         (apb_clk),
    .rst_n_in    (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_sync_n),
    .rst_n_gate  (),
    .port_clear_n(apb_port_clear_n)
  );

  // ============================================================
  // CLOCK REGIONS
  // ============================================================

  logic en_lanes;
  logic en_peak;
  logic en_search;
  logic en_mgr;
  logic clk_lanes;
  logic clk_peak;
  logic clk_search;
  logic clk_mgr;

  clk_gate u_gate_lanes (
    .clk     (core_clk),
    .enable  (en_lanes),
    .scan_en (scan_en),
    .gclk    (clk_lanes)
  );

  clk_gate u_gate_peak (
    .clk     (core_clk),
    .enable  (en_peak),
    .scan_en (scan_en),
    .gclk    (clk_peak)
  );

  clk_gate u_gate_search (
    .clk     (core_clk),
    .enable  (en_search),
    .scan_en (scan_en),
    .gclk    (clk_search)
  );

  clk_gate u_gate_mgr (
    .clk     (core_clk),
    .enable  (en_mgr),
    .scan_en (scan_en),
    .gclk    (clk_mgr)
  );

  // ============================================================
  // CONFIGURATION
  // ============================================================

  logic        reg_search_en;
  logic [15:0] reg_period;
  logic [2:0]  reg_log_l;
  logic [15:0] reg_offset;
  logic [12:0] reg_pre_code;
  logic [7:0]  reg_thresh;
  logic [15:0] reg_dpcch_chips;
  logic [3:0]  reg_dpcch_slots;
  logic [3:0]  reg_nsym_m1;
  logic [14:0] reg_path_thr;
  logic [23:0] reg_ul_code;
  logic [7:0]  reg_guard;
  logic [7:0]  reg_timeout;
  logic        commit;
  logic        commit_pending;
  logic        commit_done;
  logic        core_down;
  logic        iq_down;
  logic [7:0]  apb_events;
  logic [5:0]  sta_held;
  logic [15:0] sta_cnt_header;
  logic [15:0] sta_cnt_result;
  logic [15:0] sta_cnt_lost;
  logic [15:0] sta_cnt_alloc;
  logic [31:0] sta_mismatch;
  logic [31:0] sta_last_det;
  logic [31:0] sta_acc_updates;
  logic [31:0] sta_acc_cycles;

  apb_regs u_apb_regs (
    .apb_clk         (apb_clk),
    .rst_n           (apb_rst_sync_n),
    .clear_n         (apb_port_clear_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .reg_search_en   (reg_search_en),
    .reg_period      (reg_period),
    .reg_log_l       (reg_log_l),
    .reg_offset      (reg_offset),
    .reg_pre_code    (reg_pre_code),
    .reg_thresh      (reg_thresh),
    .reg_dpcch_chips (reg_dpcch_chips),
    .reg_dpcch_slots (reg_dpcch_slots),
    .reg_nsym_m1     (reg_nsym_m1),
    .reg_path_thr    (reg_path_thr),
    .reg_ul_code     (reg_ul_code),
    .reg_guard       (reg_guard),
    .reg_timeout     (reg_timeout),
    .commit          (commit),
    .commit_pending  (commit_pending),
    .commit_done     (commit_done),
    .core_down       (core_down),
    .iq_down         (iq_down),
    .apb_events      (apb_events),
    .sta_held        (sta_held),
    .sta_cnt_header  (sta_cnt_header),
    .sta_cnt_result  (sta_cnt_result),
    .sta_cnt_lost    (sta_cnt_lost),
    .sta_cnt_alloc   (sta_cnt_alloc),
    .sta_mismatch    (sta_mismatch),
    .sta_last_det    (sta_last_det),
    .sta_acc_updates (sta_acc_updates),
    .sta_acc_cycles  (sta_acc_cycles)
  );

  logic        cfg_search_en;
  logic [2:0]  cfg_log_l;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] cfg_period;             // the core paces on the marks, not on P
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] cfg_pre_code;
  logic [7:0]  cfg_thresh;
  logic [15:0] cfg_dpcch_chips;
  logic [3:0]  cfg_dpcch_slots;
  logic [3:0]  cfg_nsym_m1;
  logic [14:0] cfg_path_thr;
  logic [23:0] cfg_ul_code;
  logic [7:0]  cfg_guard;
  logic [7:0]  cfg_timeout;
  logic [15:0] iq_cfg_period;
  logic [15:0] iq_cfg_offset;
  logic        iq_cfg_load;
  logic        iq_cfg_applied;
  logic [1:0]  iq_cfg_id;
  logic [1:0]  mark_cfg_id;

  logic        slot_mark;
  logic        slot_mark_newcfg;
  logic        mark_newcfg_waiting;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  slot_seq;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ev_alloc;
  logic        ev_result_drop;
  logic        ev_header_drop;
  logic        ev_mismatch;
  logic        ev_timeout;
  logic        ev_overflow;
  logic        ev_slot_lost;
  logic        ev_alloc_drop;
  logic [5:0]  st_held;
  logic [31:0] st_mismatch;
  logic [31:0] st_last_det;
  logic [31:0] st_acc_updates;
  logic [31:0] st_acc_cycles;

  cfg_cdc u_cfg_cdc (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .iq_clk           (iq_clk),
    .iq_rst_n         (iq_rst_sync_n),
    .reg_search_en    (reg_search_en),
    .reg_period       (reg_period),
    .reg_log_l        (reg_log_l),
    .reg_offset       (reg_offset),
    .reg_pre_code     (reg_pre_code),
    .reg_thresh       (reg_thresh),
    .reg_dpcch_chips  (reg_dpcch_chips),
    .reg_dpcch_slots  (reg_dpcch_slots),
    .reg_nsym_m1      (reg_nsym_m1),
    .reg_path_thr     (reg_path_thr),
    .reg_ul_code      (reg_ul_code),
    .reg_guard        (reg_guard),
    .reg_timeout      (reg_timeout),
    .commit           (commit),
    .commit_pending   (commit_pending),
    .commit_done      (commit_done),
    .core_down        (core_down),
    .iq_down          (iq_down),
    .apb_events       (apb_events),
    .sta_held         (sta_held),
    .sta_cnt_header   (sta_cnt_header),
    .sta_cnt_result   (sta_cnt_result),
    .sta_cnt_lost     (sta_cnt_lost),
    .sta_cnt_alloc    (sta_cnt_alloc),
    .sta_mismatch     (sta_mismatch),
    .sta_last_det     (sta_last_det),
    .sta_acc_updates  (sta_acc_updates),
    .sta_acc_cycles   (sta_acc_cycles),
    .slot_mark        (slot_mark),
    .slot_mark_newcfg (slot_mark_newcfg),
    .slot_mark_id     (mark_cfg_id),
    .mark_newcfg_waiting (mark_newcfg_waiting),
    .cfg_search_en    (cfg_search_en),
    .cfg_log_l        (cfg_log_l),
    .cfg_period       (cfg_period),
    .cfg_pre_code     (cfg_pre_code),
    .cfg_thresh       (cfg_thresh),
    .cfg_dpcch_chips  (cfg_dpcch_chips),
    .cfg_dpcch_slots  (cfg_dpcch_slots),
    .cfg_nsym_m1      (cfg_nsym_m1),
    .cfg_path_thr     (cfg_path_thr),
    .cfg_ul_code      (cfg_ul_code),
    .cfg_guard        (cfg_guard),
    .cfg_timeout      (cfg_timeout),
    .ev_alloc         (ev_alloc),
    .ev_result_drop   (ev_result_drop),
    .ev_header_drop   (ev_header_drop),
    .ev_mismatch      (ev_mismatch),
    .ev_timeout       (ev_timeout),
    .ev_overflow      (ev_overflow),
    .ev_slot_lost     (ev_slot_lost),
    .ev_alloc_drop    (ev_alloc_drop),
    .st_held          (st_held),
    .st_mismatch      (st_mismatch),
    .st_last_det      (st_last_det),
    .st_acc_updates   (st_acc_updates),
    .st_acc_cycles    (st_acc_cycles),
    .iq_cfg_period    (iq_cfg_period),
    .iq_cfg_offset    (iq_cfg_offset),
    .iq_cfg_load      (iq_cfg_load),
    .iq_cfg_id        (iq_cfg_id),
    .iq_cfg_applied   (iq_cfg_applied)
  );

  // ============================================================
  // SAMPLE BUFFER AND SLOT TIMER
  // ============================================================

  logic        pop;
  logic        take_mark;
  logic        head_ready;
  logic        head_ready2;
  logic        head_mark;
  logic [7:0]  mark_seq;
  logic        mark_newcfg;
  logic        mark_overflow;
  logic        flush;
  logic [31:0] smp_word;

  smp_buffer u_smp_buffer (
    .iq_clk         (iq_clk),
    .iq_rst_n       (iq_rst_sync_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .iq_cfg_period  (iq_cfg_period),
    .iq_cfg_offset  (iq_cfg_offset),
    .iq_cfg_load    (iq_cfg_load),
    .iq_cfg_id      (iq_cfg_id),
    .iq_cfg_applied (iq_cfg_applied),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .pop            (pop),
    .take_mark      (take_mark),
    .head_ready     (head_ready),
    .head_ready2    (head_ready2),
    .head_mark      (head_mark),
    .mark_seq       (mark_seq),
    .mark_newcfg    (mark_newcfg),
    .mark_cfg_id    (mark_cfg_id),
    .mark_newcfg_waiting (mark_newcfg_waiting),
    .mark_overflow  (mark_overflow),
    .flush          (flush),
    .read_word      (smp_word)
  );

  logic        smp_strobe;
  logic [7:0]  smp_seq;
  logic [16:0] smp_pos;
  logic        smp_aligned;
  logic        win_strobe;
  logic        win_odd;
  logic        win_frame;
  logic        win_first;
  logic        peak_start;
  logic        read_current;
  logic [NUM_LANES-1:0] bank_update;

  slot_timer u_slot_timer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .rst_gate_n       (core_rst_gate_n),
    .head_ready       (head_ready),
    .head_ready2      (head_ready2),
    .head_mark        (head_mark),
    .mark_seq         (mark_seq),
    .mark_newcfg      (mark_newcfg),
    .mark_overflow    (mark_overflow),
    .flush            (flush),
    .pop              (pop),
    .take_mark        (take_mark),
    .cfg_search_en    (cfg_search_en),
    .cfg_log_l        (cfg_log_l),
    .smp_strobe       (smp_strobe),
    .smp_seq          (smp_seq),
    .smp_pos          (smp_pos),
    .smp_aligned      (smp_aligned),
    .win_strobe       (win_strobe),
    .win_odd          (win_odd),
    .win_frame        (win_frame),
    .win_first        (win_first),
    .slot_mark        (slot_mark),
    .slot_mark_newcfg (slot_mark_newcfg),
    .slot_seq         (slot_seq),
    .ev_slot_lost     (ev_slot_lost),
    .ev_overflow      (ev_overflow),
    .en_lanes         (en_lanes),
    .en_peak          (en_peak),
    .peak_start       (peak_start),
    .read_current     (read_current),
    .bank_update      (bank_update),
    .st_acc_updates   (st_acc_updates),
    .st_acc_cycles    (st_acc_cycles)
  );

  // ============================================================
  // CORRELATOR LANES
  // ============================================================

  logic        shift_even;
  logic        shift_odd;
  logic [31:0] chain_word;
  logic        frame_active;
  logic [4:0]  frame_cycle;
  logic [3:0]  frame_phase;
  logic        frame_zero;
  logic        frame_negate;

  corr_ctrl u_corr_ctrl (
    .clk          (clk_lanes),
    .rst_n        (core_rst_sync_n),
    .win_strobe   (win_strobe),
    .win_odd      (win_odd),
    .win_frame    (win_frame),
    .win_first    (win_first),
    .win_word     (smp_word),
    .cfg_pre_code (cfg_pre_code),
    .shift_even   (shift_even),
    .shift_odd    (shift_odd),
    .chain_word   (chain_word),
    .frame_active (frame_active),
    .frame_cycle  (frame_cycle),
    .frame_phase  (frame_phase),
    .frame_zero   (frame_zero),
    .frame_negate (frame_negate)
  );

  logic        peak_read_en;
  logic [2:0]  peak_read_lane;
  logic [8:0]  peak_read_addr;
  logic [NUM_LANES-1:0][31:0] bank_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LANES:0][31:0]   chain_even;        // entry 0 leaves lane 0 unused
  logic [NUM_LANES:0][31:0]   chain_odd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_LANES-1:0][2:0]  lane_index;

  // Samples enter at the last lane and move towards lane 0.
  assign chain_even[NUM_LANES] = chain_word;
  assign chain_odd[NUM_LANES]  = chain_word;

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_lane_index
    assign lane_index[j] = 3'(j);
  end

  // An instance array keeps the bank path at u_lane[j].u_bank.u_macro.
  corr_lane u_lane [NUM_LANES-1:0] (
    .clk            (clk_lanes),
    .rst_n          (core_rst_sync_n),
    .core_clk       (core_clk),
    .en_lanes       (en_lanes),
    .lane_index     (lane_index),
    .shift_even     (shift_even),
    .shift_odd      (shift_odd),
    .chain_even_in  (chain_even[NUM_LANES:1]),
    .chain_odd_in   (chain_odd[NUM_LANES:1]),
    .chain_even_out (chain_even[NUM_LANES-1:0]),
    .chain_odd_out  (chain_odd[NUM_LANES-1:0]),
    .frame_active   (frame_active),
    .frame_cycle    (frame_cycle),
    .frame_phase    (frame_phase),
    .frame_zero     (frame_zero),
    .frame_negate   (frame_negate),
    .peak_read_en   (peak_read_en),
    .peak_read_lane (peak_read_lane),
    .peak_read_addr (peak_read_addr),
    .bank_word      (bank_word),
    .bank_update    (bank_update)
  );

  // ============================================================
  // PEAK SEARCH
  // ============================================================

  logic        det_strobe;
  logic [3:0]  det_sig;
  logic [6:0]  det_delay;
  logic [31:0] det_energy;
  logic [7:0]  det_seq;

  peak_search u_peak_search (
    .clk        (clk_peak),
    .rst_n      (core_rst_sync_n),
    .start      (peak_start),
    .slot_seq   (slot_seq),
    .cfg_thresh (cfg_thresh),
    .read_en    (peak_read_en),
    .read_lane  (peak_read_lane),
    .read_addr  (peak_read_addr),
    .bank_word  (bank_word),
    .det_strobe (det_strobe),
    .det_sig    (det_sig),
    .det_delay  (det_delay),
    .det_energy (det_energy),
    .det_seq    (det_seq)
  );

  // ============================================================
  // RESOURCE MANAGER, SEARCHER AND LINKS
  // ============================================================

  logic        job_valid;
  logic        job_ready;
  logic        job_current;
  logic [4:0]  job_resource;
  logic [6:0]  job_delay;
  logic [7:0]  job_seq;
  logic [16:0] job_pos;
  logic        plist_valid;
  logic        plist_ready;
  logic [31:0] plist_data;
  logic        ai_req_valid;
  logic        ai_req_ready;
  logic [8:0]  ai_req_data;
  logic        grant_req_valid;
  logic        grant_req_ready;
  logic [20:0] grant_req_data;
  logic        path_req_valid;
  logic        path_req_ready;
  logic [31:0] path_req_data;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [20:0] hdr_data;

  res_mgr u_res_mgr (
    .core_clk        (core_clk),
    .clk_mgr         (clk_mgr),
    .rst_n           (core_rst_sync_n),
    .rst_gate_n      (core_rst_gate_n),
    .cfg_guard       (cfg_guard),
    .cfg_timeout     (cfg_timeout),
    .cfg_dpcch_chips (cfg_dpcch_chips),
    .cfg_dpcch_slots (cfg_dpcch_slots),
    .slot_mark       (slot_mark),
    .smp_aligned     (smp_aligned),
    .read_current    (read_current),
    .det_strobe      (det_strobe),
    .det_sig         (det_sig),
    .det_delay       (det_delay),
    .det_energy      (det_energy),
    .det_seq         (det_seq),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_resource    (job_resource),
    .job_delay       (job_delay),
    .job_seq         (job_seq),
    .job_pos         (job_pos),
    .job_current     (job_current),
    .plist_valid     (plist_valid),
    .plist_ready     (plist_ready),
    .plist_data      (plist_data),
    .ai_req_valid    (ai_req_valid),
    .ai_req_ready    (ai_req_ready),
    .ai_req_data     (ai_req_data),
    .grant_req_valid (grant_req_valid),
    .grant_req_ready (grant_req_ready),
    .grant_req_data  (grant_req_data),
    .grant_valid     (grant_valid),
    .grant_ready     (grant_ready),
    .path_req_valid  (path_req_valid),
    .path_req_ready  (path_req_ready),
    .path_req_data   (path_req_data),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .ev_alloc        (ev_alloc),
    .ev_result_drop  (ev_result_drop),
    .ev_header_drop  (ev_header_drop),
    .ev_mismatch     (ev_mismatch),
    .ev_timeout      (ev_timeout),
    .ev_alloc_drop   (ev_alloc_drop),
    .st_held         (st_held),
    .st_mismatch     (st_mismatch),
    .st_last_det     (st_last_det),
    .en_mgr          (en_mgr)
  );

  dpcch_search u_dpcch_search (
    .core_clk     (core_clk),
    .clk_search   (clk_search),
    .rst_n        (core_rst_sync_n),
    .rst_gate_n   (core_rst_gate_n),
    .cfg_ul_code  (cfg_ul_code),
    .cfg_nsym_m1  (cfg_nsym_m1),
    .cfg_path_thr (cfg_path_thr),
    .smp_strobe   (smp_strobe),
    .smp_word     (smp_word),
    .smp_seq      (smp_seq),
    .smp_pos      (smp_pos),
    .smp_aligned  (smp_aligned),
    .read_current (read_current),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_resource (job_resource),
    .job_delay    (job_delay),
    .job_seq      (job_seq),
    .job_pos      (job_pos),
    .job_current  (job_current),
    .plist_valid  (plist_valid),
    .plist_ready  (plist_ready),
    .plist_data   (plist_data),
    .en_search    (en_search)
  );

  link_out #(.WIDTH(9)) u_link_ai (
    .clk       (core_clk),
    .clear_n   (core_port_clear_n),
    .in_valid  (ai_req_valid),
    .in_ready  (ai_req_ready),
    .in_data   (ai_req_data),
    .out_valid (ai_valid),
    .out_ready (ai_ready),
    .out_data  (ai_data)
  );

  link_out #(.WIDTH(21)) u_link_grant (
    .clk       (core_clk),
    .clear_n   (core_port_clear_n),
    .in_valid  (grant_req_valid),
    .in_ready  (grant_req_ready),
    .in_data   (grant_req_data),
    .out_valid (grant_valid),
    .out_ready (grant_ready),
    .out_data  (grant_data)
  );

  link_out #(.WIDTH(32)) u_link_path (
    .clk       (core_clk),
    .clear_n   (core_port_clear_n),
    .in_valid  (path_req_valid),
    .in_ready  (path_req_ready),
    .in_data   (path_req_data),
    .out_valid (path_valid),
    .out_ready (path_ready),
    .out_data  (path_data)
  );

  link_in #(.WIDTH(21)) u_link_maci (
    .clk       (core_clk),
    .clear_n   (core_port_clear_n),
    .in_valid  (maci_valid),
    .in_ready  (maci_ready),
    .in_data   (maci_data),
    .out_valid (hdr_valid),
    .out_ready (hdr_ready),
    .out_data  (hdr_data)
  );

endmodule
