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
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
        if {[$pin getNet] eq "NULL"} {
            error "[$inst getName]/[[$pin getMTerm] getName] has no clock"
        }
        dict lappend sram_clocks [$inst getName] [[$pin getMTerm] getName]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off the tree: [dict size $sram_clocks]"

# CLOCK TREES
# One tree a clock. The skew limit keeps the core within 80 ps and the port registers within 30 ps of
# their clock's mean, with room for routing. Both trees are balanced together, so that the paths between
# clk and s_axi_aclk see only the port offset that the constraints allow for.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_skew 40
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
# within 30 ps of that mean. On the tree's own leaves these registers took whatever their branch gave:
# the reply registers below one wide, late branch in the east arm came 23 ps after the mean. They get
# small trees of their own instead, at the depth of the tree's leaves. Each interface's registers are
# split by location into groups with a leaf buffer each, and up to six neighbouring groups hang on a
# branch buffer fed from the tree two levels above its leaves. Feeds and sizes are then chosen by the
# measured arrivals, so that every group lands on the mean at both corners. Arrivals are taken on the
# placement estimate, the max at SS and the min at FF.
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

set interfaces [dict create \
    request [port_path_registers [get_fanout -from [get_ports {req_valid req_data[*]}] -flat -endpoints_only]] \
    reply [port_path_registers [get_fanin -to [get_ports {rsp_valid rsp_data[*]}] -flat -startpoints_only]] \
    report [port_path_registers [concat \
        [get_fanout -from [get_ports rpt_ready] -flat -endpoints_only] \
        [get_fanin -to [get_ports {rpt_valid rpt_data[*]}] -flat -startpoints_only]]]]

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
# free tree move, so a register behind a clock gate keeps its gate. A group under 8 registers would
# be clocked early by its lightly loaded buffer, so those registers join a nearby leaf further on.
set free_leaf_nets {}
foreach leaf $leaves {
    dict set free_leaf_nets [[[$leaf findITerm Y] getNet] getName] 1
}
set groups {}
set group_buffers {}
set stragglers {}
dict for {interface registers} $interfaces {
    set movable {}
    foreach register $registers {
        set clock_net [[$register findITerm CLK] getNet]
        if {[dict exists $free_leaf_nets [$clock_net getName]]} {
            lappend movable $register
        } else {
            puts "port register [$register getName] stays behind [$clock_net getName]"
        }
    }
    set index 0
    foreach members [split_by_location $movable 24 [expr {30 * $dbu}]] {
        if {[llength $members] < 8} {
            lappend stragglers {*}$members
            continue
        }
        set name ${interface}_clock_$index
        dict set groups $name $members
        dict set group_buffers $name [add_clock_buffer $name BUFx6f_ASAP7_75t_L $members \
            [lmap register $members { $register findITerm CLK }]]
        incr index
    }
    puts "$interface: [llength $registers] port-path registers, $index groups"
}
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

# BRANCHES
# Up to six groups of one interface within 40 um share a branch buffer, fed from the tree two levels
# above its leaves, so that a port register passes as many buffers as one on the tree's own leaves.
# Its feed candidates are those nets, each offered at its load nearest the groups' centre, within
# 60 um, or the nearest net alone where none is that close. The branch buffer stands beside that load,
# so that the feed net gains one input pin and no wire, and the branch buffer drives the wire to its
# groups. Hung at the groups instead, four branches on one feed net made everything below it 10 ps late.
set feeds {}
foreach leaf $leaves {
    set above [driver_of [[$leaf findITerm A] getNet]]
    if {$above eq "" || [$above findITerm A] eq "NULL"} continue
    set feed [[$above findITerm A] getNet]
    dict set feeds [$feed getName] $feed
}
proc feed_choices {x y} {
    set choices {}
    set nearest {}
    dict for {name net} $::feeds {
        set best {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $net $iterm $distance]
            }
        }
        if {$best eq ""} continue
        if {[lindex $best 2] <= 60 * $::dbu} { lappend choices $best }
        if {$nearest eq "" || [lindex $best 2] < [lindex $nearest 2]} { set nearest $best }
    }
    expr {[llength $choices] ? $choices : [list $nearest]}
}

set branches {}
set branch_buffers {}
set branch_centres {}
dict for {interface registers} $interfaces {
    set buffers [lmap {name buffer} $group_buffers {
        expr {[string match ${interface}_* $name] ? $buffer : [continue]}
    }]
    if {![llength $buffers]} continue
    set index 0
    foreach members [split_by_location $buffers 6 [expr {40 * $dbu}]] {
        set name ${interface}_branch_$index
        dict set branches $name [lmap buffer $members { string range [$buffer getName] 0 end-7 }]
        set buffer [add_clock_buffer $name BUFx8_ASAP7_75t_L $members \
            [lmap member $members { $member findITerm A }]]
        lassign [lindex [lsort -integer -index 2 [feed_choices {*}[$buffer getLocation]]] 0] net load
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}[[$load getInst] getLocation]
        dict set branch_buffers $name $buffer
        dict set branch_centres $name [centre $members]
        incr index
    }
    puts "$interface: $index branches"
}

