source [file dirname [info script]]/setup.tcl

# The released layout is taken routed and before fill, and the released final stage runs after this one.
read_db $::env(ECO_START)
read_constraints_over {estimate_parasitics -placement}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FUNCTIONAL PATCH
# The patch is worked out between the released netlist and the new synthesis, with the scan enable held
# low, and comes back as lists of cells, nets, reconnected pins and removed cells.
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/eco_released.v
exec python3 [file dirname [info script]]/eco_patch.py --old $build_dir/eco_released.v \
    --new $::env(ECO_NETLIST) {*}[concat {*}[lmap lib $::env(ECO_LIBS) {list --lib $lib}]] --hold scan_en=0 \
    --tcl $build_dir/eco_patch.tcl --report $report_dir/eco_patch.txt >@ stdout 2>@ stderr
source $build_dir/eco_patch.tcl

set touched_nets {}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

# Released scan flops keep their scan and clock pins, so only D and combinational inputs move.
foreach item $eco_reconnect {
    lassign $item inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] && $pin_name ne "D"} {
        error "eco: $inst_name/$pin_name is not a D input"
    }
    set iterm [$inst findITerm $pin_name]
    lappend touched_nets [[$iterm getNet] getName] $net_name
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}

foreach item $eco_cells {
    lassign $item inst_name master_name connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
    foreach connection $connections {
        lassign $connection pin_name net_name
        [$inst findITerm $pin_name] connect [$block findNet $net_name]
        lappend touched_nets $net_name
    }
}

foreach inst_name $eco_removed {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
}

# Nets that lost every pin go with their wires.
set touched_nets [lsort -unique $touched_nets]
set routed_nets {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend routed_nets $name
    }
}
global_connect
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed] removed, [llength $routed_nets] nets to route"

# PLACEMENT
# Each new cell starts at the middle of its loads and goes to the nearest free sites, with the padding
# rule. The patch lists a cell ahead of the cells that feed it, so loads are placed first. Every released
# cell is locked meanwhile, so none moves.
foreach item $eco_cells {
    set inst [$block findInst [lindex $item 0]]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [$other_inst getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count == 0} {
        error "eco: no placed load for [lindex $item 0]"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# TAPS
# A new cell far from the driver of a released net that it reads would hang a long wire on that net and
# slow the released paths through it. Such a net feeds the new cell through a buffer of its own, placed at
# the driver, so the released net gains one buffer input close by.
set tap_distance [ord::microns_to_dbu 10.0]
set taps {}
foreach item $eco_cells {
    set inst [$block findInst [lindex $item 0]]
    lassign [$inst getLocation] cell_x cell_y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match eco_* [$net getName]]} continue
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $cell_x) + abs($driver_y - $cell_y) <= $tap_distance} continue
        set net_name [$net getName]
        if {![dict exists $taps $net_name]} {
            set index [dict size $taps]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_tap_$index]
            set tap_net [odb::dbNet_create $block eco_tap_net_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $tap_net
            $buffer setLocation $driver_x $driver_y
            $buffer setPlacementStatus PLACED
            dict set taps $net_name $tap_net
            lappend routed_nets eco_tap_net_$index
        }
        $iterm disconnect
        $iterm connect [dict get $taps $net_name]
    }
}
global_connect
puts "eco: [dict size $taps] released nets tapped through a buffer at their driver"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
pad_wide_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# The changed nets lose their wires and are routed again over the released routing, with the layers of
# the route stage.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
foreach name $routed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_global_route_congestion.rpt

read_constraints_over {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
