# SPARE CELLS
# Sourced by place.tcl after global placement when SPARE_AREA_PCT or SPARE_REACH_UM is set. Sets of spare
# gates and a scan flop, each with a tie cell that holds every input low, stand on a lattice over the
# core, so that a later fix can be made in metal alone. With SPARE_AREA_PCT their area is about that
# percent of the cell area. With SPARE_REACH_UM the sets are as few as leave no part of the rows farther
# than that from a set, channels between the SRAMs included.
# The gates and ties are fixed against repair. The flop is left free, since the tree builder stops on
# a fixed register; with its clock tied low no tree reaches it.
set spare_masters {
    INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
    OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^TAPCELL} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set set_area [master_area $spare_tie]
foreach name $spare_masters {
    set set_area [expr {$set_area + [master_area $name]}]
}

# Lattice sites on the rows, which cover the L-shaped core, and clear of the macros and their halos.
set core [$block getCoreArea]
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc inside {boxes x y margin} {
    foreach box $boxes {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

# Every member of a set starts at the set's site, and legalization spreads them.
set spare_cells 0
proc place_spare_set {index x y} {
    global block spare_masters spare_tie spare_cells
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    set members [list $tie]
    foreach name $spare_masters {
        set kind [lindex [split $name _] 0]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${index}_$kind]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        if {![[$cell getMaster] isSequential]} { $cell setDoNotTouch 1 }
        lappend members $cell
        incr spare_cells
    }
    foreach cell $members {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

if {[info exists ::env(SPARE_REACH_UM)]} {
    # REACH LATTICE
    # The rows are sampled on a grid, one sample for each grid square that a row touches, so that every
    # point of a row lies within half a square's diagonal of a sample. A set covers the samples within
    # the reach less that half diagonal and a margin for the legalizer's moves (3 um).
    set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
    set sample_step [um 2]
    set half_diagonal [expr {$sample_step / sqrt(2)}]
    set legalization_margin [um 3]
    set radius [expr {$reach - $legalization_margin - $half_diagonal}]
    if {$radius < $sample_step} { error "SPARE_REACH_UM $::env(SPARE_REACH_UM) leaves no covering radius" }

    # Grid squares touched by a row, and the row spans of each row band
    set x0 [$core xMin]
    set y0 [$core yMin]
    set row_height [[lindex $row_boxes 0] dy]
    set row_base [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]
    foreach box $row_boxes {
        lappend spans([expr {([$box yMin] - $row_base) / $row_height}]) [list [$box xMin] [$box xMax]]
        for {set iy [expr {([$box yMin] - $y0) / $sample_step}]} {$iy <= ([$box yMax] - 1 - $y0) / $sample_step} {incr iy} {
            for {set ix [expr {([$box xMin] - $x0) / $sample_step}]} {$ix <= ([$box xMax] - 1 - $x0) / $sample_step} {incr ix} {
                set touched($ix,$iy) 1
            }
        }
    }
    proc on_row {x y} {
        set band [expr {($y - $::row_base) / $::row_height}]
        if {![info exists ::spans($band)]} { return 0 }
        foreach span $::spans($band) {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
        }
        return 0
    }

    # Samples at the squares' centres, and candidate sites every other square on a row and 3 um clear of
    # the macros, as the area lattice keeps them
    set samples 0
    set candidates {}
    for {set iy 0} {$iy <= [$core dy] / $sample_step} {incr iy} {
        for {set ix 0} {$ix <= [$core dx] / $sample_step} {incr ix} {
            if {![info exists touched($ix,$iy)]} continue
            set sample($ix,$iy) $samples
            set sample_square($samples) [list $ix $iy]
            set x [expr {$x0 + $ix * $sample_step + $sample_step / 2}]
            set y [expr {$y0 + $iy * $sample_step + $sample_step / 2}]
            set sample_place($samples) [list $x $y]
            incr samples
            if {$ix % 2 || $iy % 2 || ![on_row $x $y] || [inside $macro_boxes $x $y [um 3]]} continue
            lappend candidates [list $ix $iy]
        }
    }
    if {$samples == 0 || [llength $candidates] == 0} { error "no rows to place spare sets on" }

    # Samples that each candidate covers
    set offsets {}
    set span [expr {int($radius / $sample_step)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
        for {set dx -$span} {$dx <= $span} {incr dx} {
            if {($dx * $dx + $dy * $dy) * $sample_step * $sample_step <= $radius * $radius} { lappend offsets $dx $dy }
        }
    }
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] ix iy
        set cover($index) {}
        foreach {dx dy} $offsets {
            set key [expr {$ix + $dx}],[expr {$iy + $dy}]
            if {![info exists sample($key)]} continue
            lappend cover($index) $sample($key)
            lappend reached_by($sample($key)) $index
        }
        set gain($index) [llength $cover($index)]
    }

    # The uncovered sample that the fewest candidates reach is taken first, by the candidate that reaches
    # it and covers the most samples still uncovered. Corners and channel ends are so covered first, which
    # takes fewer sets than a plain greedy cover.
    set order {}
    for {set id 0} {$id < $samples} {incr id} {
        if {![info exists reached_by($id)]} {
            error "the row sample at ([join $sample_place($id) {, }]) is out of reach of every candidate site"
        }
        lappend order [list $id [llength $reached_by($id)]]
    }
    set chosen {}
    foreach entry [lsort -integer -index 1 $order] {
        set id [lindex $entry 0]
        if {[info exists covered($id)]} continue
        set best [lindex $reached_by($id) 0]
        foreach index $reached_by($id) {
            if {$gain($index) > $gain($best)} { set best $index }
        }
        lappend chosen $best
        foreach newly $cover($best) {
            if {[info exists covered($newly)]} continue
            set covered($newly) 1
            foreach index $reached_by($newly) { incr gain($index) -1 }
        }
    }
    set greedy_sets [llength $chosen]

    # Sets that others cover wholly, latest first
    foreach id [array names covered] { set covering($id) 0 }
    foreach index $chosen {
        foreach id $cover($index) { incr covering($id) }
    }
    foreach index [lreverse $chosen] {
        set needed 0
        foreach id $cover($index) {
            if {$covering($id) < 2} { set needed 1; break }
        }
        if {$needed} continue
        foreach id $cover($index) { incr covering($id) -1 }
        set chosen [lsearch -all -inline -not -exact $chosen $index]
    }

    # Two sets whose own samples one candidate covers are replaced by that candidate, until no pair is.
    proc covers {index id} {
        lassign [lindex $::candidates $index] ix iy
        lassign $::sample_square($id) sx sy
        expr {(($ix - $sx) ** 2 + ($iy - $sy) ** 2) * $::sample_step ** 2 <= $::radius ** 2}
    }
    set merging 1
    while {$merging} {
        set merging 0
        foreach first $chosen {
            foreach second $chosen {
                if {$second <= $first} continue
                foreach id [concat $cover($first) $cover($second)] { incr covering($id) -1 }
                array unset alone
                foreach id [concat $cover($first) $cover($second)] {
                    if {$covering($id) == 0} { set alone($id) 1 }
                }
                set replacement ""
                if {[array size alone] > 0} {
                    set ids [array names alone]
                    foreach index $reached_by([lindex $ids 0]) {
                        set all 1
                        foreach id $ids {
                            if {![covers $index $id]} { set all 0; break }
                        }
                        if {$all} { set replacement $index; break }
                    }
                }
                if {$replacement eq ""} {
                    foreach id [concat $cover($first) $cover($second)] { incr covering($id) }
                    continue
                }
                foreach id $cover($replacement) { incr covering($id) }
                set chosen [lsearch -all -inline -not -regexp $chosen "^($first|$second)\$"]
                lappend chosen $replacement
                set merging 1
                break
            }
            if {$merging} break
        }
    }

    # Sets are numbered row by row from the lower left.
    set sites {}
    foreach index $chosen {
        lassign [lindex $candidates $index] ix iy
        lappend sites [list [expr {$x0 + $ix * $sample_step + $sample_step / 2}] [expr {$y0 + $iy * $sample_step + $sample_step / 2}]]
    }
    set sites [lsort -integer -index 0 $sites]
    set sites [lsort -integer -index 1 $sites]
    set spare_sets [llength $sites]
    for {set index 0} {$index < $spare_sets} {incr index} {
        lassign [lindex $sites $index] x y
        place_spare_set $index $x $y
    }

    # Largest distance from a sample to its nearest site, before legalization
    set largest 0.0
    set worst {0 0}
    for {set id 0} {$id < $samples} {incr id} {
        lassign $sample_place($id) x y
        set nearest 1e30
        foreach site $sites {
            set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $largest} {
            set largest $nearest
            set worst [list $x $y]
        }
    }
    set lattice_note [format "reach %.1f um: %d sets (greedy %d), radius %.1f um over %d samples on a %.1f um grid, largest distance %.1f um at (%.1f, %.1f) before legalization" \
        $::env(SPARE_REACH_UM) $spare_sets $greedy_sets [expr {$radius / $dbu}] $samples [expr {$sample_step / double($dbu)}] \
        [expr {$largest / $dbu}] [expr {[lindex $worst 0] / double($dbu)}] [expr {[lindex $worst 1] / double($dbu)}]]
} else {
    # AREA LATTICE
    set spare_sets [expr {int(round($::env(SPARE_AREA_PCT) / 100.0 * $cell_area / $set_area))}]

    proc lattice {step} {
        set sites {}
        set core $::core
        for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {set y [expr {$y + $step}]} {
            for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {set x [expr {$x + $step}]} {
                if {![inside $::row_boxes $x $y 0] || [inside $::macro_boxes $x $y [um 3]]} continue
                lappend sites [list [expr {int($x)}] [expr {int($y)}]]
            }
        }
        return $sites
    }

    # The step shrinks until the lattice holds enough sites.
    set step [expr {sqrt(double([$core dx]) * [$core dy] / $spare_sets)}]
    set sites [lattice $step]
    while {[llength $sites] < $spare_sets} {
        set step [expr {$step * 0.95}]
        set sites [lattice $step]
    }
    set stride [expr {double([llength $sites]) / $spare_sets}]

    for {set index 0} {$index < $spare_sets} {incr index} {
        lassign [lindex $sites [expr {int($index * $stride)}]] x y
        place_spare_set $index $x $y
    }
    set lattice_note [format "lattice step %.1f um" [expr {$step / double($dbu)}]]
}
global_connect
puts [format "spare cells: %d sets of %d cells and a tie, %.1f um2 (%.2f%% of %.1f um2 of cells), %s" \
    $spare_sets [llength $spare_masters] [expr {$spare_sets * $set_area}] \
    [expr {100.0 * $spare_sets * $set_area / $cell_area}] $cell_area $lattice_note]
