# CLOCK INSERTION
# Sourced by cts.tcl when CLOCK_INSERTION is set, as CLOCK=SS/FF pairs of mean insertion delays in ps. A
# layout that takes another's place in the chip keeps that layout's insertion delays, because the chip
# balances its clock branches to them and every port budget counts from them. A clock that comes early
# gets a chain of buffers behind its root buffer, and one that comes late gets larger root buffers. Each
# change moves every register of the clock alike, so skew and the port window stay as built. The step
# aims at the mean late arrival at SS on the placement estimate. The FF figure follows, since the chain's
# buffers scale between corners as the tree's do, and the skew check measures both after extraction.

proc mean_late_arrival {clock} {
    estimate_parasitics -placement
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
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${clock}_insertion_$index]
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

foreach item $::env(CLOCK_INSERTION) {
    if {![regexp {^(\w+)=([\d.]+)/([\d.]+)$} $item -> clock target target_fast]} {
        error "clock insertion: cannot read $item"
    }
    set before [mean_late_arrival $clock]
    set added 0
    if {$before < $target} {
        # Buffers of the middle size go in while the mean stays short by more than half a stage, and the
        # last one then takes the size that comes nearest.
        set stage 0.0
        while {$added < 12} {
            set now [mean_late_arrival $clock]
            if {$added > 0} { set stage [expr {($now - $before) / $added}] }
            if {$target - $now <= max($stage / 2, 2.0)} break
            set last [add_chain_buffer $clock $added BUFx8_ASAP7_75t_L]
            incr added
        }
        if {$added > 0} { best_of $last $chain_sizes $clock $target }
    } else {
        set root [root_buffer $clock]
        best_of $root $root_sizes $clock $target
        set below [lmap iterm [[[$root findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
        }]
        if {[llength $below] == 1} { best_of [lindex $below 0] $root_sizes $clock $target }
    }
    puts [format "clock insertion %s: %.1f ps at SS before, %.1f ps after, aim %.1f ps (FF %.1f ps), %d buffers added" \
        $clock $before [mean_late_arrival $clock] $target $target_fast $added]
}
