# Every flop becomes the scan flop of the same edge, drive and threshold. The kit's scan flops have only
# QN, like the flops that synthesis maps to, so the function is unchanged and each chain inverts at every
# stage. SE goes to scan_en; SI stays open until stitching.
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQN|DFFLQN)(x[0-9]+_ASAP7_75t_[LRS]+)$} [$master getName] -> kind tail]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $kind]$tail]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation $x $y
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

set plain_flops [lmap inst [$block getInsts] {
    expr {[regexp {^DFF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain_flops]} {
    error "flops without a scan twin: [lrange $plain_flops 0 9]"
}
global_connect
puts "scan swap: $swapped flops"
