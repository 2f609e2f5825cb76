{
  "top": "rs_codec",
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
    "rtl/rs_codec.sv"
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
    "top": "rs_codec_tb",
    "files": [
      "tb/rs_codec_tb_pkg.sv",
      "tb/rs_codec_bank_model.sv",
      "tb/rs_codec_sequencer_model.sv",
      "tb/rs_codec_ring_model.sv",
      "tb/rs_codec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=decode +seed=1",
      "+test=decode +seed=2",
      "+test=record +seed=1",
      "+test=scrub +seed=1",
      "+test=scrub +seed=2",
      "+test=review +seed=1",
      "+test=review +seed=2",
      "+test=ring",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=stalls +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rs_code.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rs_codec_func.sdc"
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
