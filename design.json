{
  "top": "cedch",
  "files": [
    "rtl/cedch_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/cedch.sv",
    "rtl/cfg_cdc.sv",
    "rtl/clk_gate.sv",
    "rtl/corr_ctrl.sv",
    "rtl/corr_lane.sv",
    "rtl/dpcch_search.sv",
    "rtl/link_in.sv",
    "rtl/link_out.sv",
    "rtl/peak_search.sv",
    "rtl/ram_1p_256x64.sv",
    "rtl/ram_2p_256x32.sv",
    "rtl/ram_2p_512x32.sv",
    "rtl/res_mgr.sv",
    "rtl/rst_sync.sv",
    "rtl/slot_timer.sv",
    "rtl/smp_buffer.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "iq_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "iq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cedch_tb",
    "files": [
      "tb/cedch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core,probe_bypass_core,probe_bypass_header,probe_core_reset_links,probe_grant_wait_core_reset,probe_core_reset_edge,probe_apb_reset_commit",
      "+test=reset_iq,probe_bypass_iq_apb,probe_iq_reset_search,probe_iq_reset_queued,probe_iq_reset_readout,probe_iq_reset_last_chip,probe_iq_reset_held_result,probe_iq_reset_held_counters,probe_commit_first_sample,probe_commit_in_iq_reset",
      "+test=reset_apb,probe_reset_short,probe_apb_reset_links,probe_grant_wait_apb_reset,probe_apb_reset_edge,probe_apb_held_iq_reset_parity,probe_apb_reset_unstaged,probe_apb_reset_commit_in_flight",
      "+test=limits,probe_timing_edge,probe_offset_max,probe_shrink_period,probe_header_restart_at_mark,probe_restart_timeout",
      "+test=races,probe_counter_max,probe_header_pair_mismatch,probe_header_not_held,probe_header_at_release,probe_header_mismatch_release,probe_apb_held_iq_reset_long",
      "+test=queue,probe_pool_full,probe_ai_hold_queue_full,probe_grant_hold_queue_full,probe_grant_wait_first",
      "+test=rollover,probe_grant_wait_pool_head",
      "+test=probe_timeout",
      "+test=stalls,probe_timeout_commit,probe_path_hold_queue_full,probe_ai_hold_current,probe_apb_held_power_up,probe_apb_reset_commit_late,probe_grant_wait_restart,probe_apb_held_first_mark",
      "+test=symbols,handover,probe_iq_reset_result_flush,probe_apb_held_power_up_late,probe_apb_held_iq_reset,probe_search_start_order,probe_search_start_beyond,probe_apb_held_iq_reset_staged"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 25.213, Spreading and modulation (FDD)",
      "3GPP TS 25.211, Physical channels and mapping of transport channels onto physical channels (FDD)"
    ]
  }
}
