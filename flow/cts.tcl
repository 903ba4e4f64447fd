source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_place.odb
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock nets above the leaf level route on M6 and M7 only. The router takes the -clock range for every
# clock net that reaches no register or macro clock pin, and leaf nets keep the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

pad_wide_cells

# SRAM CLOCK PINS
# The tree builder would put the 14 SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the net here and join the register tree once it stands.
set sram_clocks {}
set sram_gates {}
set sram_clock_gates [info exists ::env(SRAM_CLOCK_GATES)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
        set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
        if {[$pin getNet] eq "NULL"} {
            error "$pin_name has no clock"
        }
        if {!$sram_clock_gates} {
            dict lappend sram_clocks [$inst getName] [[$pin getMTerm] getName]
            $pin disconnect
            continue
        }

        # With SRAM clock gates, each pin must be driven by a gate of its own, whose clock input leaves
        # the tree here and takes the place of the SRAM's buffer below.
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "$pin_name is not driven by a clock gate"
        }
        if {[llength [[$pin getNet] getITerms]] != 2 || [llength [[$pin getNet] getBTerms]]} {
            error "$pin_name shares its gate's output with other loads"
        }
        dict lappend sram_gates [$inst getName] $gate
        [$gate findITerm CLK] disconnect
    }
}
if {$sram_clock_gates} {
    puts "SRAM clock gates taken off the tree: [llength [concat {*}[dict values $sram_gates]]]"
} else {
    puts "SRAM clock pins taken off the tree: [dict size $sram_clocks]"
}

# CLOCK TREES
# One tree a clock. The skew limit keeps the core within 80 ps and the port registers within 30 ps of
# their clock's mean, with room for routing. Both trees are balanced together, so that the paths between
# clk and s_axi_aclk see only the port offset that the constraints allow for.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# REGISTER CLOCK GATES
# Where most registers sit behind gates, the RTL's gate, an RVT ICGx1, is slow at SS, and the mean
# insertion there leaves the chip's targets. A layout that sets CLOCK_GATE_MASTER gives every register
# gate that master before the tree is built.
if {[info exists ::env(CLOCK_GATE_MASTER)]} {
    set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
        $inst swapMaster $gate_master
        incr swapped
    }
    puts "register clock gates given $::env(CLOCK_GATE_MASTER): $swapped"
}

# A gate over more registers than one leaf buffer takes needs a level of tree below it, and with most
# registers behind gates every path of the clock then gets that level. A layout that sets
# CLOCK_GATE_SPLIT copies each larger gate, with the same enable, until no copy drives more than that many
# registers, each copy over a compact group of them and placed at its centre. Placed beside the gate, the
# copies left the clock 11 ps later at SS.
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex [[$sink getInst] getLocation] 0 }]
    set ys [lmap sink $sinks { lindex [[$sink getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap sink $sinks { list $sink [lindex [[$sink getInst] getLocation] $axis] }]] { lindex $entry 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1] $size] [split_sinks [lrange $sorted $half end] $size]
}

