{
  "top": "vdu",
  "files": [
    "build/eco1/src/rtl/vdu_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/vdu.sv",
    "build/eco1/src/rtl/vdu_backend.sv",
    "build/eco1/src/rtl/vdu_bank.sv",
    "build/eco1/src/rtl/vdu_cracker.sv",
    "build/eco1/src/rtl/vdu_csr.sv",
    "build/eco1/src/rtl/vdu_decode.sv",
    "build/eco1/src/rtl/vdu_dequeue.sv",
    "build/eco1/src/rtl/vdu_dstage.sv",
    "build/eco1/src/rtl/vdu_frontend.sv",
    "build/eco1/src/rtl/vdu_history.sv",
    "build/eco1/src/rtl/vdu_history_copy.sv",
    "build/eco1/src/rtl/vdu_inflight.sv",
    "build/eco1/src/rtl/vdu_input.sv",
    "build/eco1/src/rtl/vdu_merge.sv",
    "build/eco1/src/rtl/vdu_predecode.sv",
    "build/eco1/src/rtl/vdu_release.sv",
    "build/eco1/src/rtl/vdu_rxbar_row.sv",
    "build/eco1/src/rtl/vdu_sram_32x46.sv",
    "build/eco1/src/rtl/vdu_sram_64x64.sv",
    "build/eco1/src/rtl/vdu_tracker.sv",
    "build/eco1/src/rtl/vdu_vset.sv",
    "build/eco1/src/rtl/vdu_wxbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vdu_tb",
    "files": [
      "build/eco1/src/model/vdu_model.sv",
      "build/eco1/src/tb/vdu_tb_pkg.sv",
      "build/eco1/src/tb/vdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crack",
      "+test=random +seed=1",
      "+test=vset +seed=1",
      "+test=dequeue",
      "+test=flush +seed=1",
      "+test=versions",
      "+test=reset +seed=1",
      "+test=config +seed=1",
      "+test=illegal +seed=1",
      "+test=ff +seed=1",
      "+test=reads +seed=2"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/vdu_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vdu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}