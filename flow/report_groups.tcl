# Setup slack by the groups of the plan's path table, and a histogram of every endpoint's slack, on the
# parasitics that the caller has estimated. Sourced by a stage script; report_groups writes one file.

# The plan's group of a path, by its ends and clocks. Port groups come first, then the units.
proc path_group {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    foreach {pattern group} {
        {^req_}                  "request in"
        {^rst_n$}                "request in"
        {^rpt_}                  "report in"
        {^s_axi_}                "AXI4-Lite in"
        {^scan_}                 "scan in"
    } {
        if {[regexp $pattern $start]} { return $group }
    }
    foreach {pattern group} {
        {^rsp_}                  "reply out"
        {^rpt_}                  "report out"
        {^s_axi_}                "AXI4-Lite out"
        {^scan_}                 "scan out"
    } {
        if {[regexp $pattern $end]} { return $group }
    }
    if {$start_clock ne $end_clock} { return "$start_clock to $end_clock" }
    foreach {pattern group} {
        {^u_regs[./]statistic}   "statistics carry"
        {^u_hash[./]}            "u_hash"
        {^u_filter[./]}          "u_filter"
        {^u_keystore[./]}        "key compare and length"
        {^u_sketch[./]}          "sketch update"
        {^u_report[./]}          "report decision"
        {^u_insert[./]}          "insertion"
        {^u_valstore[./]}        "value store"
        {^u_egress[./]}          "egress"
    } {
        if {[regexp $pattern $end]} { return $group }
    }
    return "other $end_clock"
}

# Worst slack and the count of endpoints under the margin for each group, from the worst path of every
# endpoint under the margin, and a histogram of all endpoints in 20 ps bins.
proc report_groups {file {margin 50}} {
    set groups {}
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    foreach path $paths {
        set group [path_group $path]
        set slack [get_property $path slack]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $slack 0 0 [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $groups $group] worst failing near start end
        if {$slack < 0} { incr failing }
        incr near
        dict set groups $group [list $worst $failing $near $start $end]
    }

    set bins {}
    set endpoints 0
    foreach pin [concat [get_pins [all_registers -data_pins]] [all_outputs]] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double $slack] || $slack > 1e20} continue
        set bin [expr {int(floor($slack / 20.0)) * 20}]
        if {$bin > 200} { set bin 200 }
        dict incr bins $bin
        incr endpoints
    }

    set out [open $file w]
    puts $out [format "%-26s %10s %8s %8s  %s" group "worst ps" failing "<$margin" "worst path"]
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] worst failing near start end
        puts $out [format "%-26s %10.1f %8d %8d  %s -> %s" $group $worst $failing $near $start $end]
    }
    puts $out ""
    puts $out "endpoints by setup slack, 20 ps bins (200 = 200 ps and more): $endpoints endpoints"
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $out [format "%6d %8d" $bin [dict get $bins $bin]]
    }
    close $out
    puts "path groups: $file"
}