if {[info exists ::env(CLOCK_GATE_SPLIT)]} {
    set copies 0
    set split_gates 0
    foreach gate [$block getInsts] {
        if {![regexp {^ICG} [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] eq "NULL"} continue
        set output [[$gate findITerm GCLK] getNet]
        set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] <= $::env(CLOCK_GATE_SPLIT)} continue
        set groups [split_sinks $sinks $::env(CLOCK_GATE_SPLIT)]
        foreach group [lrange $groups 1 end] {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
            set net [odb::dbNet_create $block "[$output getName]_copy$copies"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            set x 0
            set y 0
            foreach sink $group {
                $sink disconnect
                $sink connect $net
                lassign [[$sink getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr split_gates
    }
    puts "register clock gates split: $split_gates gates, $copies copies added"
}

set max_skew [expr {[info exists ::env(CTS_MAX_SKEW)] ? $::env(CTS_MAX_SKEW) : 40}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $max_skew

# The SRAMs hang on the register tree. Each gets a buffer of its own, fed from the net two levels above
# the nearest leaf of registers: with its own buffer's delay it is then clocked a little ahead of the
# registers, which spares hold buffers at its inputs and gives its read path time. The buffer stands
# beside the tree buffer that this net already feeds, and drives the wire to the SRAM itself. Placed at
# the SRAM, it hung up to 90 um of wire on a balanced tree net, and the registers below that net came
# 35 ps after the mean at SS.
set sram_clock_buffer BUFx6f_ASAP7_75t_L
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Only the free tree of clk is searched: a leaf behind a clock gate would clock the SRAM with the gate.
set free_tree {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $free_tree [$net getName]]} continue
    dict set free_tree [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

set leaves {}
foreach net [dict values $free_tree] {
    set registers 0
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} continue
    if {![regexp {^BUFx} [[$driver getMaster] getName]]} continue
    lappend leaves $driver
}
puts "leaf buffers of registers: [llength $leaves]"

proc nearest_feed {macro pin_name} {
    set pin_box [[$macro findITerm $pin_name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $::leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set above [driver_of $feed]
    if {$above ne "" && [$above findITerm A] ne "NULL"} {
        set feed [[$above findITerm A] getNet]
    }
    list $feed [expr {$above ne "" ? $above : $nearest}] $best
}

# SRAM CLOCK GATES
# Each gate stands where the SRAM's buffer would, beside the tree buffer that its feed drives, and is
# sized for the same wire. An LVT ICGx8DC is 5 to 20 ps faster than the buffer at 20 to 90 fF; an ICGx5 came
# up to 57 ps after the registers' mean on the longest wire, to a value SRAM.
set sram_gate_master ICGx8DC_ASAP7_75t_L
dict for {name gates} $sram_gates {
    set macro [$block findInst $name]
    foreach gate $gates {
        set pin_name ""
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] eq $macro} { set pin_name [[$iterm getMTerm] getName] }
        }
        lassign [nearest_feed $macro $pin_name] feed beside best
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
        lassign [$beside getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $feed
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        puts [format "%s/%s: gate %s from %s, %.1f um from its leaf" $name $pin_name [$gate getName] \
            [$feed getName] [expr {$best / double($dbu)}]]
    }
}

# A leaf buffer left with a single register by the clustering puts that register about 60 ps after the
# clock's mean. With CLOCK_GATE_SPLIT, where such leaves come up, the register joins the nearest leaf of
# the free tree that drives several, and the lone buffer goes.
if {[info exists ::env(CLOCK_GATE_SPLIT)]} {
    set joined 0
    set kept {}
    foreach leaf $leaves {
        set net [[$leaf findITerm Y] getNet]
        set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] != 1} {
            lappend kept $leaf
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set nearest ""
        set best 0
        foreach other $leaves {
            if {$other eq $leaf || $other ni $kept && [lsearch -exact $leaves $other] < [lsearch -exact $leaves $leaf]} continue
            set other_net [[$other findITerm Y] getNet]
            if {[llength [$other_net getITerms]] < 3} continue
            lassign [$other getLocation] x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $other_net
                set best $distance
            }
        }
        if {$nearest eq ""} {
            lappend kept $leaf
            continue
        }
        set sink [lindex $sinks 0]
        $sink disconnect
        $sink connect $nearest
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        incr joined
    }
    set leaves $kept
    puts "registers moved off leaves of their own: $joined"
}

dict for {name pins} $sram_clocks {
    set macro [$block findInst $name]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set above [driver_of $feed]
    if {$above ne "" && [$above findITerm A] ne "NULL"} {
        set feed [[$above findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "${name}_clock_buffer"]
    set beside [expr {$above ne "" ? $above : $nearest}]
    lassign [$beside getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set leaf_net [odb::dbNet_create $block "${name}_clock"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach pin $pins {
        [$macro findITerm $pin] connect $leaf_net
    }
    puts [format "%s: clock from %s, %.1f um from its leaf" $name [$feed getName] [expr {$best / double($dbu)}]]
}
global_connect

# PORT REGISTER TREES
# Port delays count from the mean clock arrival of clk, and every register on a port path must stay
# within 30 ps of that mean at SS and FF. These registers sit at the die's edges, far from the root.
# On the tree's own leaves they came late, and later at FF than at SS, because the extraction rules
# are the same at both corners, so wire delay does not scale with the corner while cell delay does.
# They get trees of their own, built like the tree: a trunk buffer beside a buffer of the upper tree
# drives one long wire to a tap buffer at the registers, and the tap drives compact branch and leaf
# nets. Sites and sizes are chosen on the placement estimate by the arrivals at both corners, the
# max at SS and the min at FF.
read_constraints_over {estimate_parasitics -placement}

proc port_path_registers {pins} {
    set registers {}
    foreach pin $pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set registers [$inst getName] $inst
    }
    return [dict values $registers]
}

set port_registers [port_path_registers [concat \
    [get_fanout -from [get_ports {req_valid req_data[*] rpt_ready}] -flat -endpoints_only] \
    [get_fanin -to [get_ports {rsp_valid rsp_data[*] rpt_valid rpt_data[*]}] -flat -startpoints_only]]]
puts "port-path registers of clk: [llength $port_registers]"

# Splits placed objects into sets of at most size within span. A set over the count is halved at the
# median of its longer side, one over the span is cut at the widest gap along it, so that separate
# clusters part.
proc split_by_location {objects size span} {
    set xs {}
    set ys {}
    foreach object $objects {
        lassign [$object getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $objects] <= $size && max($width, $height) <= $span} {
        return [list $objects]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap object $objects {
        list $object [lindex [$object getLocation] $axis]
    }]]
    if {[llength $sorted] > $size} {
        set cut [expr {[llength $sorted] / 2}]
    } else {
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i 1] - [lindex $sorted $i-1 1]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
    }
    return [concat \
        [split_by_location [lmap item [lrange $sorted 0 $cut-1] { lindex $item 0 }] $size $span] \
        [split_by_location [lmap item [lrange $sorted $cut end] { lindex $item 0 }] $size $span]]
}

proc centre {objects} {
    set x 0
    set y 0
    foreach object $objects {
        lassign [$object getLocation] object_x object_y
        incr x $object_x
        incr y $object_y
    }
    list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]
}

# A buffer at the centre of the objects, driving the given pins on a clock net of the given name.
proc add_clock_buffer {name master objects pins} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
    $buffer setLocation {*}[centre $objects]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    return $buffer
}

# GROUPS
# Groups hold at most 24 registers within 30 um, like the tree's own leaves. Only registers on the
# free tree move, so a register behind a clock gate keeps its gate. Registers left in sets under 8 are
# grouped once more among themselves, and those left in sets under 4 join a nearby leaf further on,
# since a buffer with only a few registers is clocked early.
set free_leaf_nets {}
foreach leaf $leaves {
    dict set free_leaf_nets [[[$leaf findITerm Y] getNet] getName] 1
}
set groups {}
set group_buffers {}
set stragglers {}
set movable {}
foreach register $port_registers {
    set clock_net [[$register findITerm CLK] getNet]
    if {[dict exists $free_leaf_nets [$clock_net getName]]} {
        lappend movable $register
    } else {
        puts "port register [$register getName] stays behind [$clock_net getName]"
    }
}
foreach minimum {8 4} {
    foreach members [split_by_location $movable 24 [expr {30 * $dbu}]] {
        if {[llength $members] < $minimum} {
            lappend stragglers {*}$members
            continue
        }
        set name port_clock_[dict size $groups]
        dict set groups $name $members
        dict set group_buffers $name [add_clock_buffer $name BUFx6f_ASAP7_75t_L $members \
            [lmap register $members { $register findITerm CLK }]]
    }
    set movable $stragglers
    set stragglers {}
}
set stragglers $movable
puts "port-path register groups: [dict size $groups]"
puts "port-path registers left for nearby leaves: [llength $stragglers]"

proc remove_empty_leaves {} {
    set kept {}
    foreach leaf $::leaves {
        set net [[$leaf findITerm Y] getNet]
        if {[llength [$net getITerms]] > 1} {
            lappend kept $leaf
            continue
        }
        [$leaf findITerm A] disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $leaf
    }
    set removed [expr {[llength $::leaves] - [llength $kept]}]
    set ::leaves $kept
    return $removed
}
puts "tree leaves left without registers and removed: [remove_empty_leaves]"

# BRANCHES AND TRUNKS
# Up to six groups within 40 um share a branch buffer at their centre, and up to six branches within
# 80 um share a tap buffer at theirs. Each tap is fed by a trunk buffer that stands beside a tree
# buffer two or three levels above the leaf buffers and takes that buffer's input, so that the tree
# net gains one input pin and no wire. Beside a buffer three levels up, a port register passes as many
# buffers as one on the tree's own leaves. Two levels up adds one, for clusters near the tree's
# upper buffers, which came early there even at the smallest sizes. The long wire runs from the trunk
# to the tap alone and carries one load, as the tree's long nets do. A branch buffer that drove a
# long wire to six groups itself came 10 ps later at FF than at SS.
set trunk_sites {}
foreach leaf $leaves {
    set site $leaf
    for {set level 1} {$level <= 3} {incr level} {
        set site [driver_of [[$site findITerm A] getNet]]
        if {$site eq "" || [$site findITerm A] eq "NULL" || [[$site findITerm A] getNet] eq "NULL"} break
        if {$level >= 2} { dict set trunk_sites [$site getName] $site }
    }
}
puts "trunk sites: [dict keys $trunk_sites]"

# Trunk sites with their distance from x y.
proc trunk_choices {x y} {
    lmap site [dict values $::trunk_sites] {
        lassign [$site getLocation] site_x site_y
        list $site [expr {abs($site_x - $x) + abs($site_y - $y)}]
    }
}

proc move_trunk {trunk site} {
    set input [$trunk findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [[$site findITerm A] getNet]
    $trunk setLocation {*}[$site getLocation]
}

set branches {}
set branch_buffers {}
set trunks {}
set tap_buffers {}
set trunk_buffers {}
foreach members [split_by_location [dict values $group_buffers] 6 [expr {40 * $dbu}]] {
    set name port_branch_[dict size $branches]
    dict set branches $name [lmap buffer $members { string range [$buffer getName] 0 end-7 }]
    dict set branch_buffers $name [add_clock_buffer $name BUFx8_ASAP7_75t_L $members \
        [lmap member $members { $member findITerm A }]]
}
foreach members [split_by_location [dict values $branch_buffers] 6 [expr {80 * $dbu}]] {
    set index [dict size $trunks]
    set name port_trunk_$index
    dict set trunks $name [lmap buffer $members { string range [$buffer getName] 0 end-7 }]
    set tap [add_clock_buffer port_tap_$index BUFx12f_ASAP7_75t_L $members [lmap member $members { $member findITerm A }]]
    set site [lindex [lsort -integer -index 1 [trunk_choices {*}[$tap getLocation]]] 0 0]
    set trunk [add_clock_buffer $name BUFx12f_ASAP7_75t_L [list $site] [list [$tap findITerm A]]]
    move_trunk $trunk $site
    dict set tap_buffers $name $tap
    dict set trunk_buffers $name $trunk
}
puts "port trees: [dict size $branches] branches on [dict size $trunks] trunks"

# SITES AND SIZES
# Each trunk is tried beside every site, with the trunk and tap buffers at the sizes that put its
# registers nearest the mean at both corners. It stays at the site with the smallest miss, with
# 0.1 ps charged for each um between site and tap. Every buffer in turn, from the trunk down, then
# takes the size that puts its registers nearest the mean at both corners, in two passes. Every size
# is tried, because the delays of the kit's buffers do not follow their drive strengths (BUFx6f drove
# a trunk faster than BUFx8), and a lightly loaded large buffer gains less at FF than at SS. Trunk
# and tap buffers are BUFx4 or larger. The estimate reads long wires short, and a BUFx2 trunk that
# met the mean on the estimate came 12 to 15 ps late at SS in the extracted layout.
proc mean_arrival {pins} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

# Offsets from the clock's mean of the registers below a trunk, branch or group.
proc offsets {name} {
    set group_names [list $name]
    if {[dict exists $::branches $name]} { set group_names [dict get $::branches $name] }
    if {[dict exists $::trunks $name]} {
        set group_names [concat {*}[lmap branch [dict get $::trunks $name] { dict get $::branches $branch }]]
    }
    set pins {}
    foreach group $group_names {
        foreach register [dict get $::groups $group] {
            lappend pins [sta::db_to_sta_pin [$register findITerm CLK]]
        }
    }
    lassign [mean_arrival $pins] late early
    list [expr {$late - $::mean_late}] [expr {$early - $::mean_early}]
}

set wire_cost [expr {0.1 / $dbu}]
set register_clock_pins [get_pins [all_registers -clock clk -clock_pins]]
proc best_size {buffer name sizes} {
    set best {}
    foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        lassign [offsets $name] late early
        set miss [expr {max(abs($late), abs($early))}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $size $miss] }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}

# Sizes the trunk and tap buffers, and returns the offset of the trunk's registers.
proc size_trunk {trunk} {
    best_size [dict get $::trunk_buffers $trunk] $trunk $::trunk_sizes
    best_size [dict get $::tap_buffers $trunk] $trunk $::trunk_sizes
    lassign [offsets $trunk] late early
    expr {max(abs($late), abs($early))}
}

set trunk_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sizes [concat {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L} $trunk_sizes]
estimate_parasitics -placement
lassign [mean_arrival $register_clock_pins] mean_late mean_early
dict for {trunk buffer} $trunk_buffers {
    set best {}
    foreach choice [trunk_choices {*}[[dict get $tap_buffers $trunk] getLocation]] {
        lassign $choice site distance
        move_trunk $buffer $site
        estimate_parasitics -placement
        set miss [expr {[size_trunk $trunk] + $wire_cost * $distance}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $site $miss] }
    }
    move_trunk $buffer [lindex $best 0]
    puts [format "%s: beside %s, %.1f ps" $trunk [[lindex $best 0] getName] [lindex $best 1]]
}

