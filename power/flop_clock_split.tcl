foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_PORTS POWER_ACTIVITY POWER_HOLD POWER_OUT} {
    if {![info exists ::env($name)]} { puts "Error: $name is not set"; exit 1 }
}
foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_PORTS POWER_ACTIVITY} {
    if {![file readable $::env($name)]} { puts "Error: $::env($name) is not readable"; exit 1 }
}

# DESIGN AND PARASITICS
suppress_message STA 1212
set list_file [open $::env(POWER_LIBS)]
foreach lib [split [string trim [read $list_file]] \n] { read_liberty $lib }
close $list_file
read_db $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# ACTIVITY FROM THE WORKLOAD RUN
# The annotation file keeps its table in the ::so namespace.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# DATA PINS HELD
# Only the toggle density goes to zero. The duty stays, so that the state
# conditions of the clock pin's internal power keep their weights.
set held_pins 0
set held_flops 0
set held {}
if {$::env(POWER_HOLD)} {
    foreach inst [all_registers -cells] {
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell]} continue
        set clock_pins 0
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                incr clock_pins
                continue
            }
            lappend held $pin [lindex [get_property $pin activity] 1]
        }
        if {$clock_pins != 1} { puts "Error: [get_full_name $inst] ($cell) has $clock_pins clock pins"; exit 1 }
        incr held_flops
    }
}

# Every duty is read before the first change, because a change sends the
# next read through the whole activity propagation again.
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
    incr held_pins
}
puts "HELD $held_flops flops $held_pins pins"

# POWER BY INSTANCE
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set unannotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} continue
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} { puts "Error: no Liberty cell for $cell"; exit 1 }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
    }
}
close $table
puts "PINS $pins UNANNOTATED $unannotated"
puts "SCRIPT FINISHED"
