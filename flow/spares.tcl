# SPARE CELLS
# Sourced by place.tcl after global placement when SPARE_AREA_PCT is set. Sets of spare gates and a
# scan flop, each with a tie cell that holds every input low, stand on a lattice over the core, so that
# a later fix can be made in metal alone. Their area is about SPARE_AREA_PCT percent of the cell area.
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
set spare_sets [expr {int(round($::env(SPARE_AREA_PCT) / 100.0 * $cell_area / $set_area))}]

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

set spare_cells 0
for {set index 0} {$index < $spare_sets} {incr index} {
    lassign [lindex $sites [expr {int($index * $stride)}]] x y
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
global_connect
puts [format "spare cells: %d sets of %d cells and a tie, %.1f um2 (%.2f%% of %.1f um2 of cells), lattice step %.1f um" \
    $spare_sets [llength $spare_masters] [expr {$spare_sets * $set_area}] \
    [expr {100.0 * $spare_sets * $set_area / $cell_area}] $cell_area [expr {$step / double($dbu)}]]