foreach pass {first second} {
    estimate_parasitics -placement
    lassign [mean_arrival $register_clock_pins] mean_late mean_early
    dict for {trunk branch_names} $trunks {
        size_trunk $trunk
        foreach branch $branch_names {
            best_size [dict get $branch_buffers $branch] $branch $sizes
            foreach name [dict get $branches $branch] {
                best_size [dict get $group_buffers $name] $name $sizes
            }
        }
    }
}

# NEARBY LEAVES
# Each register of a small group joins the leaf within 30 um, of the tree or of a group, whose
# registers arrive nearest the mean. A leaf gains one register and a short wire, which moves it little.
estimate_parasitics -placement
lassign [mean_arrival $register_clock_pins] mean_late mean_early
set leaf_nets {}
foreach driver [concat $leaves [dict values $group_buffers]] {
    set net [[$driver findITerm Y] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [sta::db_to_sta_pin $iterm] }
    }
    lassign [mean_arrival $pins] late early
    set miss [expr {max(abs($late - $mean_late), abs($early - $mean_early))}]
    dict set leaf_nets [$net getName] [list $net $driver $miss]
}
foreach register $stragglers {
    lassign [$register getLocation] x y
    set clock [$register findITerm CLK]
    set best [dict get $leaf_nets [[$clock getNet] getName]]
    dict for {name leaf} $leaf_nets {
        lassign $leaf net driver miss
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > 30 * $dbu} continue
        if {$miss < [lindex $best 2]} { set best $leaf }
    }
    if {[lindex $best 0] ne [$clock getNet]} {
        $clock disconnect
        $clock connect [lindex $best 0]
    }
}
puts "tree leaves left without registers and removed: [remove_empty_leaves]"

