{
  "top": "taiko_ovp",
  "files": [
    "build/eco/src/rtl/pkg/ovp_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/lane/*.sv",
    "build/eco/src/rtl/map_cache/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/src/tb/model/ovp_map_cache_model.sv",
      "build/eco/src/tb/model/ovp_lane_model.sv",
      "build/eco/src/tb/model/ovp_ring_master.sv",
      "build/eco/src/tb/taiko_ovp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=drops",
      "+test=rewrite",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=command_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/tb/model/ovp_lane_model.sv",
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
