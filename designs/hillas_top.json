{
  "top": "hillas_top",
  "files": [
    "rtl/hillas_clock_gate.v",
    "rtl/hillas_sync.v",
    "rtl/hillas_reset_sync.v",
    "rtl/hillas_reset_sync_assert.v",
    "rtl/hillas_sram.v",
    "rtl/hillas_pipe_multiplier.v",
    "rtl/hillas_window.v",
    "rtl/hillas_charge.v",
    "rtl/hillas_line_buffer.v",
    "rtl/hillas_cut.v",
    "rtl/hillas_survivor_queue.v",
    "rtl/hillas_serializer.v",
    "rtl/hillas_moments.v",
    "rtl/hillas_chain_link.v",
    "rtl/hillas_tile.v",
    "rtl/hillas_regport_cfg.v",
    "rtl/hillas_regport_core.v",
    "rtl/hillas_regfile.v",
    "rtl/hillas_framer.v",
    "rtl/hillas_feeder.v",
    "rtl/hillas_collector_stage.v",
    "rtl/hillas_outbuf.v",
    "rtl/hillas_multiplier.v",
    "rtl/hillas_divider.v",
    "rtl/hillas_sqrt.v",
    "rtl/hillas_cordic.v",
    "rtl/hillas_solve.v",
    "rtl/hillas_results.v",
    "rtl/hillas_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hillas_tb",
    "files": [
      "tb/hillas_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=registers +seed=1",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hillas_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "hillas_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hillas_top/config.mk",
    "sdc": [
      "constraints/hillas_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
