# Usage: gatesyn tools/synth.tcl (settings come from the environment that tools.mk exports)
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
# The first library sets the units (ps, fF); the SRAM views come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# DESIGN
read_rtl -top $top {*}$env(SYNTH_RTL)
set_reset_inputs {rst_n s_axi_aresetn}

# Registers pair by name with the RTL and keep their polarity, so that sign-off's register check and
# the equivalence proof can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The CRCs of the hash and insertion units are written bit by bit. Rebuilt as XOR trees they take
# about 7 levels in place of a chain of 50.
set_design_rules -rebuild {parities chains}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $env(SYNTH_NETLIST)
