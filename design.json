{
  "top": "hkc",
  "files": [
    "rtl/hkc_clock_gate.v",
    "rtl/hkc_sram_256x128.v",
    "rtl/hkc_regfile_128x64.v",
    "rtl/hkc_ingress.v",
    "rtl/hkc_hash.v",
    "rtl/hkc_keystore.v",
    "rtl/hkc_valstore.v",
    "rtl/hkc_filter.v",
    "rtl/hkc_insert.v",
    "rtl/hkc_sketch.v",
    "rtl/hkc_report.v",
    "rtl/hkc_regs.v",
    "rtl/hkc_axi.v",
    "rtl/hkc_egress.v",
    "rtl/hkc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "s_axi_aclk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "hkc_tb",
    "files": ["tb/hkc_ref.sv", "tb/hkc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=registers", "+test=cache", "+test=sketch", "+test=reports", "+test=resets",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=workload", "+test=protocol",
                 "+test=contract", "+test=sets"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hkc_ref.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/hkc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
