{
  "top": "bsync_top",
  "files": [
    "rtl/common/bsync_clock_gate.sv",
    "rtl/common/bsync_lockup_latch.sv",
    "rtl/common/bsync_reset_sync.sv",
    "rtl/common/bsync_sram_256x48.sv",
    "rtl/common/bsync_sram_256x64.sv",
    "rtl/common/bsync_sram_64x64.sv",
    "rtl/group/bsync_booth_multiplier.sv",
    "rtl/group/bsync_burst_buffer.sv",
    "rtl/group/bsync_cordic.sv",
    "rtl/group/bsync_correlator_lane.sv",
    "rtl/group/bsync_estimate_output.sv",
    "rtl/group/bsync_freq_estimator.sv",
    "rtl/group/bsync_group.sv",
    "rtl/group/bsync_group_regs.sv",
    "rtl/group/bsync_lag_correlator.sv",
    "rtl/group/bsync_peak_picker.sv",
    "rtl/group/bsync_sample_input.sv",
    "rtl/group/bsync_search_control.sv",
    "rtl/group/bsync_tap_store.sv",
    "rtl/top/bsync_axi_slave.sv",
    "rtl/top/bsync_config_bus.sv",
    "rtl/top/bsync_downlink_port.sv",
    "rtl/top/bsync_estimate_queue.sv",
    "rtl/top/bsync_estimate_store.sv",
    "rtl/top/bsync_feedthrough.sv",
    "rtl/top/bsync_gain_multiplier.sv",
    "rtl/top/bsync_gate_schedule.sv",
    "rtl/top/bsync_record_arbiter.sv",
    "rtl/top/bsync_register_unit.sv",
    "rtl/top/bsync_rf_control.sv",
    "rtl/top/bsync_sequential_multiplier.sv",
    "rtl/top/bsync_slot_timer.sv",
    "rtl/top/bsync_switch_points.sv",
    "rtl/top/bsync_time_stamps.sv",
    "rtl/top/bsync_timing_loop.sv",
    "rtl/top/bsync_top.sv",
    "rtl/top/bsync_uplink_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "aclk",
      "period_ns": 11.428,
      "target_ns": 11.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsync_tb",
    "files": [
      "tb/bsync_model.sv",
      "tb/bsync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min",
      "+test=bridge",
      "+test=search",
      "+test=overrun",
      "+test=schedule",
      "+test=loop",
      "+test=disabled_word",
      "+test=search_queue",
      "+test=late_fetch",
      "+test=bridge +aphase=1 +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/bsync_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bsync_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bsync_top_175/setup.tcl",
    "sdc": [
      "constraints/bsync_top_175.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Product Select Multiplier, Conway and Swartzlander"
    ]
  }
}
