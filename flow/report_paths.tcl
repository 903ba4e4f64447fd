set repository [file normalize [file dirname [info script]]/..]
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set scene "[dict get {slow SS fast FF} $corner] $mode"
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
# The views of the project's own timing checks: every threshold flavour at the corner, and the SRAMs'
# typical view.
set lib_dir $platform_dir/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $layout/6_final.def

# PARASITICS
# Where SPEF_FILE does not exist yet, the routed DEF is extracted into it with the kit's rules and the kit's
# via resistances, as sign-off extracts it. The layout tool's own 6_final.spef holds about 8% more
# capacitance, which takes about 10 ps off the worst setup slack.
set spef_file $::env(SPEF_FILE)
if {![file exists $spef_file]} {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
}
read_spef $spef_file

# CONSTRAINTS
# The SDC is read over the parasitics, so that the register that the port delays refer to is picked from
# the routed clock latencies.
set clock_tree_built 1
read_sdc $repository/constraints/hkc_$mode.sdc
puts "scene $scene, parasitics [file tail $spef_file]"

# PATH FIGURES
# The worst path of a query: start, end, slack, the cells on its data path (buffers and inverters apart
# from logic), and where its data path delay goes. Everything is read off the path before the next timing
# query, an arrival included, because that query frees it.
proc worst_path {label path_delay args} {
    set path_ends [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $path_ends] == 0} {
        error "no $path_delay path for $label at $::scene"
    }
    set path_end [lindex $path_ends 0]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set figures [dict create label $label slack [get_property $path_end slack] \
        start [get_full_name $start] end [get_full_name $end] start_pin $start end_pin $end \
        logic 0.0 buffers 0.0 wire 0.0 logic_cells 0 buffer_cells 0]
    set period [get_property [get_property $path_end startpoint_clock] period]
    set points [lmap point [get_property $path_end points] {
        list [get_property $point pin] [get_property $point arrival]
    }]

    # The launch is the port's input delay, counted from the clock edge at 0, or the launching cell's
    # clock-to-output. A launch on a later edge (a path between the two clocks) is taken back by whole
    # periods of the launching clock, since no clock-to-output is as long as a period.
    set arrival [lindex $points 0 1]
    if {[get_property $start is_port]} {
        dict set figures launch_stage input
        dict set figures launch $arrival
    } else {
        set launch_cell [get_cells -of_objects $start]
        set clock_pin [get_pins -of_objects $launch_cell -filter is_clock]
        set launch [expr {$arrival - [get_property $clock_pin arrival_${path_delay}_rise]}]
        set launch [expr {$launch - $period * floor($launch / $period)}]
        set memory [get_property [get_lib_cells -of_objects $launch_cell] is_memory]
        dict set figures launch_stage [expr {$memory ? "SRAM clock-to-output" : "clock-to-Q"}]
        dict set figures launch $launch
    }
    dict set figures largest [dict get $figures launch]
    dict set figures largest_stage [dict get $figures launch_stage]

    foreach point [lrange $points 1 end] {
        lassign $point pin point_arrival
        set delay [expr {$point_arrival - $arrival}]
        set arrival $point_arrival
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            set stage [get_property $cell ref_name]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                dict incr figures buffer_cells
                dict set figures buffers [expr {[dict get $figures buffers] + $delay}]
            } else {
                dict incr figures logic_cells
                dict set figures logic [expr {[dict get $figures logic] + $delay}]
            }
        } else {
            set stage "wire to [get_full_name $pin]"
            dict set figures wire [expr {[dict get $figures wire] + $delay}]
        }
        if {$delay > [dict get $figures largest]} {
            dict set figures largest $delay
            dict set figures largest_stage $stage
        }
    }
    dict set figures data [expr {[dict get $figures launch] + [dict get $figures logic] \
        + [dict get $figures buffers] + [dict get $figures wire]}]
    return $figures
}

