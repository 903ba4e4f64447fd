source [file dirname [info script]]/setup.tcl

# METAL-ONLY ECO
# Changes the connections of a routed, filled database with its spare cells, and nothing else. The
# change file (METAL_ECO_CHANGE) names each new net and each pin that moves:
#   net NAME                 a new net
#   connect INST PIN NET     the pin leaves its net, if any, for NET
#   pair INST REGISTER       a spare flop that now holds the RTL's register REGISTER (for the ECO's proofs)
# A pin of a cell that is not a spare may only move between nets as an input. Every cell keeps its
# master, place and orientation: a line that would add, remove, move, resize or swap a cell, or that
# names a cell that the start database lacks, stops the stage before anything is written.
#
# METAL_ECO_PHASE picks the step:
#   edit     the start database with the new connections; the wires of every touched net are taken
#            out, and the DEF and the list of touched nets are written for the router (METAL_ECO_WHATIF
#            = 1 times the change on wire estimates instead, and writes nothing else)
#   route    a scratch session on the held DEF that flow/metal_eco_routes.py made, in which only the
#            touched nets are regular, routes them on M2 to M7
#   final    the start DEF with the routed nets spliced in, written as the final database
#   report   the touched nets and the register pins on them, timed on the final database in the mode
#            whose constraints SDC_FILE names (METAL_ECO_MODE labels the lines)
set phase $::env(METAL_ECO_PHASE)
set report_dir $build_dir/reports
file mkdir $report_dir

proc stop {message} {
    puts "METAL ECO STOPPED: $message"
    exit 2
}

proc inst_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [inst_state $inst]
    }
    return $state
}

# The least slack of a set of paths (one for each path group), in ps; empty without a path.
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "" : [format %.1f $worst]}
}

# Worst setup and hold slack through each named net and at each named pin, on the constraints read.
proc report_points {label nets pins} {
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {![llength $net]} { puts [format "%-8s net %-28s missing" $label $name]; continue }
        set worst_max [worst_of [find_timing_paths -through $net -path_delay max -group_path_count 1]]
        set worst_min [worst_of [find_timing_paths -through $net -path_delay min -group_path_count 1]]
        puts [format "%-8s net %-28s setup %8s hold %8s" $label $name $worst_max $worst_min]
    }
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { puts [format "%-8s pin %-28s missing" $label $name]; continue }
        set worst_max [worst_of [find_timing_paths -to $pin -path_delay max -group_path_count 1]]
        set worst_min [worst_of [find_timing_paths -to $pin -path_delay min -group_path_count 1]]
        puts [format "%-8s pin %-28s setup %8s hold %8s" $label $name $worst_max $worst_min]
    }
}

# CHANGE FILE
proc read_change {path} {
    set lines {}
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            net { if {[llength $words] != 2} { stop "line $number: net NAME" } }
            connect { if {[llength $words] != 4} { stop "line $number: connect INST PIN NET" } }
            pair { if {[llength $words] != 3} { stop "line $number: pair INST REGISTER" } }
            add - remove - move - resize - swap { stop "line $number: a cell would be [lindex $words 0]d ([lrange $words 1 end])" }
            default { stop "line $number: unknown directive [lindex $words 0]" }
        }
        lappend lines [linsert $words 0 $number]
    }
    close $handle
    return $lines
}

