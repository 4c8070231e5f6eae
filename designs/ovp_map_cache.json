{
  "top": "ovp_map_cache",
  "files": [
    "rtl/pkg/ovp_pkg.sv",
    "rtl/common/*.sv",
    "rtl/map_cache/*.sv"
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
    "top": "ovp_map_cache_tb",
    "files": [
      "tb/model/ovp_map_cache_model.sv",
      "tb/ovp_map_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hash",
      "+test=registers",
      "+test=counters",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=reset_ring_crossing",
      "+test=counter_wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/ovp_map_cache_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ovp_map_cache.sdc"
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