# SCAN CHAIN ENDS
# Sign-off counts the first and last flop of each chain among the port registers, since scan_in and
# scan_out reach them, and holds them to the same window around the clock's mean. The stitch picks its
# ends by location, before the tree, and an end behind a clock gate whose subtree has two levels came
# 48 ps after the mean at SS. A layout that sets SCAN_END_WINDOW (ps) moves each chain end that arrives
# further than that from the mean, at SS late or FF early, to another flop of the same chain: of the
# SCAN_END_REACH flops nearest that end of the chain, the one whose arrival misses the mean least, with
# 0.1 ps charged for each um from the old end. The chain keeps its flops and its length, and the moved
# flop's neighbours are joined to each other. Placement and the tree stay as they are.
proc scan_flop {iterm} {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF[HL]x} [[[$iterm getInst] getMaster] getName]]}
}

# The SI pins and scan_out ports that a net reaches through buffers and inverters, which repair puts on
# the chains in pairs. Every link must reach its load without inversion.
proc scan_reach {net {inverted 0}} {
    set reached {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[scan_flop $iterm]} {
            if {$inverted} { error "[[$iterm getInst] getName]/SI is reached through an odd number of inverters" }
            lappend reached $iterm
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend reached {*}[scan_reach $output [expr {$inverted ^ [string match INV* $master]}]] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            if {$inverted} { error "[$bterm getName] is reached through an odd number of inverters" }
            lappend reached $bterm
        }
    }
    return $reached
}

