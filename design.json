{
  "top": "mqb",
  "files": [
    "rtl/mqb_pkg.sv",
    "rtl/mqb_clock_gate.sv",
    "rtl/mqb_sram_clock.sv",
    "rtl/mqb_sram_access_check.sv",
    "rtl/mqb_gate_load_check.sv",
    "rtl/mqb_clock_check.sv",
    "rtl/mqb_clock_gate_probe.sv",
    "rtl/mqb_sync.sv",
    "rtl/mqb_reset_sync.sv",
    "rtl/mqb_sram_256x256.sv",
    "rtl/mqb_sram_64x256.sv",
    "rtl/mqb_coord_store.sv",
    "rtl/mqb_modadd.sv",
    "rtl/mqb_engine_loop.sv",
    "rtl/mqb_engine_post.sv",
    "rtl/mqb_engine.sv",
    "rtl/mqb_table_in.sv",
    "rtl/mqb_seq.sv",
    "rtl/mqb_coord.sv",
    "rtl/mqb_fold.sv",
    "rtl/mqb_bank.sv",
    "rtl/mqb_wback.sv",
    "rtl/mqb_quot.sv",
    "rtl/mqb_ahb.sv",
    "rtl/mqb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mqb_tb",
    "files": [
      "tb/mqb_tb_axis_check.sv",
      "tb/mqb_tb_ahb_check.sv",
      "tb/mqb_tb_stream_sink.sv",
      "tb/mqb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=small",
      "+test=errors +seed=1",
      "+test=errors +seed=2",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_fabric +seed=1",
      "+test=reset_fabric +seed=2",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mqb.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "mqb_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqb/config.tcl",
    "sdc": [
      "constraints/mqb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quotients_per_130",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
