{
  "top": "hessle_mre",
  "files": [
    "rtl/hessle_mre_pkg.sv",
    "rtl/mre_*.sv",
    "rtl/hessle_mre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hessle_mre_tb",
    "files": [
      "tb/hessle_mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,reset_axi +seed=2,12",
      "+test=fanout256 +seed=4",
      "+test=same_interface +seed=5",
      "+test=bank +seed=6",
      "+test=drops,backpressure,exhaust +seed=7,9,8",
      "+test=config,fanout1 +seed=10,3",
      "+test=reset_core +seed=11",
      "+test=workload +seed=8",
      "+test=old_heads +seed=4",
      "+test=visits +seed=13",
      "+test=reset_edge +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hessle_mre_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "On Large Fan-Out Multicasting (Stiliadis)",
      "Design of Multicast Controller for High-Capacity Internet Router"
    ]
  }
}