# FEEDS AND SIZES
# The delay from each branch buffer's input to its registers is measured on its first feed. The
# branch then moves to the candidate whose arrival plus that delay lands nearest the mean at both
# corners, and the choice is made once more on the new feeds. Each branch buffer is then sized a step
# at a time toward the mean, and each group buffer likewise once its branch is settled. Where a step
# takes a buffer past the mean, the nearer of its last two sizes stays.
proc mean_arrival {pins} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

# Offsets from the clock's mean of the registers below the named branches or groups.
proc offsets {names} {
    set pins {}
    foreach name $names {
        set group_names [expr {[dict exists $::branches $name] ? [dict get $::branches $name] : [list $name]}]
        foreach group $group_names {
            foreach register [dict get $::groups $group] {
                lappend pins [sta::db_to_sta_pin [$register findITerm CLK]]
            }
        }
    }
    lassign [mean_arrival $pins] late early
    list [expr {$late - $::mean_late}] [expr {$early - $::mean_early}]
}

set register_clock_pins [get_pins [all_registers -clock clk -clock_pins]]
foreach pass {first second} {
    estimate_parasitics -placement
    lassign [mean_arrival $register_clock_pins] mean_late mean_early
    set moved 0
    dict for {name buffer} $branch_buffers {
        set input [$buffer findITerm A]
        lassign [offsets [list $name]] late early
        lassign [mean_arrival [list [sta::db_to_sta_pin $input]]] input_late input_early
        set best {}
        foreach choice [feed_choices {*}[dict get $branch_centres $name]] {
            lassign $choice net load
            lassign [mean_arrival [list [sta::db_to_sta_pin $load]]] feed_late feed_early
            set miss [expr {max(abs($feed_late - $input_late + $late), abs($feed_early - $input_early + $early))}]
            if {$best eq "" || $miss < [lindex $best 2]} { set best [list $net $load $miss] }
        }
        lassign $best net load
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
            $buffer setLocation {*}[[$load getInst] getLocation]
            incr moved
        }
    }
    puts "$pass choice of feeds: $moved branches moved"
}

set tolerance 2.0
set settled {}
set last_try {}
proc size_step {buffer offsets sizes} {
    lassign $offsets late early
    set name [$buffer getName]
    set miss [expr {max(abs($late), abs($early))}]
    set direction [expr {$late + $early > 0 ? 1 : -1}]
    if {[dict exists $::last_try $name]} {
        lassign [dict get $::last_try $name] last_miss last_master last_direction
        if {$direction != $last_direction} {
            if {$last_miss < $miss} {
                $buffer swapMaster [[ord::get_db] findMaster $last_master]
            }
            dict set ::settled $name 1
            return 0
        }
    }
    set size [expr {[lsearch $sizes [[$buffer getMaster] getName]] + $direction}]
    if {$miss <= $::tolerance || $size < 0 || $size >= [llength $sizes]} {
        dict set ::settled $name 1
        return 0
    }
    dict set ::last_try $name [list $miss [[$buffer getMaster] getName] $direction]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
    return 1
}

set branch_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set group_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    lassign [mean_arrival $register_clock_pins] mean_late mean_early
    set steps 0
    dict for {branch names} $branches {
        set buffer [dict get $branch_buffers $branch]
        if {![dict exists $settled [$buffer getName]]} {
            incr steps [size_step $buffer [offsets [list $branch]] $branch_sizes]
            continue
        }
        foreach name $names {
            set buffer [dict get $group_buffers $name]
            if {[dict exists $settled [$buffer getName]]} continue
            incr steps [size_step $buffer [offsets [list $name]] $group_sizes]
        }
    }
    puts "sizing round $round: $steps buffers resized"
    if {$steps == 0} break
}

# NEARBY LEAVES
# Each register of a small group joins the leaf within 15 um, of the tree or of a group, whose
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
        if {abs($driver_x - $x) + abs($driver_y - $y) > 15 * $dbu} continue
        if {$miss < [lindex $best 2]} { set best $leaf }
    }
    if {[lindex $best 0] ne [$clock getNet]} {
        $clock disconnect
        $clock connect [lindex $best 0]
    }
}
puts "tree leaves left without registers and removed: [remove_empty_leaves]"

# PORT WINDOW ON THE ESTIMATE
proc report_port_window {} {
    estimate_parasitics -placement
    lassign [mean_arrival $::register_clock_pins] ::mean_late ::mean_early
    puts [format "clk mean arrival %.1f ps late at SS, %.1f ps early at FF" $::mean_late $::mean_early]
    dict for {branch names} $::branches {
        set buffer [dict get $::branch_buffers $branch]
        puts [format "%s: %s from %s, %+.1f ps at SS, %+.1f ps at FF" $branch [[$buffer getMaster] getName] \
            [[[$buffer findITerm A] getNet] getName] {*}[offsets [list $branch]]]
        foreach name $names {
            set buffer [dict get $::group_buffers $name]
            puts [format "  %s: %d registers, %s, %+.1f ps at SS, %+.1f ps at FF" $name \
                [llength [dict get $::groups $name]] [[$buffer getMaster] getName] {*}[offsets [list $name]]]
        }
    }
    set worst {0 0 none}
    foreach register [concat {*}[dict values $::interfaces]] {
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
