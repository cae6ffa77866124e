{
  "top": "vdu",
  "files": [
    "rtl/vdu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/vdu.sv",
    "rtl/vdu_backend.sv",
    "rtl/vdu_bank.sv",
    "rtl/vdu_cracker.sv",
    "rtl/vdu_csr.sv",
    "rtl/vdu_decode.sv",
    "rtl/vdu_dequeue.sv",
    "rtl/vdu_dstage.sv",
    "rtl/vdu_frontend.sv",
    "rtl/vdu_history.sv",
    "rtl/vdu_history_copy.sv",
    "rtl/vdu_inflight.sv",
    "rtl/vdu_input.sv",
    "rtl/vdu_merge.sv",
    "rtl/vdu_predecode.sv",
    "rtl/vdu_release.sv",
    "rtl/vdu_rxbar_row.sv",
    "rtl/vdu_sram_32x46.sv",
    "rtl/vdu_sram_64x64.sv",
    "rtl/vdu_tracker.sv",
    "rtl/vdu_vset.sv",
    "rtl/vdu_wxbar.sv"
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
      "model/vdu_model.sv",
      "tb/vdu_tb_pkg.sv",
      "tb/vdu_tb.sv"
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
      "+test=dequeue,retired_flush,retired_stream,retired_input,retired_entry,retired_pair",
      "+test=flush +seed=1",
      "+test=versions,ring_flush",
      "+test=reset,reset_rob +seed=1",
      "+test=config +seed=1",
      "+test=illegal,convert +seed=1",
      "+test=ff +seed=1",
      "+test=reads +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdu_model.sv",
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