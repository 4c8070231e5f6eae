{
  "top": "ovp_lane",
  "files": [
    "build/eco/src/rtl/pkg/ovp_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/lane/*.sv"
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
    "top": "ovp_lane_tb",
    "files": [
      "build/eco/src/tb/model/ovp_map_cache_model.sv",
      "build/eco/src/tb/model/ovp_lane_model.sv",
      "build/eco/src/tb/model/ovp_ring_master.sv",
      "build/eco/src/tb/ovp_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=status",
      "+test=tables",
      "+test=ports",
      "+test=counter",
      "+test=reset_ingress",
      "+test=reset_egress",
      "+test=reset_crossing",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/tb/model/ovp_lane_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ovp_lane.sdc"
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
