{
  "top": "dcu_top",
  "files": [
    "rtl/common/dcu_sync.sv",
    "rtl/common/dcu_clock_gate.sv",
    "rtl/common/dcu_sram_2p.sv",
    "rtl/common/dcu_reg_bridge.sv",
    "rtl/common/dcu_ring_node.sv",
    "rtl/engine/dcu_in_fifo.sv",
    "rtl/engine/dcu_crc32.sv",
    "rtl/engine/dcu_decoder.sv",
    "rtl/engine/dcu_rob.sv",
    "rtl/engine/dcu_engine_counters.sv",
    "rtl/engine/dcu_engine.sv",
    "rtl/top/dcu_reset_ctrl.sv",
    "rtl/top/dcu_rsp_port.sv",
    "rtl/top/dcu_scoreboard.sv",
    "rtl/top/dcu_skid.sv",
    "rtl/top/dcu_staging_queue.sv",
    "rtl/top/dcu_distributor.sv",
    "rtl/top/dcu_egress_station.sv",
    "rtl/top/dcu_top_counters.sv",
    "rtl/top/dcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +decode_width=8",
      "+test=latency",
      "+test=mix",
      "+test=errors",
      "+test=tags",
      "+test=frame_window",
      "+test=credits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random",
      "+test=stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "dcu_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcu_top/config.mk",
    "sdc": [
      "flow/dcu_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
