# Sourced by floorplan.tcl once the macros, rows and taps are in place.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS
# M9 straps are centred between two reserved M7 tracks and repeat on a multiple of four M7 pitches, so
# that the via stacks under them land their M7 pads on free tracks only. VDD and VSS straps stand
# 3.33 um apart, which puts both nets over every macro, the 8.36 um register files included.
set m7_pitch 0.064
set reserved_pitch [expr {4 * $m7_pitch}]
set m9_width 1.2
set m9_spacing [expr {13 * $reserved_pitch}]
set m9_centre [expr {[lindex $reserved_m7 0] + $reserved_pitch / 2}]
while {$m9_centre - $m9_width / 2 < $core_margin} {
    set m9_centre [expr {$m9_centre + $reserved_pitch}]
}

# M8 runs parallel to the rails, so an M8 strap over a rail would cut that rail off from M9. Each M8
# strap is thin and runs along the middle of a row, clear of the stack pads on the rails either side.
set m8_width 0.064
set m8_pitch [expr {8 * $row_height}]
set m8_offset [expr {$row_height / 2}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -pitch [expr {2 * $m9_spacing}] \
    -offset [expr {$m9_centre - $core_margin}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

# VIA STACKS
# The stacks from M9 to the rails and to the SRAMs' M4 supply pins are made in a second pass over the
# finished straps. In one pass, the grid builder takes the bands between M8 straps for unconnected
# channels and stops. Two columns of cuts keep each stack's M7 pad within the three free tracks. The cut
# pitch is the one that V8 needs, which also keeps V6 cuts at the deck's spacing.
set stack_columns 2
set stack_cut_pitch 0.114
pdngen -reset
define_pdn_grid -existing -name stacks
add_pdn_connect -grid stacks -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch
add_pdn_connect -grid stacks -layers {M4 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch
pdngen

# RESERVED TRACKS UNDER THE GRID
# A stack where a strap covers only the end of a rail or of an SRAM supply pin is centred on that
# overlap instead of the strap, and its M7 pad can reach a reserved track. Such stacks are removed
# whole, with the small metal patches between their cuts. Each rail and pin keeps its other stacks,
# which check_power_grid confirms.
set m7_half_width [expr {[$m7 getWidth] / 2}]
set first_reserved [um [lindex $reserved_m7 0]]
set reserved_step [um $reserved_pitch]
proc on_reserved_track {x_min x_max} {
    set k [expr {($x_max + $::m7_half_width - $::first_reserved - 1) / $::reserved_step}]
    set centre [expr {$::first_reserved + $k * $::reserved_step}]
    expr {$centre + $::m7_half_width > $x_min && $centre - $::m7_half_width < $x_max}
}

set removed_stacks 0
set stack_reach [um 0.3]
foreach net_name {VDD VSS} {
    set vias {}
    set bad {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getDX] < $stack_reach && [$box getDY] < $stack_reach} { lappend vias $box }
                continue
            }
            lappend vias $box
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
                if {[on_reserved_track [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]} {
                    dict lappend bad [expr {$y / $stack_reach}] [list $x $y]
                }
            }
        }
    }
    foreach box $vias {
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
        } else {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set row [expr {$y / $stack_reach}]
        foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $bad $key]} continue
            foreach spot [dict get $bad $key] {
                lassign $spot bad_x bad_y
                if {abs($x - $bad_x) <= $stack_reach && abs($y - $bad_y) <= $stack_reach} {
                    set doomed 1
                }
            }
        }
        if {[info exists doomed]} {
            odb::dbSBox_destroy $box
            incr removed_stacks
            unset doomed
        }
    }
}
puts "vias removed from stacks under reserved M7 tracks: $removed_stacks"

# STACKS OVER THE REGISTER FILES
# A register file draws 8.4 mW in the workload through its 44 M4 stripes a net, and one stack of two cuts
# (one on V5) a stripe and strap left 2.2% of static drop at u_row_ram0. Where a strap crosses a register
# file whole, each stack on a stripe gets a copy one reserved pitch to either side, so that its M7 pad also
# falls between reserved tracks. The copies end on M9 with an enclosure that keeps them inside the strap,
# and take the metal patches that the grid builder left on the stack for minimum area and width.
set regfile_boxes [lmap inst $placed_macros {
    expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getBBox] : [continue]}
}]
set stripe_inset [um 0.048]
set full_strap [um $m9_width]
set copy_half_width [um [expr {$m9_width / 2 - $reserved_pitch}]]
proc via_of {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    return $via
}
proc narrow_top {via} {
    set name "[$via getName]_narrow"
    set narrow [$::block findVia $name]
    if {$narrow ne "NULL"} { return $narrow }
    set params [$via getViaParams]
    set cut_span [expr {[$params getNumCutCols] * [$params getXCutSize] + ([$params getNumCutCols] - 1) * [$params getXCutSpacing]}]
    $params setXTopEnclosure [expr {$::copy_half_width - $cut_span / 2}]
    set narrow [odb::dbVia_create $::block $name]
    $narrow setViaGenerateRule [$via getViaGenerateRule]
    $narrow setViaParams $params
    return $narrow
}

