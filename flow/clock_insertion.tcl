# CLOCK INSERTION
# Sourced by cts.tcl, and by timing_eco.tcl on extracted parasitics, when CLOCK_INSERTION is set, as
# CLOCK=SS/FF pairs of mean insertion delays in ps. A layout that takes another's place in the chip keeps
# that layout's insertion delays, because the chip balances its clock branches to them and every port
# budget counts from them. At the clock tree, a clock that comes early gets a chain of buffers behind its
# root buffer, and one that comes late gets larger root buffers. Each change moves every register of the
# clock alike, so skew and the port window stay as built. The step aims at the mean late arrival at SS.
# The FF figure follows, since the chain's buffers scale between corners as the tree's do, and the skew
# check measures both after extraction. The placement estimate reads a new chain long: in the second
# layout of the grade it gave 264.3 ps where extraction gave 230.7 ps. So the timing ECO, on extracted
# parasitics, sizes the chain's buffers again (trim_insertion_routed).

proc mean_late_arrival {clock} {
    if {!$::insertion_routed} { estimate_parasitics -placement }
    set pins [get_pins [all_registers -clock $clock -clock_pins]]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc root_buffer {clock} {
    set net [[$::block findBTerm $clock] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1} { error "clock insertion: $clock drives [llength $loads] cells, not one root buffer" }
    return [lindex $loads 0]
}

# A buffer behind the root buffer, which takes over all of the root's loads.
proc add_chain_buffer {clock index master} {
    set root [root_buffer $clock]
    set root_net [[$root findITerm Y] getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${clock}_insertion_buffer_$index]
    set net [odb::dbNet_create $::block ${clock}_insertion_$index]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_chain {clock} {
    set names [lsort -dictionary -decreasing [lmap inst [$::block getInsts] {
        expr {[string match ${clock}_insertion_buffer_* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    foreach name $names {
        set buffer [$::block findInst $name]
        set net [[$buffer findITerm Y] getNet]
        set input [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set chain_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The size among the given that puts the clock's mean nearest the target.
proc best_of {inst sizes clock target} {
    set best {}
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set miss [expr {abs([mean_late_arrival $clock] - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $size $miss] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}

proc insertion_targets {} {
    set targets {}
    foreach item $::env(CLOCK_INSERTION) {
        if {![regexp {^(\w+)=([\d.]+)/([\d.]+)$} $item -> clock target target_fast]} {
            error "clock insertion: cannot read $item"
        }
        lappend targets [list $clock $target $target_fast]
    }
    return $targets
}

# At the clock tree, on the placement estimate.
proc trim_insertion {} {
    set ::insertion_routed 0
    foreach item [insertion_targets] {
        lassign $item clock target target_fast
        set before [mean_late_arrival $clock]
        set added 0
        if {$before < $target} {
            # Buffers of the middle size go in while the mean stays short by more than half a stage, and
            # the last one then takes the size that comes nearest.
            set stage 0.0
            while {$added < 12} {
                set now [mean_late_arrival $clock]
                if {$added > 0} { set stage [expr {($now - $before) / $added}] }
                if {$target - $now <= max($stage / 2, 2.0)} break
                set last [add_chain_buffer $clock $added BUFx8_ASAP7_75t_L]
                incr added
            }
            if {$added > 0} { best_of $last $::chain_sizes $clock $target }

            # A chain that leaves the clock further from its target than none comes out again.
            if {$added > 0 && abs([mean_late_arrival $clock] - $target) >= abs($before - $target)} {
                remove_chain $clock
                set added 0
            }
        } else {
            trim_root $clock $target
        }
        puts [format "clock insertion %s: %.1f ps at SS before, %.1f ps after, aim %.1f ps (FF %.1f ps), %d buffers added" \
            $clock $before [mean_late_arrival $clock] $target $target_fast $added]
    }
}

proc trim_root {clock target} {
    set root [root_buffer $clock]
    best_of $root $::root_sizes $clock $target
    set below [lmap iterm [[[$root findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $below] == 1} { best_of [lindex $below 0] $::root_sizes $clock $target }

    # A layout that sets CLOCK_TRIM_LEVELS also sizes the first buffers that branch below the root, all
    # alike, which takes more from the slow corner than from the fast one.
    if {[info exists ::env(CLOCK_TRIM_LEVELS)]} {
        while {[llength $below] == 1} {
            set below [lmap iterm [[[[lindex $below 0] findITerm Y] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
            }]
        }
        set buffers [lmap inst $below { expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : [continue]} }]
        puts "clock insertion $clock: [llength $buffers] buffers below the root's chain sized alike"
        set best {}
        foreach size $::root_sizes {
            foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster $size] }
            set miss [expr {abs([mean_late_arrival $clock] - $target)}]
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $size $miss] }
        }
        foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]] }
    }
}

# On the routed layout, over extracted parasitics. Only sizes change, so the wires stay and the timer's
# figures hold until the changed cells are routed again. The chain's buffers are sized in turn, twice,
# since the kit's buffer delays do not follow their drive strengths.
proc trim_insertion_routed {} {
    set ::insertion_routed 1
    foreach item [insertion_targets] {
        lassign $item clock target target_fast
        set before [mean_late_arrival $clock]
        set chain [lsort [lmap inst [$::block getInsts] {
            expr {[string match ${clock}_insertion_buffer_* [$inst getName]] ? $inst : [continue]}
        }]]
        if {[llength $chain]} {
            foreach pass {first second} {
                foreach buffer $chain { best_of $buffer [concat $::chain_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}] $clock $target }
            }
        } elseif {$before > $target} {
            trim_root $clock $target
        }
        puts [format "clock insertion %s on the routed layout: %.1f ps at SS before, %.1f ps after, aim %.1f ps (FF %.1f ps)" \
            $clock $before [mean_late_arrival $clock] $target $target_fast]
    }
}
