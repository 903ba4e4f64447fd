set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
# Typical corner only. The SRAM views come from the work folder, with the read arc edited.
foreach vt {R L SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_TT_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# NETLIST FOR SIMULATION
if {$::env(STEP) eq "netlist"} {
    write_verilog $::env(NETLIST_FILE)
    puts "STEP netlist written"
    exit 0
}

# PARASITICS
source $platform_dir/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
    # The SPEF may use another divider than the one that the netlist names use.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
    read_spef $::env(SPEF_FILE)
    sta::set_path_divider /
    puts "PARASITICS spef"
} else {
    estimate_parasitics -placement
    puts "PARASITICS placement"
}

# PORT LOADS
# No clock is defined. With clocks, every pin of the clock network would take the clock's full rate in
# place of its simulated one, and the gated branches would look ungated.
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} {
        set_load -pin_load $::env(PORT_LOAD_PF) $port
    }
}

# ACTIVITY
# Every pin of a net and every input port take the net's toggle rate (per second) and duty from the run.
source $::env(ACTIVITY_FILE)
set annotated_nets 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists stage_power_activity($name)]} continue
    incr annotated_nets
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$stage_power_activity($name)
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists stage_power_activity($name)]} {
        sta::set_power_input_port_activity $port {*}$stage_power_activity($name)
    }
}
puts "ACTIVITY nets $annotated_nets"

# POWER BY INSTANCE
set table [open $::env(POWER_TABLE) w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# ANNOTATION
# A pin counts as annotated when the power was computed with an activity from the simulation.
set unannotated [open $::env(UNANNOTATED_FILE) w]
set pins 0
set annotated 0
set missing_cells 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        set cell [get_property $inst ref_name]
        if {![string match TAPCELL* $cell] && ![string match FILLER* $cell]} {
            puts "NO_LIBERTY [get_full_name $inst] $cell"
            incr missing_cells
        }
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        } else {
            puts $unannotated "[get_full_name $pin] [get_property $pin activity]"
        }
    }
}
close $unannotated
puts "ANNOTATION pins $pins annotated $annotated cells_without_liberty $missing_cells"
puts "STEP power finished"
