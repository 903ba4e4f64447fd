#!/bin/sh
# Writes the equivalence job for folder $1: libraries $2, wall budget $3 seconds.
libs=$(for lib in $2; do printf "'%s', " "$lib"; done | sed 's/, $//')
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
