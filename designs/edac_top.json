{
  "top": "edac_top",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/bank_port.sv",
    "rtl/chien_forney.sv",
    "rtl/clock_gate.sv",
    "rtl/codec_decoder.sv",
    "rtl/codec_encoder.sv",
    "rtl/codec_regs.sv",
    "rtl/codec_rx.sv",
    "rtl/codec_rx_port.sv",
    "rtl/codec_tx.sv",
    "rtl/erasure_locator.sv",
    "rtl/key_solver.sv",
    "rtl/payload_delay.sv",
    "rtl/read_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/scrub_sequencer.sv",
    "rtl/sync_2ff.sv",
    "rtl/write_lane.sv",
    "rtl/rs_codec.sv",
    "rtl/bank_ctrl.sv",
    "rtl/host_egress.sv",
    "rtl/host_ingress.sv",
    "rtl/sram_256x64.sv",
    "rtl/top_regs.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_half.sv",
    "rtl/xbar_ingress.sv",
    "rtl/xbar_link.sv",
    "rtl/edac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edac_top_tb",
    "files": [
      "tb/edac_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=playback +seed=1",
      "+test=record +seed=2",
      "+test=record_cross +seed=9",
      "+test=link_share +seed=10",
      "+test=overflow +seed=3",
      "+test=queues +seed=4",
      "+test=ring +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_ring +seed=7",
      "+test=reset_cross +seed=8",
      "+test=host_rate +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rs_code.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rs_codec"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/edac_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
