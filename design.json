{
  "top": "taiko_ovp",
  "files": [
    "rtl/pkg/ovp_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/map_cache/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "taiko_ovp_tb",
    "files": [
      "tb/model/ovp_map_cache_model.sv",
      "tb/model/ovp_lane_model.sv",
      "tb/model/ovp_ring_master.sv",
      "tb/taiko_ovp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=rewrite",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=command_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/ovp_lane_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "ovp_lane",
    "ovp_map_cache"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/taiko_ovp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