if {$phase eq "edit"} {
    read_db $::env(METAL_ECO_START)
    set block [ord::get_db_block]
    set change [read_change $::env(METAL_ECO_CHANGE)]
    set before [snapshot $block]

    set whatif [expr {[info exists ::env(METAL_ECO_WHATIF)] && $::env(METAL_ECO_WHATIF)}]
    set probe_nets {}
    set probe_pins {}
    if {$whatif} {
        set ::clock_tree_built 1
        read_constraints
        estimate_parasitics -placement
        set start_nets {}
        foreach entry $change {
            if {[lindex $entry 1] ne "connect"} continue
            set iterm [[$block findInst [lindex $entry 2]] findITerm [lindex $entry 3]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend start_nets [[$iterm getNet] getName] }
            set target [$block findNet [lindex $entry 4]]
            if {$target ne "NULL"} { lappend start_nets [lindex $entry 4] }
        }
        report_points "start" [lsearch -all -inline -not -regexp [lsort -unique $start_nets] {^spare_\d+_low$}] {}
    }

    # CONNECTIONS
    set new_nets {}
    set touched {}
    foreach entry $change {
        set number [lindex $entry 0]
        switch -- [lindex $entry 1] {
            net {
                set name [lindex $entry 2]
                if {[$block findNet $name] ne "NULL"} { stop "line $number: net $name exists" }
                odb::dbNet_create $block $name
                lappend new_nets $name
                dict set touched $name 1
            }
            pair {
                set inst [$block findInst [lindex $entry 2]]
                if {$inst eq "NULL" || ![regexp {^spare_\d+_} [lindex $entry 2]] || ![[$inst getMaster] isSequential]} {
                    stop "line $number: [lindex $entry 2] is not a spare flop of the start database"
                }
            }
            connect {
                lassign [lrange $entry 2 end] inst_name pin_name net_name
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} { stop "line $number: a cell would be added ($inst_name is not in the start database)" }
                set iterm [$inst findITerm $pin_name]
                if {$iterm eq "NULL"} { stop "line $number: $inst_name has no pin $pin_name" }
                set net [$block findNet $net_name]
                if {$net eq "NULL"} { stop "line $number: no net $net_name" }
                set spare [regexp {^spare_\d+_} $inst_name]
                if {!$spare && ![$iterm isInputSignal]} { stop "line $number: $inst_name/$pin_name is not a spare's pin or an input" }
                # A spare is fixed against repair; the flag goes off while its pins move and back on after.
                set fixed [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    if {[$old getSigType] in {POWER GROUND}} { stop "line $number: $inst_name/$pin_name is a supply pin" }
                    dict set touched [$old getName] 1
                    $iterm disconnect
                }
                $iterm connect $net
                $inst setDoNotTouch $fixed
                dict set touched $net_name 1
                if {$whatif} { lappend probe_pins "$inst_name/$pin_name" }
            }
        }
    }

    # No cell may change.
    set after [snapshot $block]
    if {[dict size $after] != [dict size $before]} { stop "the cell count changed" }
    dict for {name state} $before {
        if {![dict exists $after $name]} { stop "$name would be removed" }
        if {[dict get $after $name] ne $state} { stop "$name would change: $state -> [dict get $after $name]" }
    }

    # Every new net has a driver and a load.
    foreach name $new_nets {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
        }
        if {$drivers != 1 || $loads < 1} { stop "new net $name has $drivers drivers and $loads loads" }
    }
    set touched [lsort [dict keys $touched]]
    puts "metal eco: [llength $change] lines, [llength $new_nets] new nets, [llength $touched] nets touched"

    if {$whatif} {
        # WHAT-IF
        # The change is timed on placement estimates of every net, against the same estimates of the
        # start, since the touched nets have no wires yet. The report gives both for each point.
        estimate_parasitics -placement
        foreach name $touched {
            if {[lsearch $new_nets $name] < 0 && ![regexp {^spare_\d+_low$} $name]} { lappend probe_nets $name }
        }
        report_points "change" [concat $probe_nets $new_nets] $probe_pins
        puts "what-if: worst setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
        exit 0
    }

    # WIRES OF THE TOUCHED NETS
    set in_place [expr {[info exists ::env(METAL_ECO_IN_PLACE)] && $::env(METAL_ECO_IN_PLACE)}]
    if {$in_place} {
        # A trial routes on the database itself, where the router may also move neighbouring wires.
        set_routing_layers -signal M2-M7 -clock M2-M7
        global_route -start_incremental
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    if {$in_place} {
        global_route -end_incremental -congestion_report_file $report_dir/metal_eco_congestion.rpt
        detailed_route -output_drc $report_dir/metal_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        write_def $build_dir/metal_eco_in_place.def
        set ::clock_tree_built 1
        read_constraints
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $build_dir/metal_eco_in_place.spef
        read_constraints_over [list read_spef $build_dir/metal_eco_in_place.spef]
        set pins {}
        foreach name $touched {
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        report_points "routed" [lsearch -all -inline -not -regexp $touched {^spare_\d+_low$}] [lsort -unique $pins]
        puts "in place: worst setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
        exit 0
    }
    set handle [open $build_dir/metal_eco_nets.txt w]
    puts $handle [join $touched \n]
    close $handle
    write_def $build_dir/metal_eco_edit.def
    exit 0
}

if {$phase eq "route"} {
    read_physical_libraries
    read_def $build_dir/metal_eco_held.def
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M2-M7
    global_route -congestion_report_file $report_dir/metal_eco_congestion.rpt -verbose
    detailed_route -output_drc $report_dir/metal_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    # The router also counts the held ports and wires beside the notch, whose die edge it reads as an
    # obstruction; the final stage reads them as before. A violation on a routed net stops the stage.
    set handle [open $build_dir/metal_eco_nets.txt]
    set touched [split [string trim [read $handle]] \n]
    close $handle
    set handle [open $report_dir/metal_eco_drc.rpt]
    set report [read $handle]
    close $handle
    set own 0
    set held 0
    foreach line [split $report \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        set mine 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name in $touched} { set mine 1 }
        }
        if {$mine} { incr own; puts "metal eco: violation on a routed net: $line" } else { incr held }
    }
    puts "metal eco: router violations on routed nets $own, on held wires and ports only $held"
    if {$own} { stop "$own router violations on the routed nets" }
    write_def $build_dir/metal_eco_routed.def
    exit 0
}

# Every touched net and every register pin on one, timed in the mode whose constraints SDC_FILE names.
proc report_touched {block label} {
    set handle [open $::build_dir/metal_eco_nets.txt]
    set touched [split [string trim [read $handle]] \n]
    close $handle
    set pins {}
    foreach name $touched {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    report_points $label [lsearch -all -inline -not -regexp $touched {^spare_\d+_low$}] [lsort -unique $pins]
    puts "$label: worst setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
}

if {$phase eq "report"} {
    read_physical_libraries
    read_def $build_dir/6_final.def
    read_constraints_over [list read_spef $build_dir/6_final.spef]
    report_touched [ord::get_db_block] $::env(METAL_ECO_MODE)
    exit 0
}

if {$phase eq "final"} {
    read_physical_libraries
    read_def $build_dir/metal_eco_spliced.def
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_constraints
    check_placement
    check_power_grid -net VDD
    check_power_grid -net VSS
    check_antennas -report_file $report_dir/metal_eco_antennas.rpt
    write_db $build_dir/6_final.odb
    write_def $build_dir/6_final.def
    write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/6_final.spef
    read_constraints_over [list read_spef $build_dir/6_final.spef]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report_dir/6_final_setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report_dir/6_final_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
    report_touched $block "final"
    exit 0
}

error "unknown METAL_ECO_PHASE $phase"
