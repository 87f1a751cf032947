{
  "top": "cursa_evb",
  "files": [
    "rtl/cursa_tmr_reg.sv",
    "rtl/cursa_sync.sv",
    "rtl/cursa_reset_sync.sv",
    "rtl/cursa_clock_gate.sv",
    "rtl/cursa_pipe.sv",
    "rtl/cursa_sram_2p.sv",
    "rtl/cursa_secded_encode.sv",
    "rtl/cursa_secded_decode.sv",
    "rtl/cursa_channel_input.sv",
    "rtl/cursa_write_arbiter.sv",
    "rtl/cursa_admission.sv",
    "rtl/cursa_matcher_group.sv",
    "rtl/cursa_group.sv",
    "rtl/cursa_merge_node.sv",
    "rtl/cursa_packer.sv",
    "rtl/cursa_readout_fifo.sv",
    "rtl/cursa_trigger_unit.sv",
    "rtl/cursa_core_requests.sv",
    "rtl/cursa_status_counters.sv",
    "rtl/cursa_slow_control.sv",
    "rtl/cursa_elastic_buffer.sv",
    "rtl/cursa_matcher_channel.sv",
    "rtl/cursa_matcher_decision.sv",
    "rtl/cursa_trigger_queue.sv",
    "rtl/cursa_window_test.sv",
    "rtl/cursa_evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "axi_clk",
      "period_ns": 16.6334,
      "target_ns": 16.6334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cursa_evb_tb",
    "files": [
      "tb/cursa_evb_model.sv",
      "tb/cursa_evb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge,first_hit_discard,mutant_discard_in_time,discard_in_time_channel26,expired_runs_every_group",
      "+test=orbit,orbit_backlog,mutant_orbit_leftover,hit_first_bcr",
      "+test=idle_edge",
      "+test=config,bcr_input_stream,bcr_full_unordered",
      "+test=reset_axi,mutant_axi_sync,axi_reset_toggles,bcr_full_orbit_end",
      "+test=reset_core",
      "+test=overflow,hit_too_new,hit_late,hit_too_new_middle,held_floor_young",
      "+test=overlap,rewind_refill,refill_order,floor_rewind",
      "+test=errors,ecc_double_head,ecc_single_group,mutant_mark_stale",
      "+test=backpressure",
      "+test=random,first_hit_refill +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cursa_evb_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cursa_evb.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
