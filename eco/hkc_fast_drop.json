{
  "top": "hkc",
  "files": [
    "build/hkc_fast_drop/src/rtl/hkc_clock_gate.v",
    "build/hkc_fast_drop/src/rtl/hkc_sram_256x128.v",
    "build/hkc_fast_drop/src/rtl/hkc_regfile_128x64.v",
    "build/hkc_fast_drop/src/rtl/hkc_ingress.v",
    "build/hkc_fast_drop/src/rtl/hkc_hash.v",
    "build/hkc_fast_drop/src/rtl/hkc_keystore.v",
    "build/hkc_fast_drop/src/rtl/hkc_valstore.v",
    "build/hkc_fast_drop/src/rtl/hkc_filter.v",
    "build/hkc_fast_drop/src/rtl/hkc_insert.v",
    "build/hkc_fast_drop/src/rtl/hkc_sketch.v",
    "build/hkc_fast_drop/src/rtl/hkc_report.v",
    "build/hkc_fast_drop/src/rtl/hkc_regs.v",
    "build/hkc_fast_drop/src/rtl/hkc_axi.v",
    "build/hkc_fast_drop/src/rtl/hkc_egress.v",
    "build/hkc_fast_drop/src/rtl/hkc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hkc_tb",
    "files": [
      "build/hkc_fast_drop/src/tb/hkc_ref.sv",
      "build/hkc_fast_drop/src/tb/hkc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=cache",
      "+test=sketch",
      "+test=reports",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=protocol",
      "+test=contract",
      "+test=sets",
      "+test=delete,dropped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hkc_fast_drop/src/tb/hkc_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hkc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}