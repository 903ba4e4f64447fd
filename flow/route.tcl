source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_cts.odb
read_constraints_over {estimate_parasitics -placement}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

pad_wide_cells

# ROUTING LAYERS
# Signals and leaf clock nets route on M2 to M7. The router keeps clock nets that reach no register or
# macro clock pin on M6 and M7 by itself. A net that feeds both registers and buffers is a tree net as
# well, so every net of the clock networks that feeds a buffer or an inverter gets M6 to M7 of its own.
set_routing_layers -signal M2-M7 -clock M6-M7

proc clock_tree_nets {} {
    set found {}
    set pending {}
    foreach port {clk s_axi_aclk} {
        lappend pending [[$::block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $found [$net getName]]} continue
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set feeds_tree 1
            }
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        dict set found [$net getName] $feeds_tree
    }
    return [dict keys [dict filter $found value 1]]
}

set tree_nets [clock_tree_nets]
hold_nets_to_layers [get_nets $tree_nets] M6-M7
puts "clock nets above the leaf level held to M6 and M7: [llength $tree_nets]"

# GLOBAL ROUTE
# The reserved M7 tracks carry routing obstructions from the floorplan, so no guide, wire or via landing
# of a signal or clock net reaches them.
global_route -congestion_report_file $report_dir/5_global_route_congestion.rpt -verbose

read_constraints_over {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

repair_timing -setup
if {[info exists ::env(ROUTE_SLVT_MARGIN)]} {
    source [file dirname [info script]]/vt_swap.tcl
    swap_failing_to_slvt $::env(ROUTE_SLVT_MARGIN)
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/5_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report_dir/5_global_route_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/5_route_antennas.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
