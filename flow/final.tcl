source [file dirname [info script]]/setup.tcl

# A layout with a timing ECO starts from the ECO's database (FINAL_START).
set start 5_2_route.odb
if {[info exists ::env(FINAL_START)]} {
    set start $::env(FINAL_START)
}
read_db $build_dir/$start
set ::clock_tree_built 1
read_constraints
set report_dir $build_dir/reports
file mkdir $report_dir

# FILL
# Every gap in the rows gets a filler. Decaps are left out because, placed after routing, they can
# break the spacing to wires.
# A filler takes the threshold implant of its row's cells, so a layout with SLVT needs SLVT fillers too.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {"SL" in $vt_flavors} {
    lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement

check_power_grid -net VDD
check_power_grid -net VSS

# NOTCH KEEP-OUTS
# The keep-outs that held wires 0.1 um off the notch's edges (the only obstructions with a width of
# their own for spacing) are taken out once routing is done. Every reader of the DEF draws the notch's
# obstruction again from the die polygon and checks the wires against it, while the keep-outs would be
# read as wide metal 0.1 um inside the die.
set keep_outs 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {![$obstruction hasEffectiveWidth]} continue
    odb::dbObstruction_destroy $obstruction
    incr keep_outs
}
puts "notch keep-outs taken out: $keep_outs"

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v

# PARASITICS AND REPORTS
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_constraints_over [list read_spef $build_dir/6_final.spef]

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report_dir/6_final_hold.rpt
report_failing_registers $report_dir/6_final_failing.tsv
report_clock_skew -digits 1 > $report_dir/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
