#!/bin/sh
# Writes the equivalence job for folder $1: libraries $2, wall budget $3 seconds. With $4 = netlists the
# golden is a synthesized netlist, and the two are compared register by register from the first frame.
libs=$(for lib in $2; do printf "'%s', " "$lib"; done | sed 's/, $//')
if [ "$4" = netlists ]; then
cat <<JOB
input_paths:
  - 'in/ref.v'
  - 'in/net.v'
verilog_design1_top: 'hkc'
verilog_design2_top: 'hkc'
liberty_files: [$libs]
mode: strict
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk', 's_axi_aclk']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: $3
threads: 8
JOB
exit 0
fi
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hkc'
verilog_design2_top: 'hkc'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 's_axi_aclk']
constants: {scan_en: 0}
reset: {rst_n: 0, s_axi_aresetn: 0}
reset_cycles: 4
control_rule: off
budget_wall_s: $3
threads: 8
hints: ['in/stages']
JOB
