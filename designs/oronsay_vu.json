{
  "top": "oronsay_vu",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
    "top": "oronsay_vu_tb",
    "files": [
      "tb/oronsay_vu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=framing",
      "+test=weak",
      "+test=migrate",
      "+test=long_beams",
      "+test=framing +then=cut",
      "+test=resets +seed=1 +verilator+rand+reset+2 +then=ring_reset_edge",
      "+test=resets +seed=2 +verilator+rand+reset+2 +then=clear_race",
      "+test=fullscale",
      "+test=zeros +then=ties",
      "+test=fullscale +bypass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vu_model.py",
  "macros": [
    "vu_fold",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oronsay_vu/config.mk",
    "sdc": [
      "constraints/oronsay_vu_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
