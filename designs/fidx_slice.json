{
  "top": "fidx_slice",
  "files": [
    "rtl/fidx_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fidx_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/fidx.sv",
      "tb/fidx_tb_pkg.sv",
      "tb/fidx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=markers +seed=3",
      "+test=early +seed=4",
      "+test=burst +seed=5",
      "+test=replies +seed=6",
      "+test=hash +seed=7",
      "+test=ordering +seed=8",
      "+test=core_reset +seed=9",
      "+test=stg_reset +seed=10",
      "+test=both_reset +seed=11",
      "+test=cases +seed=12"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/slice.rst",
  "model": "model/fidx_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fidx_slice/config.mk",
    "sdc": [
      "constraints/fidx_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Residue Approach of the Finite Fields Arithmetics",
      "18 Years of Redundant Basis Multipliers over Galois Field"
    ]
  }
}