# The flops of chain index, scan_in first.
proc chain_flops {index} {
    set net [[$::block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    while {1} {
        set reached [scan_reach $net]
        if {[llength $reached] != 1} {
            error "scan chain $index: [llength $reached] loads after [llength $flops] flops"
        }
        set next [lindex $reached 0]
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne "scan_out\[$index\]"} { error "scan chain $index ends at [$next getName]" }
            return $flops
        }
        lappend flops [$next getInst]
        if {[llength $flops] > 4000} { error "scan chain $index does not end" }
        set net [[[$next getInst] findITerm QN] getNet]
    }
}

# Buffers and inverters left driving nothing go, with their nets.
proc remove_dead_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        set buffer [$iterm getInst]
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} continue
        remove_dead_buffers $output
        set loads [lmap other [$output getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        if {[llength $loads] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
}

# Each flop is measured against its own clock's mean.
proc clock_miss {flop} {
    lassign [dict get $::scan_clock_means [dict get $::scan_flop_clocks [$flop getName]]] mean_late mean_early
    lassign [mean_arrival [list [sta::db_to_sta_pin [$flop findITerm CLK]]]] late early
    expr {max(abs($late - $mean_late), abs($early - $mean_early))}
}

# Takes flop out of its place in the chain: its successor's SI joins the net on its own SI.
proc unlink_flop {flop next} {
    set input [[$flop findITerm SI] getNet]
    set old [[$flop findITerm QN] getNet]
    set si [$next findITerm SI]
    $si disconnect
    $si connect $input
    remove_dead_buffers $old
}

if {[info exists ::env(SCAN_END_WINDOW)]} {
    estimate_parasitics -placement
    set scan_clock_means {}
    set scan_flop_clocks {}
    foreach clock {clk s_axi_aclk} {
        set pins [get_pins [all_registers -clock $clock -clock_pins]]
        dict set scan_clock_means $clock [mean_arrival $pins]
        foreach pin $pins {
            dict set scan_flop_clocks [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $clock
        }
    }
    set reach [expr {[info exists ::env(SCAN_END_REACH)] ? $::env(SCAN_END_REACH) : 64}]
    set moved 0
    for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
        foreach end {first last} {
            set flops [chain_flops $index]
            set old [expr {$end eq "first" ? [lindex $flops 0] : [lindex $flops end]}]
            set old_miss [clock_miss $old]
            if {$old_miss <= $::env(SCAN_END_WINDOW)} continue
            set candidates [expr {$end eq "first" ? [lrange $flops 1 $reach] : [lrange [lreverse $flops] 1 $reach]}]
            lassign [$old getLocation] old_x old_y
            set best {}
            foreach flop $candidates {
                lassign [$flop getLocation] x y
                set cost [expr {[clock_miss $flop] + $wire_cost * (abs($x - $old_x) + abs($y - $old_y))}]
                if {$best eq "" || $cost < [lindex $best 1]} { set best [list $flop $cost] }
            }
            set new [lindex $best 0]
            if {$new eq "" || [clock_miss $new] >= $old_miss} {
                puts [format "scan chain %d %s flop %s: %.1f ps from the mean, no better flop within %d" \
                    $index $end [$old getName] $old_miss $reach]
                continue
            }
            set position [lsearch -exact $flops $new]
            unlink_flop $new [lindex $flops $position+1]
            if {$end eq "first"} {
                # scan_in's net now feeds the new first flop, which feeds the old one.
                set old_si [$old findITerm SI]
                set head [$old_si getNet]
                $old_si disconnect
                [$new findITerm SI] disconnect
                [$new findITerm SI] connect $head
                $old_si connect [[$new findITerm QN] getNet]
            } else {
                # The old last flop feeds the new one, whose output drives scan_out directly. Buffers that
                # served only the port go.
                set tail [[$old findITerm QN] getNet]
                [$new findITerm SI] disconnect
                [$new findITerm SI] connect $tail
                set port [$block findBTerm scan_out\[$index\]]
                $port disconnect
                $port connect [[$new findITerm QN] getNet]
                remove_dead_buffers $tail
            }
            set check [chain_flops $index]
            if {[llength $check] != [llength $flops] || [lindex $check [expr {$end eq "first" ? 0 : "end"}]] ne $new} {
                error "scan chain $index: the $end flop did not move"
            }
            puts [format "scan chain %d %s flop: %s for %s, %.1f ps from the mean for %.1f ps" $index $end \
                [$new getName] [$old getName] [clock_miss $new] $old_miss]
            incr moved
        }
    }
    puts "scan chain ends moved: $moved"
}

# PORT WINDOW ON THE ESTIMATE
proc report_port_window {} {
    estimate_parasitics -placement
    lassign [mean_arrival $::register_clock_pins] ::mean_late ::mean_early
    puts [format "clk mean arrival %.1f ps late at SS, %.1f ps early at FF" $::mean_late $::mean_early]
    dict for {trunk branch_names} $::trunks {
        set buffer [dict get $::trunk_buffers $trunk]
        puts [format "%s: %s from %s, tap %s, %+.1f ps at SS, %+.1f ps at FF" $trunk [[$buffer getMaster] getName] \
            [[[$buffer findITerm A] getNet] getName] [[[dict get $::tap_buffers $trunk] getMaster] getName] \
            {*}[offsets $trunk]]
        foreach branch $branch_names {
            set buffer [dict get $::branch_buffers $branch]
            puts [format "  %s: %s, %+.1f ps at SS, %+.1f ps at FF" $branch [[$buffer getMaster] getName] \
                {*}[offsets $branch]]
            foreach name [dict get $::branches $branch] {
                set buffer [dict get $::group_buffers $name]
                puts [format "    %s: %d registers, %s, %+.1f ps at SS, %+.1f ps at FF" $name \
                    [llength [dict get $::groups $name]] [[$buffer getMaster] getName] {*}[offsets $name]]
            }
        }
    }
    set worst {0 0 none}
    foreach register $::port_registers {
        lassign [mean_arrival [list [sta::db_to_sta_pin [$register findITerm CLK]]]] late early
        set late [expr {$late - $::mean_late}]
        set early [expr {$early - $::mean_early}]
        if {max(abs($late), abs($early)) > max(abs([lindex $worst 0]), abs([lindex $worst 1]))} {
            set worst [list $late $early [$register getName]]
        }
    }
    puts [format "port window on the estimate: %+.1f ps at SS, %+.1f ps at FF, at %s" {*}$worst]
}
detailed_placement
report_port_window

# A layout that must keep given insertion delays trims them here, before timing repair.
if {[info exists ::env(CLOCK_INSERTION)]} {
    source [file dirname [info script]]/clock_insertion.tcl
    trim_insertion
    detailed_placement
    report_port_window
}

# The copies of split gates draw their enables and scan_en across the block, so those nets are repaired
# once the tree stands. The functional constraints hold scan_en at 0, which hides its nets from repair, so
# the hold is lifted for it.
if {[info exists ::env(CLOCK_GATE_SPLIT)]} {
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
}

# TIMING REPAIR
# Port delays count from the tree's mean arrival, so the constraints are read again over the built tree.
read_constraints_over {estimate_parasitics -placement}
report_clock_skew -digits 1

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# A layout that allows SLVT gives it to the paths that still fail, and hold is repaired again behind it.
if {[info exists ::env(CTS_SLVT_MARGIN)]} {
    source [file dirname [info script]]/vt_swap.tcl
    estimate_parasitics -placement
    swap_failing_to_slvt $::env(CTS_SLVT_MARGIN)
    repair_timing -hold -hold_margin 10
    detailed_placement
    check_placement
}

# Repair must have left every SRAM clock pin on its own gate.
if {$sram_clock_gates} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
            set driver [driver_of [$pin getNet]]
            if {$driver eq "" || ![regexp {^ICG} [[$driver getMaster] getName]] || [[$driver findITerm CLK] getNet] eq "NULL"} {
                error "[$inst getName]/[[$pin getMTerm] getName] lost its clock gate"
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report_dir/4_cts_hold.rpt
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
