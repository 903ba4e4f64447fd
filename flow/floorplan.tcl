source [file dirname [info script]]/setup.tcl

read_physical_libraries
read_verilog $build_dir/synth.v
link_design hkc
read_constraints
set_dont_use $dont_use_cells

# OUTLINE
# The die is an L: a rectangle 1.3 times as wide as tall, less its lower-right corner, which the DMA
# block takes. Core corners sit on the site and row grid so that every row lines up.
set site_width 0.054
set row_height 0.270
proc on_grid {value step} { expr {round($value / $step) * $step} }

set die_height [on_grid $::env(DIE_HEIGHT) $row_height]
set die_width [on_grid [expr {1.3 * $die_height}] $site_width]
set notch_x [on_grid [expr {0.6 * $die_width}] $site_width]
set notch_y [on_grid [expr {0.45 * $die_height}] $row_height]
set core_margin 1.08

set die_outline [list 0 0  $notch_x 0  $notch_x $notch_y  $die_width $notch_y  $die_width $die_height  0 $die_height]
set m $core_margin
set core_outline [list $m $m  [expr {$notch_x - $m}] $m  [expr {$notch_x - $m}] [expr {$notch_y + $m}] \
    [expr {$die_width - $m}] [expr {$notch_y + $m}]  [expr {$die_width - $m}] [expr {$die_height - $m}]  $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: %.2f x %.2f um, notch from x %.2f below y %.2f" $die_width $die_height $notch_x $notch_y]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# RESERVED M7 TRACKS
# Every fourth M7 track belongs to chip-level routing. The grid is laid out around them, and after it a
# routing obstruction of one track's width keeps signal and clock wires off each of them.
set m7 [$tech findLayer M7]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set reserved_m7 {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i 4} {
    set x [expr {[lindex $m7_tracks $i] / double($dbu)}]
    if {$x + $m7_width / 2 > $die_width} break
    lappend reserved_m7 $x
}
puts "reserved M7 tracks: [llength $reserved_m7], first at x [lindex $reserved_m7 0]"

# MACROS
# Each SRAM is found by its master and the hierarchical name of its wrapper; the separator may be a dot or
# a slash. Every signal pin is on the west edge, so the left macro of each pair is mirrored (MY) and the
# pair faces one channel that holds its tag compare or stripe mux.
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "^${pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master matching $pattern: found [llength $found]"
    }
    return [lindex $found 0]
}

set sram_width 16.72
set sram_height 84.0
set regfile_width 8.36
set macro_channel 10.0       ;# pin side to pin side
set macro_back_gap 2.16      ;# back to back, halos only
set macro_halo 1.08
set west_column 20.0         ;# request register, hash and ring west of the key pair

set separator {[./]}
set sram_pairs {
    {u_keystore{S}u_key_ram0{S}u_macro           u_keystore{S}u_key_ram1{S}u_macro}
    {u_valstore{S}u_value_ram_w0_s0{S}u_macro    u_valstore{S}u_value_ram_w1_s0{S}u_macro}
    {u_valstore{S}u_value_ram_w0_s1{S}u_macro    u_valstore{S}u_value_ram_w1_s1{S}u_macro}
    {u_valstore{S}u_value_ram_w0_s2{S}u_macro    u_valstore{S}u_value_ram_w1_s2{S}u_macro}
    {u_valstore{S}u_value_ram_w0_s3{S}u_macro    u_valstore{S}u_value_ram_w1_s3{S}u_macro}
}
set regfile_pairs {
    {u_sketch{S}u_row_ram0{S}u_macro  u_sketch{S}u_row_ram1{S}u_macro}
    {u_sketch{S}u_row_ram2{S}u_macro  u_sketch{S}u_row_ram3{S}u_macro}
}

