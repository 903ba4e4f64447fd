# SLVT ON FAILING PATHS
# Synthesis and repair use LVT and RVT only, since SLVT is on the dont-use list of every stage. A layout
# that allows SLVT gives it here to cells of paths that still fail after repair, so that its share stays
# small and leakage rises only where timing needs it. A twin of the same function and size has the same
# footprint and pins, so the swap moves nothing and needs no new routing. Registers, clock gates and
# clock buffers keep their Vt: a faster register eats the hold margin of its scan path.

proc slvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    expr {$twin eq "NULL" ? "" : $twin}
}

# Cells of the data path, with the delay of each stage (input pin to output pin).
proc path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lassign $previous previous_pin previous_arrival
            set cell [get_cells -of_objects $pin]
            if {[get_cells -of_objects $previous_pin] eq $cell} {
                lappend stages [list [sta::sta_to_db_inst $cell] [expr {$arrival - $previous_arrival}]]
            }
        }
        set previous [list $pin $arrival]
    }
    return $stages
}

# On each path under the margin, the slowest stages take SLVT until the expected gain covers the miss:
# SLVT is taken as 12% faster than the cell it replaces. Rounds repeat on the paths that then fail.
# Endpoints, where given, confine the step to the paths that end there.
proc swap_failing_to_slvt {margin {rounds 6} {endpoints {}}} {
    set gain 0.12
    set swapped 0
    set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack {*}$to]
        set changed 0
        foreach path $paths {
            set needed [expr {$margin - [get_property $path slack]}]
            set stages [lsort -real -decreasing -index 1 [path_stages $path]]
            foreach stage $stages {
                if {$needed <= 0} break
                lassign $stage inst delay
                set master [$inst getMaster]
                if {[$master isSequential] || ![$master isCore]} continue
                if {[regexp {^ICG} [$master getName]] || [$inst isDoNotTouch]} continue
                set net [[$inst getFirstOutput] getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
                set twin [slvt_twin $master]
                if {$twin eq ""} {
                    if {[regexp {_SL$} [$master getName]]} { set needed [expr {$needed - $gain * $delay}] }
                    continue
                }
                $inst swapMaster $twin
                set needed [expr {$needed - $gain * $delay}]
                incr changed
            }
        }
        set swapped [expr {$swapped + $changed}]
        puts [format "SLVT round %d: %d paths under %.1f ps, %d cells swapped" $round [llength $paths] $margin $changed]
        if {$changed == 0} break
    }
    puts "SLVT cells given to failing paths: $swapped"
    return $swapped
}