set added_stacks 0
foreach net_name {VDD VSS} {
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
            } elseif {[$box getDX] < $stack_reach && [$box getDY] < $stack_reach} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            dict lappend stacks "$x $y" $box
        }
    }
    dict for {spot boxes} $stacks {
        lassign $spot x y
        set vias [lmap box $boxes { expr {[$box isVia] ? $box : [continue]} }]
        set layers [lmap box $vias { [[via_of $box] getBottomLayer] getName }]
        if {"M4" ni $layers || "M8" ni $layers} continue
        set top [lindex $vias [lsearch $layers M8]]
        set top_width 0
        foreach shape [[via_of $top] getBoxes] {
            if {[[$shape getTechLayer] getName] eq "M9"} { set top_width [expr {[$shape xMax] - [$shape xMin]}] }
        }
        if {$top_width != $full_strap} continue
        set inside {}
        foreach bbox $regfile_boxes {
            if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} { set inside $bbox }
        }
        if {$inside eq ""} continue
        foreach offset [list [expr {-$reserved_step}] $reserved_step] {
            set copy_x [expr {$x + $offset}]
            set pad [um 0.08]
            if {$copy_x - $pad < [$inside xMin] + $stripe_inset || $copy_x + $pad > [$inside xMax] - $stripe_inset} continue
            foreach box $boxes {
                if {![$box isVia]} {
                    odb::dbSBox_create [$box getSWire] [$box getTechLayer] [expr {[$box xMin] + $offset}] [$box yMin] \
                        [expr {[$box xMax] + $offset}] [$box yMax] DRCFILL
                    continue
                }
                set via [via_of $box]
                if {[[$via getBottomLayer] getName] eq "M8"} { set via [narrow_top $via] }
                odb::dbSBox_create [$box getSWire] $via $copy_x $y STRIPE
            }
            incr added_stacks
        }
    }
}
puts "stacks added over register files: $added_stacks"

# RAIL FEEDS
# A layout that sets RAIL_FEEDS gives each rail a second feed between the M9 straps of its own net. Every
# stack column of one net gains a stack, up to M8, on each rail of the other net that it crosses, and an
# M8 strap over every rail carries the current from the M9 crossings of its own net to these stacks. The
# rails are fed every 3.3 um in place of 6.7 um. The new stacks stand in columns that the other net's
# stacks already take on the vertical layers, so they close few routing tracks, and M8 carries no signal.
if {[info exists ::env(RAIL_FEEDS)]} {
    set rail_pitch [um $row_height]
    set rail_strap_half [um [expr {$m8_width / 2}]]

    # Rails by net: M2 followpin boxes, keyed by their centre line.
    set rails {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box getDY] > [um 0.05]} continue
                dict lappend rails $net_name [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    proc on_rail {rails_of_net x y} {
        foreach rail $rails_of_net {
            lassign $rail rail_y x_min x_max
            if {$rail_y == $y && $x > $x_min + [um 0.3] && $x < $x_max - [um 0.3]} { return 1 }
        }
        return 0
    }

    # Stacks from a rail to M9, by net and spot, with their boxes.
    set rail_stacks {}
    foreach net_name {VDD VSS} {
        set spots {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                } elseif {[$box getDX] < $stack_reach && [$box getDY] < $stack_reach} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    continue
                }
                dict lappend spots "$x $y" $box
            }
        }
        dict for {spot boxes} $spots {
            set layers [lmap box $boxes { expr {[$box isVia] ? [[[via_of $box] getBottomLayer] getName] : [continue]} }]
            if {"M2" in $layers && "M8" in $layers} { dict set rail_stacks $net_name $spot $boxes }
        }
    }

    # A stack of the same net already near the spot would leave its metal patches too close to the new ones.
    set stack_rows {}
    dict for {net_name stacks} $rail_stacks {
        foreach spot [dict keys $stacks] {
            lassign $spot x y
            dict lappend stack_rows "$net_name $y" $x
        }
    }
    proc stack_near {net_name x y} {
        if {![dict exists $::stack_rows "$net_name $y"]} { return 0 }
        foreach stack_x [dict get $::stack_rows "$net_name $y"] {
            if {abs($stack_x - $x) < [um 0.6]} { return 1 }
        }
        return 0
    }

    set fed 0
    foreach {net_name other} {VDD VSS VSS VDD} {
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        dict for {spot boxes} [dict get $rail_stacks $other] {
            lassign $spot x y
            foreach step [list [expr {-$rail_pitch}] $rail_pitch] {
                set rail_y [expr {$y + $step}]
                if {![on_rail [dict get $rails $net_name] $x $rail_y]} continue
                if {[stack_near $net_name $x $rail_y]} continue
                foreach box $boxes {
                    if {[$box isVia]} {
                        set via [via_of $box]
                        if {[[$via getBottomLayer] getName] eq "M8"} continue
                        odb::dbSBox_create $swire $via $x $rail_y STRIPE
                    } elseif {[[$box getTechLayer] getName] ni {M8 M9}} {
                        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $step}] \
                            [$box xMax] [expr {[$box yMax] + $step}] DRCFILL
                    }
                }
                dict lappend stack_rows "$net_name $rail_y" $x
                incr fed
            }
        }
    }

    set m8 [$tech findLayer M8]
    set straps 0
    foreach net_name {VDD VSS} {
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        foreach rail [dict get $rails $net_name] {
            lassign $rail rail_y x_min x_max
            odb::dbSBox_create $swire $m8 $x_min [expr {$rail_y - $rail_strap_half}] $x_max \
                [expr {$rail_y + $rail_strap_half}] STRIPE
            incr straps
        }
    }
    puts "rail feeds: $fed stacks to M8, $straps M8 straps over the rails"
}
