source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Signals stay on M2 to M7 (M1 carries the cell pins). The clock tree sets its own layers.
set_routing_layers -signal M2-M7

pad_wide_cells

# GLOBAL PLACEMENT
# A first placement gives the flops their places for stitching; the second places the chains.
set placement_density 0.62
global_placement -density $placement_density -skip_io
source [file dirname [info script]]/scan_stitch.tcl
global_placement -timing_driven -density $placement_density -incremental

# A layout that carries spare cells gets them here, before repair and legalization.
if {[info exists ::env(SPARE_AREA_PCT)] || [info exists ::env(SPARE_REACH_UM)]} {
    source [file dirname [info script]]/spares.tcl
}

# REPAIR
# Every port that switches gets a buffer of its own, so that the chip sees one cell at each pin.
buffer_ports -inputs -outputs
estimate_parasitics -placement
source [file dirname [info script]]/report_groups.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
report_groups $report_dir/3_place_groups_before_repair.rpt
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/3_place.v

# REPORTS
estimate_parasitics -placement
report_groups $report_dir/3_place_groups.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report_dir/3_place_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
check_setup -verbose > $report_dir/3_place_check_setup.rpt
check_setup -unconstrained_endpoints -verbose > $report_dir/3_place_unconstrained.rpt
