{
  "top": "ovp_lane",
  "files": [
    "rtl/pkg/ovp_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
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
    "top": "ovp_lane_tb",
    "files": [
      "tb/model/ovp_map_cache_model.sv",
      "tb/model/ovp_lane_model.sv",
      "tb/model/ovp_ring_master.sv",
      "tb/ovp_lane_tb.sv"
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
  "spec": "doc/interface.rst",
  "model": "tb/model/ovp_lane_model.sv",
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
