source [file dirname [info script]]/read_corner.tcl

# CLOCK ARRIVALS
# The late arrival of the rising edge at every register clock pin, with the SDC's derates.
proc arrivals {clock} {
    set result {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set result [get_name [get_cells -of_objects $pin]] $arrival
    }
    return $result
}

# PORT-PATH REGISTERS
# Registers whose D is reached from an input of the list, or that drive an output of the list.
set input_ports [get_ports $::env(PORT_INPUTS)]
set output_ports [get_ports $::env(PORT_OUTPUTS)]
set port_registers {}
set reached [concat [get_fanout -from $input_ports -flat -endpoints_only] \
    [get_fanin -to $output_ports -flat -startpoints_only]]
foreach pin $reached {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    lappend port_registers [get_name [get_cells -of_objects $pin]]
}
set port_registers [lsort -unique $port_registers]

# Every register must be clocked by one of the clocks, or it would drop out of the figures unseen. Spare
# flops (spare_*) that are still unused have their clock tied low and are counted apart; a spare that a
# metal fix has put to use is clocked and counts as a register.
set clocked 0
set clocked_names {}
foreach clock $::env(CLOCKS) {
    set registers [all_registers -clock $clock]
    incr clocked [llength $registers]
    lappend clocked_names {*}[lmap register $registers { get_full_name $register }]
}
set spares 0
foreach name [lsearch -all -inline -glob [lmap register [all_registers] { get_full_name $register }] spare_*] {
    if {$name ni $clocked_names} { incr spares }
}
puts "spare registers $spares"
puts "registers [expr {[llength [all_registers]] - $spares}] clocked $clocked"

foreach clock $::env(CLOCKS) {
    set arrival [arrivals $clock]
    if {[dict size $arrival] == 0} {
        error "no register on clock $clock"
    }
    set values [dict values $arrival]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock %s registers %d mean %.1f min %.1f max %.1f skew %.1f" \
        $clock [llength $values] $mean $low $high [expr {$high - $low}]]
    dict for {register value} $arrival {
        if {$value == $low} { puts "earliest $clock $register" }
        if {$value == $high} { puts "latest $clock $register" }
    }

    set count 0
    set worst 0.0
    set worst_register none
    foreach register $port_registers {
        if {![dict exists $arrival $register]} continue
        incr count
        set offset [expr {[dict get $arrival $register] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_register $register
        }
    }
    puts [format "port %s registers %d worst %.1f at %s" $clock $count $worst $worst_register]
}