# The pins are 24 nm deep and the supply stripes start 24 nm behind them on M4. Where an M5 track
# crosses a pin, the router drops its via onto the pin and the via's M4 comes too near the stripe. Each
# pin edge is therefore set 12 nm short of an M5 track, so that the via lands just outside the macro.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [expr {[lindex $m5_tracks 0] / double($dbu)}]
set m5_pitch [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
set pin_edge_inset 0.012
proc pin_edge_on_track {edge outward} {
    set track [expr {$::m5_origin + round(($edge + $outward * $::pin_edge_inset - $::m5_origin) / $::m5_pitch) * $::m5_pitch}]
    expr {$track - $outward * $::pin_edge_inset}
}

set placed_macros {}
proc place_pair {master pair width height x y} {
    lassign [string map [list \{S\} $::separator] $pair] left right
    set left_inst [find_macro $master $left]
    set right_inst [find_macro $master $right]
    set left_x [expr {[pin_edge_on_track [expr {$x + $width}] 1] - $width}]
    set right_x [pin_edge_on_track [expr {$left_x + $width + $::macro_channel}] -1]
    place_macro -macro_name [$left_inst getName] -location [list $left_x $y] -orientation MY
    place_macro -macro_name [$right_inst getName] -location [list $right_x $y] -orientation R0
    lappend ::placed_macros $left_inst $right_inst
    return [expr {$right_x + $width}]
}

# The cache SRAMs stand in one row flush with the north edge, key pair first, stripes running east
# toward the reply pins.
set m4_pitch 0.048
set row_y [expr {floor(($die_height - $core_margin - $sram_height) / $m4_pitch) * $m4_pitch}]
set x [expr {$core_margin + $west_column}]
foreach pair $sram_pairs {
    set x [expr {[place_pair fakeram_256x128 $pair $sram_width $sram_height $x $row_y] + $macro_back_gap}]
}
set east_column [expr {$die_width - $core_margin - ($x - $macro_back_gap)}]
puts [format "cache row ends %.2f um short of the east edge" $east_column]
if {$east_column < 10} {
    error "the cache row leaves no room for the reply registers: make the die wider"
}

# The sketch rows stand flush with the south edge of the lower-left part, centred in it.
set pair_width [expr {2 * $regfile_width + $macro_channel}]
set sketch_width [expr {2 * $pair_width + $macro_back_gap}]
set x [expr {$core_margin + ($notch_x - 2 * $core_margin - $sketch_width) / 2}]
foreach pair $regfile_pairs {
    set x [expr {[place_pair fakeregfile_128x64 $pair $regfile_width 33.6 $x $core_margin] + $macro_back_gap}]
}

# The halo is kept as the instance's own, so that it shows in the DEF, and tapcell cuts the rows to it.
foreach inst $placed_macros {
    $inst setPlacementStatus FIRM
    set halo [um $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# CHANNELS
# The channels between facing pin edges are left open for the tag compare and the stripe muxes, which the
# plan puts there. A partial blockage was tried over them: the legalizer takes it as a full one, so the
# cells that global placement had spread into the channels were thrown up to 95 um away. The halo alone
# keeps the pin edges clear.

# ROWS AND TAPS
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each interface is spread evenly over its own stretch of edge, on tracks of its layer.
proc spread_pins {ports layer edge from to inward} {
    set layer_object [$::tech findLayer $layer]
    set grid [$::block findTrackGrid $layer_object]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set usable [lmap track $tracks {
        expr {$track >= [um $from] && $track <= [um $to] ? $track : [continue]}
    }]
    if {$layer eq "M7"} {
        set reserved [lmap x $::reserved_m7 { um $x }]
        set usable [lmap track $usable { expr {$track in $reserved ? [continue] : $track} }]
    }
    set count [llength $ports]
    if {$count > [llength $usable]} {
        error "$count pins do not fit on $layer between $from and $to"
    }
    set length 0.2
    set width [expr {[$layer_object getWidth] / double($::dbu)}]
    set step [expr {double([llength $usable]) / $count}]
    set index 0
    foreach port $ports {
        set track [expr {[lindex $usable [expr {int($index * $step)}]] / double($::dbu)}]
        switch $edge {
            west  { set location [list [expr {$inward + $length / 2}] $track]; set size [list $length $width] }
            east  { set location [list [expr {$inward - $length / 2}] $track]; set size [list $length $width] }
            south { set location [list $track [expr {$inward + $length / 2}]]; set size [list $width $length] }
            north { set location [list $track [expr {$inward - $length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}
proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# Request on the west edge, beside the key pair and the hash logic.
spread_pins [port_names {req_valid req_data[*]}] M4 west [expr {0.35 * $die_height}] [expr {$die_height - 2}] 0

# Reply on the east edge of the upper arm, alternating between M4 and M6.
set reply_ports [port_names {rsp_valid rsp_data[*]}]
set reply_m4 {}
set reply_m6 {}
foreach {even odd} $reply_ports {
    lappend reply_m4 $even
    if {$odd ne ""} { lappend reply_m6 $odd }
}
spread_pins $reply_m4 M4 east [expr {$notch_y + 2}] [expr {$die_height - 2}] $die_width
spread_pins $reply_m6 M6 east [expr {$notch_y + 2}] [expr {$die_height - 2}] $die_width

# Report on the notch's vertical inner edge, control on its horizontal inner edge.
spread_pins [port_names {rpt_valid rpt_ready rpt_data[*]}] M4 east 2 [expr {$notch_y - 2}] $notch_x
set control_ports [lsearch -all -inline -not -regexp [port_names {s_axi_*}] {^s_axi_(aclk|aresetn)$}]
spread_pins $control_ports M5 south [expr {$notch_x + 2}] [expr {$die_width - 2}] $notch_y

# Clocks, resets and scan on the south edge of the lower-left part. Scan inputs, scan_en and clk stand
# west of the sketch rows. Scan outputs stand east of them in chain order, since chains are numbered from
# west to east. The AXI clock and both resets sit near the notch, beside the AXI slave and the register
# file, whose handshake reads rst_n within the cycle. The clock pins are on M7 so that the tree rule
# holds from the port on.
set sketch_west [expr {[[[lindex $placed_macros end-3] getBBox] xMin] / double($dbu)}]
set sketch_east [expr {[[[lindex $placed_macros end] getBBox] xMax] / double($dbu)}]
set west_ports [concat [port_names {scan_in[*]}] scan_en]
spread_pins $west_ports M5 south 2 [expr {$sketch_west - 4}] 0
spread_pins clk M7 south [expr {$sketch_west - 4}] [expr {$sketch_west - 2}] 0
spread_pins [port_names {scan_out[*]}] M5 south [expr {$sketch_east + 2}] [expr {0.85 * $notch_x - 2}] 0
spread_pins {rst_n s_axi_aresetn} M5 south [expr {0.85 * $notch_x}] [expr {$notch_x - 6}] 0
spread_pins s_axi_aclk M7 south [expr {$notch_x - 6}] [expr {$notch_x - 2}] 0

# NOTCH
# The database covers the notch with an obstruction on every layer. The router counts a pin that abuts
# it as a short and an end-of-line fault, and it keeps wires only the minimum spacing from it, while the
# sign-off checker asks the spacing of wide metal (72 nm) from the notch's edge. On the routing layers
# the obstruction is therefore drawn again 0.1 um into the die along both inner edges, with the
# minimum width for its spacing, and with a window in front of each pin on the pin layers (M4 on the
# vertical edge, M5 on the horizontal one) that reaches 0.1 um past the pin on every side. The pins
# stay on the die's edge, abutting no obstruction.
set notch_margin [um 0.1]
proc notch_pin_spans {layer_name along} {
    set spans {}
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                if {$along eq "y" && [$box xMax] == $::notch_left} {
                    lappend spans [list [expr {[$box yMin] - $::notch_margin}] [expr {[$box yMax] + $::notch_margin}]]
                } elseif {$along eq "x" && [$box yMin] == $::notch_top} {
                    lappend spans [list [expr {[$box xMin] - $::notch_margin}] [expr {[$box xMax] + $::notch_margin}]]
                }
            }
        }
    }
    lsort -integer -index 0 $spans
}

# Pieces of a strip from low to high, between the windows.
proc strip_between {low high spans} {
    set pieces {}
    set from $low
    foreach span $spans {
        lassign $span start stop
        if {$start > $from} { lappend pieces [list $from $start] }
        set from [expr {max($from, $stop)}]
    }
    if {$from < $high} { lappend pieces [list $from $high] }
    return $pieces
}

set notch_boxes 0
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} continue
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    set notch_left [$box xMin]
    set notch_top [$box yMax]
    set x_max [$box xMax]
    set y_min [$box yMin]
    set m $notch_margin
    set rects [list [list [expr {$notch_left + $m}] $y_min $x_max [expr {$notch_top - $m}]]]
    set spans [expr {[$layer getName] eq "M4" ? [notch_pin_spans M4 y] : {}}]
    foreach piece [strip_between $y_min [expr {$notch_top + $m}] $spans] {
        lappend rects [list [expr {$notch_left - $m}] [lindex $piece 0] [expr {$notch_left + $m}] [lindex $piece 1]]
    }
    set spans [expr {[$layer getName] eq "M5" ? [notch_pin_spans M5 x] : {}}]
    foreach piece [strip_between [expr {$notch_left - $m}] $x_max $spans] {
        lappend rects [list [lindex $piece 0] [expr {$notch_top - $m}] [lindex $piece 1] [expr {$notch_top + $m}]]
    }
    $obstruction setIsSystemReserved 0
    odb::dbObstruction_destroy $obstruction
    foreach rect $rects {
        set keep_out [odb::dbObstruction_create $block $layer {*}$rect]
        $keep_out setEffectiveWidth [$layer getWidth]
        incr notch_boxes
    }
}
puts "notch obstructions on the routing layers: $notch_boxes boxes"

# POWER GRID
source [file dirname [info script]]/power_grid.tcl

# The grid builder drops every via stack that would come near an obstruction, so the reserved tracks
# are closed only after the grid is built.
foreach x $reserved_m7 {
    set bottom [expr {$x > $notch_x ? $notch_y : 0}]
    create_obstruction -layer M7 -region [list [expr {$x - $m7_width / 2}] $bottom [expr {$x + $m7_width / 2}] $die_height]
}

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
