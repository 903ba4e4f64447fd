set corner_tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set flat [expr {$::env(SIDE) eq "flat"}]

# LIBRARIES AND NETLIST
if {$flat} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {L R SL} {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
} else {
    read_liberty $::env(LIBERTY)
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the SDC, because a load that the SDC sets after the SPEF is timed wrongly.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$flat} {
    read_spef $::env(SPEF_FILE)
}

# PATHS AT THE PORTS
# Every path at a port with its launching clock edge, arrival and required time in ps.
proc ps {time} { format %.3f [sta::time_sta_ui $time] }

sta::find_requireds
set ports [get_ports *]
foreach port $ports {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set net [[$pin term] net]
    set loads 0
    if {$net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net]]
    }
    set kind [expr {[sta::is_clock_src $pin] ? "clock" : "data"}]
    puts "port $name [get_property $port direction] $kind loads $loads case [sta::pin_case_logic_value $pin]"
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[string match "* unclocked *" $tag] || [string match "*(clock *" $tag]} continue
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} {
                    error "unparsed path tag at $name: $tag"
                }
                set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                set launch [expr {[string match "* input *" $tag] ? "input" : "register"}]
                puts "path $name $rf $side $clock [ps $edge] $launch [ps [$path arrival]] [ps [$path required]]"
            }
            $paths finish
        }
    }
}

# PIN LOADS AND LIMITS
# The load inside each port net is its wire and every pin on it but the port. An input's slew limit is
# found from a port slew at the library default, to which the worst pin's margin to its own limit adds.
if {$flat} {
    set probe_slew 320
    set pin_line {^\s+\S+ (?:input|output) \(\S+\) ([0-9.]+)(?:-([0-9.]+))?$}
    set_input_transition $probe_slew [all_inputs]
    foreach port $ports {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set net [[$pin term] net]
        if {$net eq "NULL"} continue
        set net_name [get_full_name $net]
        with_output_to_variable text [list report_net -digits 6 $net_name]
        if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            error "no wire capacitance for $name"
        }
        set wire [expr {$high eq "" ? $low : max($low, $high)}]
        set pins 0.0
        foreach line [split $text \n] {
            if {[regexp $pin_line $line -> low high]} {
                set pins [expr {$pins + ($high eq "" ? $low : max($low, $high))}]
            }
        }
        set report [list report_check_types -max_slew -max_capacitance -verbose -digits 4 -net $net_name]
        with_output_to_variable text $report
        set slew_limit none
        set slew none
        set capacitance_limit none
        regexp {max slew\n\nPin [^\n]*\nmax slew +([-0-9.]+)\nslew +([-0-9.]+)\n} $text -> slew_limit slew
        regexp {max capacitance\n\nPin [^\n]*\nmax capacitance +([-0-9.]+)\n} $text -> capacitance_limit
        if {[get_property $port direction] eq "input" && $slew ne "none"} {
            set slew_limit [format %.4f [expr {$probe_slew + $slew_limit - $slew}]]
        }
        set load [format %.6f [expr {$wire + $pins}]]
        puts "load $name $load max_transition $slew_limit max_capacitance $capacitance_limit"
    }
}
puts "done [llength $ports] ports"
