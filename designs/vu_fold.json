{
  "top": "vu_fold",
  "files": [
    "rtl/vu_fold*.sv",
    "rtl/vu_resample*.sv",
    "rtl/vu_fft*.sv",
    "rtl/vu_scorer*.sv",
    "rtl/vu_spectrum*.sv",
    "rtl/vu_ram_*.sv",
    "rtl/vu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oronsay_vu_tb",
    "files": [
      "rtl/oronsay_vu.sv",
      "rtl/vu_config_*.sv",
      "rtl/vu_cube_*.sv",
      "rtl/vu_input_skid.sv",
      "rtl/vu_output_*.sv",
      "rtl/vu_reset_*.sv",
      "rtl/vu_sync.sv",
      "rtl/vu_window_dist.sv",
      "tb/oronsay_vu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_fold1",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=framing",
      "+test=weak",
      "+test=migrate",
      "+test=long_beams",
      "+test=framing",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=fullscale",
      "+test=zeros +then=ties",
      "+test=fullscale +bypass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vu_fold/config.mk",
    "sdc": [
      "constraints/vu_fold_func.sdc"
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
