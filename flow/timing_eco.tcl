source [file dirname [info script]]/setup.tcl

# TIMING ECO
# Mends the last misses on the routed database before fill, over extracted parasitics, and the final
# stage runs behind it unchanged. A clock with insertion targets has its chain sized again first. Slews
# and loads keep 5% of their limits in hand, since sign-off's extraction differs from the layout tool's.
# Setup misses take SLVT first, which needs no new wire, and then sizing and buffering confined to the
# failing paths. Hold misses get RVT buffers. Only the nets of changed cells are routed again.
# TIMING_ECO_ENDPOINTS names the endpoints to mend; without it, every endpoint under TIMING_ECO_MARGIN ps
# is taken.
read_db $build_dir/5_2_route.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set margin [expr {[info exists ::env(TIMING_ECO_MARGIN)] ? $::env(TIMING_ECO_MARGIN) : 0}]

proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/5_3_timing_eco.spef
    read_constraints_over [list read_spef $::build_dir/5_3_timing_eco.spef]
}

proc report_state {label} {
    puts "timing eco, $label:"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}

extract
report_state "start"
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/5_3_timing_eco_before.rpt

# Every cell's master and place, so that the cells that the repairs change can be found afterwards.
proc snapshot {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}
set before [snapshot]

# CLOCK INSERTION
if {[info exists ::env(CLOCK_INSERTION)]} {
    source [file dirname [info script]]/clock_insertion.tcl
    trim_insertion_routed
}

# SLEW AND LOAD
# In a layout with split clock gates the scan_en nets reach across the block, and the functional hold on
# scan_en would hide them from the repair, so it is lifted for it.
if {[info exists ::env(CLOCK_GATE_SPLIT)]} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 5 -cap_margin 5
    set_case_analysis 0 [get_ports scan_en]
} else {
    repair_design -slew_margin 5 -cap_margin 5
}

# SETUP: VT
source [file dirname [info script]]/vt_swap.tcl
if {[info exists ::env(TIMING_ECO_ENDPOINTS)]} {
    set named {}
    foreach endpoint $::env(TIMING_ECO_ENDPOINTS) {
        set pins [get_pins -quiet $endpoint]
        if {![llength $pins]} { set pins [get_ports -quiet $endpoint] }
        if {![llength $pins]} { error "timing eco: no endpoint $endpoint" }
        lappend named {*}$pins
    }
    swap_failing_to_slvt $margin 6 $named
} else {
    swap_failing_to_slvt $margin
}
report_state "after SLVT"

# SETUP: SIZING AND BUFFERING ON FAILING PATHS
# Only if Vt was not enough. No buffer is removed and no pin swapped, so every changed connection
# touches a new or resized cell, whose nets are routed again. Unchanged cells are locked so that only
# new and resized cells move.
if {[sta::worst_slack_cmd max] < $margin} {
    repair_failing_paths $margin
}

# HOLD
# Hold buffers are RVT.
if {[sta::worst_slack_cmd min] < 0} {
    set_dont_use {BUF*_ASAP7_75t_L}
    repair_timing -hold -hold_margin 5
    unset_dont_use {BUF*_ASAP7_75t_L}
}

# CLOCK TREE STUBS
# The clock layer rule allows a tree net below M6 only in pin stubs of at most 0.5 um. Where the router
# needed a longer stub to reach an M6 track, CLOCK_STUB_REPORT (the rule check's output on the routed
# database) names the net and the stub's end. The cell whose pin lies nearest that point moves one row
# toward the net's other pins, and its nets are routed again below.
if {[info exists ::env(CLOCK_STUB_REPORT)]} {
    set report [open $::env(CLOCK_STUB_REPORT)]
    set text [read $report]
    close $report
    if {![regexp -line {^CHECK rule_clock_layers (PASS|FAIL)} $text]} {
        error "clock stubs: no result line in $::env(CLOCK_STUB_REPORT)"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set stub_blockages {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach {line name x y} [regexp -all -inline -line {^(\S+): M\d stub of [\d.]+ um longer than a pin stub, from \(([\d.]+), ([\d.]+)\)$} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "clock stubs: no net $name" }
        set point_x [expr {round($x * $dbu)}]
        set point_y [expr {round($y * $dbu)}]
        set nearest ""
        set others {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($pin_x - $point_x) + abs($pin_y - $point_y)}]
            lappend others [list $iterm $pin_y]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $iterm $distance $pin_y] }
        }
        lassign $nearest iterm distance pin_y
        set inst [$iterm getInst]
        set other_y 0.0
        set count 0
        foreach other $others {
            if {[lindex $other 0] eq $iterm} continue
            set other_y [expr {$other_y + [lindex $other 1]}]
            incr count
        }
        set step [expr {$count && $other_y / $count < $pin_y ? -$row_height : $row_height}]
        # The old row is blocked around the cell while it is legalized, or it would return beside its old place.
        lassign [$inst getLocation] inst_x inst_y
        set margin [expr {2 * $dbu}]
        lappend stub_blockages [odb::dbBlockage_create $block [expr {$inst_x - $margin}] $inst_y \
            [expr {$inst_x + [[$inst getMaster] getWidth] + $margin}] [expr {$inst_y + $row_height}]]
        $inst setLocation $inst_x [expr {$inst_y + $step}]
        puts [format "clock stubs: %s, %s moved %+.3f um for its %s pin" $name [$inst getName] \
            [expr {$step / double($dbu)}] [[$iterm getMTerm] getName]]
    }
}

# CHANGED CELLS
set after [snapshot]
set changed {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    dict set changed $name 1
}
set removed [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
set resized 0
set added 0
set rerouted {}
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] old_master old_location
        set old [[ord::get_db] findMaster $old_master]
        set new [$inst getMaster]
        # A change of Vt alone keeps the footprint and the pins, and needs no new wire.
        set same_place [expr {$old_location eq [$inst getLocation]}]
        if {$same_place && [$old getWidth] == [$new getWidth] && [regsub {_ASAP7_75t_\w+$} $old_master {} ] eq [regsub {_ASAP7_75t_\w+$} [$new getName] {}]} continue
        if {$old_master ne [$new getName]} { incr resized }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend rerouted [$net getName] }
    }
}
set rerouted [lsort -unique $rerouted]
puts "timing eco: [dict size $changed] cells changed, $added added, $resized resized, $removed removed, [llength $rerouted] nets to route"

if {[llength $rerouted] || $removed} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    pad_wide_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[info exists stub_blockages]} {
        foreach blockage $stub_blockages { odb::dbBlockage_destroy $blockage }
    }
    check_placement

    # Clock nets that feed a buffer are tree nets above the leaf level, held to M6 and M7 by the rule.
    set_routing_layers -signal M2-M7 -clock M6-M7
    set tree_nets {}
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend tree_nets $name
                break
            }
        }
    }
    if {[llength $tree_nets]} {
        hold_nets_to_layers [get_nets $tree_nets] M6-M7
    }
    global_route -start_incremental
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/5_3_timing_eco_congestion.rpt
    detailed_route -output_drc $report_dir/5_3_timing_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    check_antennas -report_file $report_dir/5_3_timing_eco_antennas.rpt
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_3_timing_eco.odb
write_def $build_dir/5_3_timing_eco.def

extract
report_state "end"
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/5_3_timing_eco_after.rpt
