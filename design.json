{
  "top": "eudora_sch",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eudora_sch_tb",
    "files": [
      "tb/eudora_sch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency +seed=3 +verilator+rand+reset+1",
      "+test=registers +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6",
      "+test=capacity +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=starved +seed=8 +then=random_starved:11",
      "+test=deadlines +seed=9 +then=scrub_order",
      "+test=die_state +seed=10 +then=intake_order",
      "+test=parked_deadline +then=release_worst:1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eudora_sch_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eudora_sch_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_cycles_per_dispatch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
