{
  "top": "gs_bank",
  "files": [
    "rtl/common/gs_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/rf_128x64.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gs_engine_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/bit_sync.sv",
      "rtl/common/sram_2048x39.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/top/*.sv",
      "tb/gs_tb_pkg.sv",
      "tb/reference.sv",
      "tb/array_model.sv",
      "tb/dma_model.sv",
      "tb/ring_master.sv",
      "tb/gs_engine_tb.sv"
    ],
    "instance": "dut.u_bank0",
    "data": [
      "tests/cases/workload_coords.hex",
      "tests/cases/workload_expected.hex"
    ],
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=same_row",
      "+test=lone",
      "+test=backpressure",
      "+test=overflow",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=faces"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gs_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
