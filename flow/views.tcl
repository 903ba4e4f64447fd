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
# The tool's abstract gives the pins. Its obstructions are drawn again: each layer is covered over the
# L alone, so the notch stays free for the DMA block, and M7 leaves every reserved track open between the
# block's own wires on the tracks beside it.
proc um_text {value} { format %.3f [expr {$value / double($::dbu)}] }
proc rect_text {x0 y0 x1 y1} { return "     RECT [um_text $x0] [um_text $y0] [um_text $x1] [um_text $y1] ;" }

set raw $view_dir/hkc_abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# The database keeps the notch as the one placement blockage of its own, at the lower right of the die.
set die [$block getDieArea]
set notches [lmap blockage [$block getBlockages] { expr {[$blockage isSystemReserved] ? [$blockage getBBox] : [continue]} }]
if {[llength $notches] != 1} {
    error "the die is not an L: [llength $notches] notches"
}
set notch [lindex $notches 0]
if {[$notch xMax] != [$die xMax] || [$notch yMin] != [$die yMin]} {
    error "the notch is not at the lower right of the die"
}
set left [$die xMin]
set bottom [$die yMin]
set right [$die xMax]
set top [$die yMax]
set notch_x [$notch xMin]
set notch_y [$notch yMax]
set arms [list [list $left $notch_y $right $top] [list $left $bottom $notch_x $notch_y]]

set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set opening [expr {$m7_pitch - [$m7 getWidth] / 2}]
set reserved {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i 4} {
    lappend reserved [lindex $m7_tracks $i]
}

set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions "    LAYER [$layer getName] ;"
    foreach arm $arms {
        lassign $arm x0 y0 x1 y1
        if {[$layer getName] ne "M7"} {
            lappend obstructions [rect_text $x0 $y0 $x1 $y1]
            continue
        }
        set from $x0
        foreach x $reserved {
            if {$x - $opening > $from} {
                lappend obstructions [rect_text $from $y0 [expr {min($x - $opening, $x1)}] $y1]
            }
            set from [expr {$x + $opening}]
            if {$from >= $x1} break
        }
        if {$from < $x1} {
            lappend obstructions [rect_text $from $y0 $x1 $y1]
        }
    }
}

set source [open $raw]
set text [read $source]
close $source
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
    error "no obstruction section in $raw"
}
set text "[string range $text 0 $start]  OBS\n[join $obstructions \n][string range $text $end end]"
set target [open $view_dir/hkc.lef w]
puts -nonewline $target $text
close $target
file delete $raw
puts "abstract: [llength $reserved] reserved M7 tracks left open, L of [um_text $right] x [um_text $top] um"
