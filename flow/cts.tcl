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
