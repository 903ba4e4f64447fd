# Every set_max_transition with -clock_path is recorded as the SDC is read.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        lappend ::clock_path_limits [list [lindex $values 0] [lindex $values 1]]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file dirname [info script]]/read_corner.tcl

# LIMIT OF EACH CLOCK
set limit {}
foreach entry $clock_path_limits {
    lassign $entry value clocks
    foreach clock [get_clocks $clocks] {
        set name [get_name $clock]
        if {![dict exists $limit $name] || $value < [dict get $limit $name]} {
            dict set limit $name $value
        }
    }
}
puts "limits: $limit"

# CLOCK TREE PINS
# From each clock's source ports through buffers, inverters, clock gates and muxes, down to the clock
# pins of registers and SRAMs.
set passing {^(BUFx|HB\d|INVx|CKINVDC|ICGx|MUX|CKMUX)}
set tree_pins {}
dict for {clock value} $limit {
    set pending [get_property [get_clocks $clock] sources]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        if {[dict exists $seen [get_full_name $driver]]} continue
        dict set seen [get_full_name $driver] 1
        foreach pin [get_fanout -from $driver -pin_levels 1 -flat] {
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
            dict set tree_pins [get_full_name $pin] [list $pin $clock]
            set cell [get_cells -of_objects $pin]
            if {![regexp $passing [get_property $cell ref_name]]} continue
            if {[string match ICG* [get_property $cell ref_name]] && [get_name $pin] ne "CLK"} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                dict set tree_pins [get_full_name $output] [list $output $clock]
                lappend pending $output
            }
        }
    }
}

# SLEWS
set over 0
set worst_margin ""
foreach {name entry} $tree_pins {
    lassign $entry pin clock
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        error "no slew at $name"
    }
    set margin [expr {[dict get $limit $clock] - $slew}]
    if {$margin < 0} {
        incr over
        if {$over <= 5} { puts [format "over: %s %.1f ps (limit %s)" $name $slew [dict get $limit $clock]] }
    }
    if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst [format "%s %.1f ps on %s" $name $slew $clock]
    }
}
puts "pins [dict size $tree_pins] over $over worst $worst"