# The group of the data path that takes the most time, with its share, and the largest single stage.
proc dominant {figures} {
    set groups [list [dict get $figures launch_stage] [dict get $figures launch] \
        logic [dict get $figures logic] buffers [dict get $figures buffers] wire [dict get $figures wire]]
    lassign [lsort -real -decreasing -stride 2 -index 1 $groups] group delay
    set text [format "%s %.0f ps (%.0f%%)" $group $delay [expr {100.0 * $delay / [dict get $figures data]}]]
    if {[dict get $figures largest_stage] ne $group} {
        append text [format ", top %s %.0f ps" [dict get $figures largest_stage] [dict get $figures largest]]
    }
    return $text
}

proc depth {figures} {
    format "%d+%d" [dict get $figures logic_cells] [dict get $figures buffer_cells]
}

set row_format "%-5s %-8s %-24s %8s %6s  %-60s %s"
proc path_row {check label figures} {
    format $::row_format $check $::scene $label [format %+.1f [dict get $figures slack]] [depth $figures] \
        [dominant $figures] "[dict get $figures start] -> [dict get $figures end]"
}

# Instance pins by their library pin name, such as the D pins of a register bank.
proc pins_named {cells names} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] in $names} { lappend found $pin }
    }
    if {[llength $found] == 0} {
        error "no pin $names on the [llength $cells] cells given"
    }
    return $found
}

# PORTS AND CLOCKS
set clk_registers [all_registers -clock clk]
set axi_registers [all_registers -clock s_axi_aclk]
set request_in [get_ports {req_valid req_data[*]}]
set reply_out [get_ports {rsp_valid rsp_data[*]}]
set report_in [get_ports rpt_ready]
set report_out [get_ports {rpt_valid rpt_data[*]}]
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_in [lmap port $axi_in { expr {[get_full_name $port] eq "s_axi_aclk" ? [continue] : $port} }]
set axi_out [get_ports -filter "direction == output" s_axi_*]

# WORST PATHS
set setup_queries [list \
    "clk reg-to-reg" [list -from $clk_registers -to $clk_registers] \
    "s_axi_aclk reg-to-reg" [list -from $axi_registers -to $axi_registers] \
    "request in (req_*)" [list -from $request_in] \
    "reply out (rsp_*)" [list -to $reply_out] \
    "report in (rpt_ready)" [list -from $report_in] \
    "report out (rpt_*)" [list -to $report_out] \
    "AXI4-Lite in (s_axi_*)" [list -from $axi_in] \
    "AXI4-Lite out (s_axi_*)" [list -to $axi_out] \
    "clk -> s_axi_aclk" [list -from $clk_registers -to $axi_registers] \
    "s_axi_aclk -> clk" [list -from $axi_registers -to $clk_registers]]
set hold_queries [list "any path" {}]
if {$mode eq "func"} {
    lappend hold_queries \
        "clk -> s_axi_aclk" [list -from $clk_registers -to $axi_registers] \
        "s_axi_aclk -> clk" [list -from $axi_registers -to $clk_registers]
}

set rows {}
if {$corner eq "slow" && $mode eq "func"} {
    lappend rows "depth: logic cells + buffers and inverters on the data path"
    lappend rows "dominant stage: the largest group of the data path delay (launch, logic, buffers or wire) and its"
    lappend rows "share, then the largest single stage; the launch of an input is the port's arrival, which holds the"
    lappend rows "clock latency of the register that the port delays refer to, the input delay and the port's driver"
    lappend rows ""
    lappend rows [format $row_format check scene path "slack ps" depth "dominant stage" "start -> end"]
    foreach {label query} $setup_queries {
        lappend rows [path_row setup $label [worst_path $label max {*}$query]]
    }
}
foreach {label query} $hold_queries {
    lappend rows [path_row hold $label [worst_path $label min {*}$query]]
}
set rows_file [open $report_dir/paths_${corner}_$mode.txt w]
puts $rows_file [join $rows \n]
close $rows_file

# WORST SETUP PATH
if {$corner eq "slow" && $mode eq "func"} {
    set worst [worst_path "worst setup" max]
    report_checks -path_delay max -through [dict get $worst start_pin] -to [dict get $worst end_pin] \
        -format full -digits 1 > $report_dir/worst_setup.rpt
    source [file dirname [info script]]/report_risks.tcl
}
