{
  "top": "bdm_top",
  "files": [
    "rtl/bdm_pkg.sv",
    "rtl/bdm_cfg_ring.sv",
    "rtl/bdm_clock_gate.sv",
    "rtl/bdm_ctx_mgr.sv",
    "rtl/bdm_out_arb.sv",
    "rtl/bdm_reset_sync.sv",
    "rtl/bdm_sram_128x64.sv",
    "rtl/bdm_sram_256x64.sv",
    "rtl/bdm_sync.sv",
    "rtl/bdm_top.sv",
    "rtl/bdm_wifi_pipe.sv",
    "rtl/lane/bdm_carrier.sv",
    "rtl/lane/bdm_carrier_angle.sv",
    "rtl/lane/bdm_chan_filter.sv",
    "rtl/lane/bdm_cordic_vec.sv",
    "rtl/lane/bdm_discrim.sv",
    "rtl/lane/bdm_dpsk_sync.sv",
    "rtl/lane/bdm_interp.sv",
    "rtl/lane/bdm_lane.sv",
    "rtl/lane/bdm_lane_ctrl.sv",
    "rtl/lane/bdm_lane_seq.sv",
    "rtl/lane/bdm_le_search.sv",
    "rtl/lane/bdm_nco.sv",
    "rtl/lane/bdm_out_fmt.sv",
    "rtl/lane/bdm_replay_buf.sv",
    "rtl/lane/bdm_slicer.sv",
    "rtl/lane/bdm_sync_word.sv",
    "rtl/lane/bdm_viterbi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bdm_tb",
    "files": [
      "tb/bdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=br",
      "+test=edr",
      "+test=dual_switch",
      "+test=le",
      "+test=four_ctx",
      "+test=interleave",
      "+test=backpressure",
      "+test=resets",
      "+test=ring",
      "+test=mixing",
      "+test=eop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bdm_model/channel.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bdm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}