{
  "top": "lrc_scrub",
  "files": [
    "rtl/lrc_pkg.sv",
    "rtl/lrc_clock_gate.sv",
    "rtl/lrc_bank_128x64.sv",
    "rtl/lrc_context_64x28.sv",
    "rtl/lrc_queue_32x46.sv",
    "rtl/lrc_lane*.sv",
    "rtl/lrc_gf_multiply.sv",
    "rtl/lrc_tracker*.sv",
    "rtl/lrc_scrub*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrc_scrub_tb",
    "files": [
      "tb/lrc_tb_pkg.sv",
      "tb/lrc_scrub_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lrc_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=refusals,drive_batches +seed=3,20",
      "+test=abort +seed=4",
      "+test=backpressure,localize_backlog +seed=5,22",
      "+test=opens,abort_chain +seed=6,19",
      "+test=coefficients +seed=7",
      "+test=registers +seed=8",
      "+test=reset +seed=9",
      "+test=review +seed=10",
      "+test=vectors +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lrc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeregfile_32x46",
    "lrc_lane",
    "lrc_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrc_scrub/config.mk",
    "sdc": [
      "constraints/lrc_scrub.func.sdc"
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
