source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set view_dir $build_dir/views
file mkdir $view_dir
set view $::env(VIEW)

# CONSTRAINTS AND PARASITICS
# A timing view is written over the functional constraints without their driving cells, which would add
# the clock port's driver to every arc. The hand-off constraints are written over the full ones.
set spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_spef $spef
if {$view eq "liberty"} {
    read_sdc $::env(VIEW_SDC)
} else {
    read_sdc $::env(SDC_FILE)
}
read_spef $spef

# TIMING VIEW
if {$view eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    write_timing_model -library_name hkc_$corner -cell_name hkc $view_dir/hkc_$corner.lib
    report_checks -path_delay min_max -digits 1 > $view_dir/hkc_$corner.timing.rpt
}

# CONSTRAINTS VIEW
if {$view in {sdc abstract}} {
    write_sdc -digits 3 $view_dir/hkc_$::env(VIEW_MODE).sdc
}
if {$view ne "abstract"} {
    exit
}

# LEF ABSTRACT
# The abstract is written from the database. Every routing and cut layer up to M9, the block's top
# layer, is obstructed over the L alone, so the notch stays free for the DMA block and the layers above
# M9 stay free for the chip. Each pin opens a window in the obstruction of its own layer.
proc um_text {value} { format %.3f [expr {$value / double($::dbu)}] }
proc rect_line {indent rect} {
    lassign $rect x0 y0 x1 y1
    return "$indent  RECT [um_text $x0] [um_text $y0] [um_text $x1] [um_text $y1] ;"
}
proc region {rects} {
    set region [odb::newSetFromRect {*}[lindex $rects 0]]
    foreach rect [lrange $rects 1 end] {
        set region [odb::orSet $region [odb::newSetFromRect {*}$rect]]
    }
    return $region
}

# Rectangles are sorted by x and then y, so that the same layout always gives the same text.
proc region_rects {region} {
    set rects [lmap rect [odb::getRectangles $region] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }]
    lsort -integer -index 0 [lsort -integer -index 1 $rects]
}

# The database keeps the notch as the one placement blockage of its own, at the lower right of the die.
set die [$block getDieArea]
set notches [lmap blockage [$block getBlockages] { expr {[$blockage isSystemReserved] ? [$blockage getBBox] : [continue]} }]
if {[llength $notches] != 1} {
    error "the die is not an L: [llength $notches] notches"
}
set notch [lindex $notches 0]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$notch xMax] != [$die xMax] || [$notch yMin] != 0} {
    error "the die does not start at the origin or the notch is not at its lower right"
}
set right [$die xMax]
set top [$die yMax]
set outline [region [list [list 0 [$notch yMax] $right $top] [list 0 0 [$notch xMin] [$notch yMax]]]]

# PINS
# A window reaches 0.1 um past its pin on every side, which is more than the wide-metal spacing (72 nm)
# and the end-of-line keep-out (50 nm) of M4 to M7, so a wire on the pin's track can end on the pin.
set clearance [expr {round(0.1 * $dbu)}]
set signal_names [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
set supply_names [lsort [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getName] : [continue]}
}]]
set pin_lines {}
set windows [dict create]
foreach name [concat $signal_names $supply_names] {
    set bterm [$block findBTerm $name]
    set shapes [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;" "    PORT"
    foreach layer_name [lsort [dict keys $shapes]] {
        lappend pin_lines "      LAYER $layer_name ;"
        foreach rect [region_rects [region [dict get $shapes $layer_name]]] {
            lappend pin_lines [rect_line "      " $rect]
            lassign $rect x0 y0 x1 y1
            set touching [odb::newSetFromRect [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]
            if {[odb::getRectangles [odb::subtractSet $touching $outline]] eq ""} {
                error "pin $name is not on the die's edge, so no window can reach it"
            }
            dict lappend windows $layer_name [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
    lappend pin_lines "    END" "  END $name"
}

# RESERVED M7 TRACKS
# Every fourth M7 track from the first is reserved, as in the floorplan. Each stays open over its width
# and the minimum spacing on either side, so the obstruction covers the three tracks in between. The
# block keeps its own M7 that far off the reserved tracks, so the obstruction is marked with the minimum
# width: the router would otherwise ask a wire on the track for the spacing of wide metal (72 nm).
set m7 [$tech findLayer M7]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set opening [expr {$m7_pitch - $m7_half_width}]
set reserved {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i 4} {
    set x [lindex $m7_tracks $i]
    if {$x + $m7_half_width > $right} break
    lappend reserved $x
    dict lappend windows M7 [list [expr {$x - $opening}] 0 [expr {$x + $opening}] $top]
}

# OBSTRUCTIONS
set obstruction_lines {}
set obstruction_count 0
set top_layer [[$tech findLayer M9] getNumber]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] > $top_layer} continue
    set name [$layer getName]
    set covered $outline
    if {[dict exists $windows $name]} {
        set covered [odb::subtractSet $outline [region [dict get $windows $name]]]
    }
    if {$name eq "M7"} {
        lappend obstruction_lines "    LAYER M7 DESIGNRULEWIDTH [um_text [$m7 getWidth]] ;"
    } else {
        lappend obstruction_lines "    LAYER $name ;"
    }
    foreach rect [region_rects $covered] {
        lappend obstruction_lines [rect_line "    " $rect]
        incr obstruction_count
    }
}

# The outline goes on the OVERLAP layer, which the kit's technology LEF leaves commented out: the chip's
# technology LEF must define it. It comes last, because a reader that lacks the layer drops every
# obstruction after it.
set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
    format "%s %s" [um_text [lindex $point 0]] [um_text [lindex $point 1]]
}]
lappend obstruction_lines "    LAYER OVERLAP ;" "      POLYGON [join $corners] ;"

set lines [list \
    "# Generated by make views (flow/views.tcl) from the final layout." \
    "VERSION 5.8 ;" \
    {BUSBITCHARS "[]" ;} \
    {DIVIDERCHAR "/" ;} \
    "" \
    "MACRO hkc" \
    "  CLASS BLOCK ;" \
    "  FOREIGN hkc 0 0 ;" \
    "  ORIGIN 0 0 ;" \
    "  SIZE [um_text $right] BY [um_text $top] ;"]
lappend lines {*}$pin_lines "  OBS" {*}$obstruction_lines "  END" "END hkc" "" "END LIBRARY"
set target [open $view_dir/hkc.lef w]
puts $target [join $lines \n]
close $target
puts "abstract: [llength $signal_names] signal pins, [llength $reserved] reserved M7 tracks open,\
    $obstruction_count obstruction rectangles"
