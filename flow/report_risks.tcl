set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set risks {}

# LAYOUT QUERIES
# Bounding box in um of a set of cells.
proc cell_box {cells} {
    if {[llength $cells] == 0} {
        error "no cells to place"
    }
    set boxes [lmap cell $cells { [sta::sta_to_db_inst $cell] getBBox }]
    list [um [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
        [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

proc box_text {box} {
    format "x %.1f to %.1f, y %.1f to %.1f um" {*}[lmap index {0 2 1 3} { lindex $box $index }]
}

# Mean centre in um of a set of cells.
proc cell_centre {cells} {
    set x 0.0
    set y 0.0
    foreach cell $cells {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [um [expr {$x / [llength $cells]}]] [um [expr {$y / [llength $cells]}]]
}

# Nets on the paths from one set of pins to another. Each net counts whole, with any branch to a scan input.
proc cone_nets {from_pins to_pins} {
    set fanin {}
    foreach pin [get_fanin -to $to_pins -flat] {
        dict set fanin $pin 1
    }
    set nets {}
    foreach pin [get_fanout -from $from_pins -flat] {
        if {![dict exists $fanin $pin]} continue
        set net [get_nets -of_objects $pin]
        if {$net ne "NULL"} { dict set nets [get_full_name $net] $net }
    }
    if {[dict size $nets] == 0} {
        error "no net between the [llength $from_pins] start pins and the [llength $to_pins] end pins"
    }
    dict values $nets
}

# Routed wire length per layer (dbu) of a set of nets, with the x extent of every M7 wire and M7 via shape.
proc net_routing {nets} {
    set lengths {}
    set m7_wires {}
    set m7_vias {}
    set wire_paths [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [[sta::sta_to_db_net $net] getWire]
        if {$wire eq "NULL"} {
            error "net [get_full_name $net] has no routing in the DEF"
        }
        $wire_paths begin $wire
        while {[$wire_paths getNextPath $wire_path]} {
            while {[$wire_paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set x [[$path_shape cget -point] getX]
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
                            lappend m7_vias [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
                        }
                    }
                } else {
                    set layer [[$shape getTechLayer] getName]
                    dict incr lengths $layer [$shape getLength]
                    if {$layer eq "M7"} {
                        lappend m7_wires [list [$shape xMin] [$shape xMax]]
                    }
                }
            }
        }
    }
    dict create lengths $lengths m7_wires $m7_wires m7_vias $m7_vias
}

# RESERVED M7 TRACKS
# Tracks 0, 4, 8 and so on of the block's M7 grid, each the track's centre line widened to the M7 width.
set m7_layer [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7_layer] getGridX]
set m7_half_width [expr {[$m7_layer getWidth] / 2}]
set reserved_tracks {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index 4} {
    lappend reserved_tracks [lindex $m7_tracks $index]
}

proc on_reserved_track {x_min x_max} {
    foreach track $::reserved_tracks {
        if {$track - $::m7_half_width < $x_max && $track + $::m7_half_width > $x_min} { return 1 }
    }
    return 0
}

# RISK 1: VALUE PATH
# The 512 value bits run from the eight stripe SRAMs in the north row through the stripe mux into the value
# register (e4), east into the transfer register (e5), into the reply register (e6) and out.
set value_srams [get_cells {u_valstore.u_value_ram*.u_macro}]
# Release 1.4 splits the value register into four 128-bit stripes, each behind its own clock gate.
set value_register [get_cells -quiet {u_valstore.cache_value[*]*}]
if {[llength $value_register] == 0} {
    set value_register [get_cells -quiet {u_valstore.value_register[*].value[*]*}]
}
set transfer_register [get_cells {u_egress.xfer_value[*]*}]
set reply_register {}
foreach cell [get_cells {u_egress.rsp_data[*]*}] {
    if {[regexp {rsp_data\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= 8 && $bit < 520} {
        lappend reply_register $cell
    }
}
set value_ports {}
foreach port [get_ports {rsp_data[*]}] {
    if {[regexp {rsp_data\[(\d+)\]} [get_full_name $port] -> bit] && $bit >= 8 && $bit < 520} {
        lappend value_ports $port
    }
}
foreach {name cells count} [list value_srams $value_srams 8 value_register $value_register 512 \
        transfer_register $transfer_register 512 reply_register $reply_register 512 value_ports $value_ports 512] {
    if {[llength $cells] != $count} {
        error "found [llength $cells] cells of $name, expected $count"
    }
}
set value_outputs [get_pins -of_objects $value_srams -filter "direction == output"]

set value_stages [list \
    "SRAM -> value register (e4)" $value_outputs $value_srams [pins_named $value_register D] $value_register \
    "value -> transfer register (e5)" [pins_named $value_register {Q QN}] $value_register \
        [pins_named $transfer_register D] $transfer_register \
    "transfer -> reply register (e6)" [pins_named $transfer_register {Q QN}] $transfer_register \
        [pins_named $reply_register D] $reply_register \
    "reply register -> rsp_data[519:8]" [pins_named $reply_register {Q QN}] $reply_register $value_ports {}]

lappend risks "B1. 512-bit value path from the stripe SRAMs to the reply registers on the east arm ($scene)"
lappend risks [format "%-34s %8s %6s  %-60s %5s %9s  %s" stage "slack ps" depth "dominant stage" nets "wire um" \
    "end cells at"]
set all_lengths {}
set m7_wires {}
set m7_vias {}
set value_nets {}
foreach {label from_pins from_cells to_pins end_cells} $value_stages {
    set figures [worst_path $label max -from $from_cells -to $to_pins]
    if {[llength $end_cells]} {
        set box [cell_box $end_cells]
        set place [format "x %.1f to %.1f, mean %.1f um" [lindex $box 0] [lindex $box 2] [lindex [cell_centre $end_cells] 0]]
    } else {
        set place "reply pins, east edge"
    }
    set nets [cone_nets $from_pins $to_pins]
    set routing [net_routing $nets]
    set length 0
    dict for {layer value} [dict get $routing lengths] {
        incr length $value
        dict incr all_lengths $layer $value
    }
    lappend m7_wires {*}[dict get $routing m7_wires]
    lappend m7_vias {*}[dict get $routing m7_vias]
    lappend value_nets {*}$nets
    lappend risks [format "%-34s %8s %6s  %-60s %5d %9.0f  %s" $label [format %+.1f [dict get $figures slack]] \
        [depth $figures] [dominant $figures] [llength $nets] [um $length] $place]
}

set total_length [tcl::mathop::+ {*}[dict values $all_lengths]]
set shares [lmap layer [lsort [dict keys $all_lengths]] {
    format "%s %.1f%%" $layer [expr {100.0 * [dict get $all_lengths $layer] / $total_length}]
}]
lappend risks "wire of the [llength $value_nets] value nets: [format %.0f [um $total_length]] um, [join $shares {, }]"

set m7_on_track {}
foreach wire $m7_wires {
    dict set m7_on_track [expr {([lindex $wire 0] + [lindex $wire 1]) / 2}] 1
}
set reserved_hits 0
foreach shape [concat $m7_wires $m7_vias] {
    incr reserved_hits [on_reserved_track {*}$shape]
}
set sram_box [cell_box $value_srams]
set reply_box [cell_box $reply_register]
set spanned 0
set crossed 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
    set track [lindex $m7_tracks $index]
    if {$track < [lindex $sram_box 0] * $dbu || $track > [lindex $reply_box 2] * $dbu} continue
    incr spanned
    if {$index % 4 == 0} { incr crossed }
}
lappend risks [format "the path spans x %.1f um (first stripe SRAM) to %.1f um (reply registers): %d M7 tracks, %d of them reserved (every 4th, pitch %.3f um)" \
    [lindex $sram_box 0] [lindex $reply_box 2] $spanned $crossed [um [expr {4 * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]]]
lappend risks [format "M7 of the value nets: %.1f um in %d wires on %d of the %d free tracks, %d via shapes; M7 shapes on reserved tracks: %d" \
    [um [expr {[dict exists $all_lengths M7] ? [dict get $all_lengths M7] : 0}]] [llength $m7_wires] [dict size $m7_on_track] \
    [expr {$spanned - $crossed}] [llength $m7_vias] $reserved_hits]
lappend risks ""

# RISK 2: TAG COMPARES
# Both key SRAMs feed only the two 128-bit compares, which end in the TAG registers and the commit way.
set key_srams [get_cells {u_keystore.u_key_ram*.u_macro}]
if {[llength $key_srams] != 2} {
    error "found [llength $key_srams] key SRAMs, expected 2"
}
set key_outputs [get_pins -of_objects $key_srams -filter "direction == output"]
set compare [worst_path "tag compare" max -from $key_srams]

set registers {}
foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
}
set compare_cells {}
foreach cell [get_fanout -from $key_outputs -flat -only_cells] {
    if {![dict exists $registers [get_full_name $cell]]} { lappend compare_cells $cell }
}
set compare_box [cell_box $compare_cells]

set key_left [[$block findInst u_keystore.u_key_ram0.u_macro] getBBox]
set key_right [[$block findInst u_keystore.u_key_ram1.u_macro] getBBox]
set channel [list [um [$key_left xMax]] [um [expr {max([$key_left yMin], [$key_right yMin])}]] \
    [um [$key_right xMin]] [um [expr {min([$key_left yMax], [$key_right yMax])}]]]
set inside 0
foreach cell $compare_cells {
    lassign [cell_centre $cell] x y
    if {$x > [lindex $channel 0] && $x < [lindex $channel 2] && $y > [lindex $channel 1] && $y < [lindex $channel 3]} {
        incr inside
    }
}

lappend risks "B2. 128-bit tag compares behind the key SRAM reads ($scene)"
lappend risks [format "worst path: %+.1f ps, depth %s, %s -> %s" [dict get $compare slack] [depth $compare] \
    [dict get $compare start] [dict get $compare end]]
lappend risks [format "SRAM clock-to-output %.0f ps of a %.0f ps data path (%.0f%%); logic %.0f ps, buffers %.0f ps, wire %.0f ps" \
    [dict get $compare launch] [dict get $compare data] [expr {100.0 * [dict get $compare launch] / [dict get $compare data]}] \
    [dict get $compare logic] [dict get $compare buffers] [dict get $compare wire]]
lappend risks [format "compare cells: %d, mean centre x %.1f y %.1f um, box %s" [llength $compare_cells] \
    {*}[cell_centre $compare_cells] [box_text $compare_box]]
lappend risks [format "key channel between K0 and K1: %s; %d of %d compare cells (%.0f%%) stand in it" \
    [box_text $channel] $inside [llength $compare_cells] [expr {100.0 * $inside / [llength $compare_cells]}]]
lappend risks ""

# RISK 3: PADDING
# A unit's region is its own registers and clock gates and the logic cone that feeds their data and enable
# pins, back to the registers of other units. Each of its cells with five or more signal pins (supply pins
# aside, as in the padding rule) loses one site on each side.
set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {[$site getWidth] * [$site getHeight]}]

set signal_pins {}
proc signal_pin_count {master} {
    if {![dict exists $::signal_pins [$master getName]]} {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
        }
        dict set ::signal_pins [$master getName] $count
    }
    dict get $::signal_pins [$master getName]
}

# Standard cells and macros of the whole layout, fillers aside, with the L core and a grid of bins. A
# macro blocks its area and its halo, as far as they lie in the core.
set bin_size [expr {40 * [$site getHeight]}]
set die_points [[$block getDieAreaPolygon] getPoints]
set die_xs {}
set die_ys {}
for {set index 0} {$index < [$die_points size]} {incr index} {
    lappend die_xs [[$die_points get $index] getX]
    lappend die_ys [[$die_points get $index] getY]
}
lassign [lsort -unique -integer $die_xs] die_left notch_x die_right
lassign [lsort -unique -integer $die_ys] die_bottom notch_y die_top
set margin [tcl::mathfunc::min {*}[lmap row [$block getRows] {
    expr {min([[$row getBBox] xMin] - $die_left, [[$row getBBox] yMin] - $die_bottom)}
}]]
set core [list [expr {$die_left + $margin}] [expr {$die_bottom + $margin}] [expr {$die_right - $margin}] \
    [expr {$die_top - $margin}]]
set notch [list [expr {$notch_x - $margin}] [lindex $core 1] [lindex $core 2] [expr {$notch_y + $margin}]]

proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
set core_area [expr {[overlap $core $core] - [overlap $notch $notch]}]

set cell_area 0
set macro_area 0
set standard_cells 0
set padded_cells 0
set bin_cells {}
set bin_padding {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [expr {[$box getDX] * [$box getDY]}]
    if {[$master isBlock]} {
        incr macro_area $area
        set halo [$inst getHalo]
        set blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$halo ne "NULL"} {
            set blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
        lappend macro_boxes [list [expr {max([lindex $blocked 0], [lindex $core 0])}] \
            [expr {max([lindex $blocked 1], [lindex $core 1])}] [expr {min([lindex $blocked 2], [lindex $core 2])}] \
            [expr {min([lindex $blocked 3], [lindex $core 3])}]]
        continue
    }
    incr cell_area $area
    incr standard_cells
    set bin [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]]
    dict incr bin_cells $bin $area
    if {[signal_pin_count $master] >= 5} {
        incr padded_cells
        dict incr bin_padding $bin [expr {2 * $site_area}]
    }
}
set free_area [expr {$core_area - [tcl::mathop::+ {*}[lmap box $macro_boxes { overlap $box $box }]]}]

# Area of a bin that cells can use: inside the L core and outside every macro and its halo.
proc bin_free_area {bin} {
    lassign $bin column row
    set box [list [expr {$column * $::bin_size}] [expr {$row * $::bin_size}] \
        [expr {($column + 1) * $::bin_size}] [expr {($row + 1) * $::bin_size}]]
    set area [expr {[overlap $box $::core] - [overlap $box $::notch]}]
    foreach macro $::macro_boxes {
        set area [expr {$area - [overlap $box $macro]}]
    }
    return $area
}

lappend risks "B3. Padding in the hash trees and the filter ($scene)"
lappend risks "cells: the unit's registers and clock gates and the logic that feeds them; 5+ pins: cells with five or"
lappend risks "more signal pins, which lose a site on each side; bins: [format %.1f [um $bin_size]] um bins in which the region holds half"
lappend risks "of the cell area or more; density: every cell in those bins over their area outside macros and halos,"
lappend risks "then with the padding sites added"
set table_format "%-8s %6s %7s %6s %8s %5s %9s %8s %9s %9s"
lappend risks [format $table_format region cells "5+ pins" sites "site um2" bins "in bins" density "+padding" "setup ps"]
foreach unit {u_hash u_filter} {
    set own [get_cells $unit.*]
    set data_pins [pins_named $own {D ENA}]
    set region {}
    foreach cell [get_fanin -to $data_pins -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name eq ""} continue
        if {[dict exists $registers $name] && ![string match $unit.* $name]} continue
        dict set region $name $cell
    }
    foreach cell $own {
        dict set region [get_full_name $cell] $cell
    }
    set region [dict values $region]

    set region_area 0
    set region_padded 0
    set region_bins {}
    foreach cell $region {
        set inst [sta::sta_to_db_inst $cell]
        set box [$inst getBBox]
        set area [expr {[$box getDX] * [$box getDY]}]
        incr region_area $area
        if {[signal_pin_count [$inst getMaster]] >= 5} { incr region_padded }
        set bin [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]]
        dict incr region_bins $bin $area
    }

    # The region's bins are those in which its cells hold at least half of the standard-cell area. Their
    # density counts every cell in them over their area inside the L and outside the macros' halos.
    set bins {}
    set bins_region 0
    set bins_cells 0
    set bins_padding 0
    set bins_free 0.0
    dict for {bin area} $region_bins {
        if {2 * $area < [dict get $bin_cells $bin]} continue
        lappend bins $bin
        incr bins_region $area
        incr bins_cells [dict get $bin_cells $bin]
        if {[dict exists $bin_padding $bin]} { incr bins_padding [dict get $bin_padding $bin] }
        set bins_free [expr {$bins_free + [bin_free_area $bin]}]
    }
    if {[llength $bins] == 0} {
        error "$unit holds half of the cell area of no bin"
    }
    set columns [lsort -integer [lmap bin $bins { lindex $bin 0 }]]
    set rows [lsort -integer [lmap bin $bins { lindex $bin 1 }]]
    set bins_box [list [um [expr {[lindex $columns 0] * $bin_size}]] [um [expr {[lindex $rows 0] * $bin_size}]] \
        [um [expr {([lindex $columns end] + 1) * $bin_size}]] [um [expr {([lindex $rows end] + 1) * $bin_size}]]]
    set setup [worst_path "$unit setup" max -to $data_pins]
    lappend risks [format $table_format $unit [llength $region] $region_padded [expr {2 * $region_padded}] \
        [format %.1f [expr {2.0 * $region_padded * $site_area / $dbu / $dbu}]] [llength $bins] \
        [format %.0f%% [expr {100.0 * $bins_region / $region_area}]] \
        [format %.1f%% [expr {100.0 * $bins_cells / $bins_free}]] \
        [format %.1f%% [expr {100.0 * ($bins_cells + $bins_padding) / $bins_free}]] \
        [format %+.1f [dict get $setup slack]]]
    lappend risks [format "         bins within %s; worst setup %s -> %s" [box_text $bins_box] \
        [dict get $setup start] [dict get $setup end]]
}
set setup [worst_path "whole block setup" max]
lappend risks [format $table_format "whole L" $standard_cells $padded_cells [expr {2 * $padded_cells}] \
    [format %.1f [expr {2.0 * $padded_cells * $site_area / $dbu / $dbu}]] - - \
    [format %.1f%% [expr {100.0 * $cell_area / $free_area}]] \
    [format %.1f%% [expr {100.0 * ($cell_area + 2 * $padded_cells * $site_area) / $free_area}]] \
    [format %+.1f [dict get $setup slack]]]
lappend risks [format "         utilization %.2f%%: cells, taps and macros over the L core of %.0f um2, of which %.0f um2 lie outside the macros and halos" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$core_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]

set risks_file [open $report_dir/risks.txt w]
puts $risks_file [join $risks \n]
close $risks_file
