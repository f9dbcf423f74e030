{
  "top": "hillas_tile",
  "files": [
    "rtl/hillas_clock_gate.v",
    "rtl/hillas_pipe_multiplier.v",
    "rtl/hillas_window.v",
    "rtl/hillas_charge.v",
    "rtl/hillas_line_buffer.v",
    "rtl/hillas_cut.v",
    "rtl/hillas_survivor_queue.v",
    "rtl/hillas_serializer.v",
    "rtl/hillas_moments.v",
    "rtl/hillas_chain_link.v",
    "rtl/hillas_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hillas_tb",
    "files": [
      "rtl/hillas_sync.v",
      "rtl/hillas_reset_sync.v",
      "rtl/hillas_reset_sync_assert.v",
      "rtl/hillas_sram.v",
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
      "rtl/hillas_top.v",
      "tb/hillas_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=tile_ports"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hillas_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hillas_tile/config.mk",
    "sdc": [
      "constraints/hillas_tile.func.sdc"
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
