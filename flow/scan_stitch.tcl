# Sourced by place.tcl after the first global placement. Chains are stitched by location, each within
# one clock domain: 15 on clk (scan_in/scan_out 0 to 14) and one on s_axi_aclk (15).
set chain_ports {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} s_axi_aclk {15}}

# The clock port that reaches a flop, through clock gates and buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach pin {CLK A} {
            set candidate [$driver findITerm $pin]
            if {$candidate ne "NULL"} { set input $candidate; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_ports $source]} {
        error "[$inst getName] is clocked from '$source', which has no chain"
    }
    dict lappend flops_by_clock $source $inst
}

# Flops are cut into vertical stripes of equal count, one stripe a chain. Each stripe is walked up and
# down in columns about 5 um wide, toward its scan_out pin on the south edge, and its last column runs
# south, so that the chain ends near that pin.
proc pin_x {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc order_stripe {flops end_x} {
    set column_width [um 5.0]
    set columns {}
    set x_sum 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend columns [expr {$x / $column_width}] [list $y $inst]
        incr x_sum $x
    }
    set toward_pin [expr {$x_sum / [llength $flops] > $end_x ? "-decreasing" : "-increasing"}]
    set remaining [dict size $columns]
    set order {}
    foreach column [lsort -integer $toward_pin [dict keys $columns]] {
        incr remaining -1
        set direction [expr {$remaining % 2 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 0 [dict get $columns $column]] {
            lappend order [lindex $entry 1]
        }
    }
    return $order
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low. The port moves onto the last flop's output net, and the tie cell and port
# buffer that drove it go once nothing else reads them.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}

proc drive_scan_out {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unread $old
    }
    $bterm connect $net
}

set chain_report {}
dict for {clock chains} $chain_ports {
    set flops [dict get $flops_by_clock $clock]
    set by_x [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
    set flops [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
    set count [llength $flops]
    set chain_count [llength $chains]
    foreach chain $chains index [lsearch -all $chains *] {
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set previous [port_net scan_in\[$chain\]]
        foreach inst [order_stripe [lrange $flops $first $last] [pin_x scan_out\[$chain\]]] {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
                $output connect $previous
            }
        }
        drive_scan_out scan_out\[$chain\] $previous
        lappend chain_report [format "chain %2d on %s: %d flops" $chain $clock [expr {$last - $first + 1}]]
    }
}
puts [join $chain_report \n]
