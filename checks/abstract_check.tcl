proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform_dir [setting PLATFORM_DIR $flow_home/platforms/asap7]
set abstract_lef [setting ABSTRACT_LEF build/hkc/views/hkc.lef]
set work [setting WORK build/checks/abstract]
set_thread_count [setting THREADS 4]
file mkdir $work

proc finish {passed figure} {
    puts "CHECK abstract [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

proc body {} {
    global platform_dir abstract_lef work

    # TECHNOLOGY
    # The kit's technology LEF has its OVERLAP layer commented out. A chip that takes rectilinear blocks
    # defines that layer, so the check reads a copy of the kit's LEF with those lines restored.
    set source [open $platform_dir/lef/asap7_tech_1x_201209.lef]
    set text [read $source]
    close $source
    if {![regsub {\n#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n} $text \
              "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n" text]} {
        error "the kit's technology LEF has no commented OVERLAP layer to restore"
    }
    set tech_lef $work/technology.lef
    set target [open $tech_lef w]
    puts -nonewline $target $text
    close $target

    # LIBRARIES
    read_lef $tech_lef
    foreach vt {L R} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {![file isfile $abstract_lef]} {
        error "no abstract $abstract_lef"
    }
    utl::teeStringBegin
    read_lef $abstract_lef
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages problem]} {
        error "the abstract does not read cleanly: $problem"
    }
    set db [ord::get_db]
    set tech [$db getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set master [$db findMaster hkc]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        error "the abstract has no block hkc"
    }
    set outline {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "OVERLAP"} {
            lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $outline]} {
        error "the abstract gives no outline on the OVERLAP layer"
    }

    # PINS UNDER OBSTRUCTIONS
    # The router reaches a pin that an obstruction covers, so the overlap is measured here.
    set obstructions [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $obstructions $layer]} { set rect [odb::orSet [dict get $obstructions $layer] $rect] }
        dict set obstructions $layer $rect
    }
    set covered 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {![dict exists $obstructions $layer]} continue
                set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[odb::getRectangles [odb::andSet $pin [dict get $obstructions $layer]]] ne ""} {
                    incr covered
                }
            }
        }
    }

    # SUPPLY PINS
    set straps [dict create POWER 0 GROUND 0]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M9"} { dict incr straps [$mterm getSigType] }
            }
        }
    }
    if {[dict get $straps POWER] == 0 || [dict get $straps GROUND] == 0} {
        error "the abstract has no power or no ground pin on M9"
    }

    # TOP DIE
    # The block is placed with a margin that is a multiple of every layer's pitch and of the row
    # height, so that the chip's tracks run on the block's.
    set margin [expr {round(8.64 * $dbu)}]
    set width [expr {[$master getWidth] + 2 * $margin}]
    set height [expr {[$master getHeight] + 2 * $margin}]
    set chip [odb::dbChip_create $db $tech]
    set top [odb::dbBlock_create $chip chip]
    $top setDieArea [odb::new_Rect 0 0 $width $height]
    source $platform_dir/openRoad/make_tracks.tcl
    set inst [odb::dbInst_create $top $master u_hkc]
    $inst setLocation $margin $margin
    $inst setPlacementStatus FIRM

    # TOP PINS
    # Each signal pin of the block gets a net and a top pin of the same shape on the same layer, on the
    # die edge that the block pin faces, so that the route runs straight along the pin's track.
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signal_pins
        set name [$mterm getName]
        set net [odb::dbNet_create $top $name]
        [$inst findITerm $name] connect $net
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType [$mterm getIoType]
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set x_mid [expr {($x0 + $x1) / 2}]
        set y_mid [expr {($y0 + $y1) / 2}]
        set facing {}
        foreach {side x y} [list west [expr {$x0 - 1}] $y_mid east [expr {$x1 + 1}] $y_mid \
                                south $x_mid [expr {$y0 - 1}] north $x_mid [expr {$y1 + 1}]] {
            if {![in_outline $outline $x $y]} { lappend facing $side }
        }
        if {[llength $facing] != 1} {
            error "pin $name does not face exactly one edge of the outline: [llength $facing] sides outside"
        }
        switch $facing {
            west  { set pin [list 0 [expr {$y0 + $margin}] [expr {$x1 - $x0}] [expr {$y1 + $margin}]] }
            east  { set pin [list [expr {$width - ($x1 - $x0)}] [expr {$y0 + $margin}] $width [expr {$y1 + $margin}]] }
            south { set pin [list [expr {$x0 + $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 - $y0}]] }
            north { set pin [list [expr {$x0 + $margin}] [expr {$height - ($y1 - $y0)}] [expr {$x1 + $margin}] $height] }
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] {*}$pin
        $bpin setPlacementStatus FIRM
    }
    if {$signal_pins == 0} {
        error "the abstract has no signal pins"
    }

    # PIN ACCESS
    # The router stops at the first pin that it cannot reach, and names it.
    set_routing_layers -signal M2-M7
    utl::teeStringBegin
    set stopped [catch pin_access]
    set messages [utl::teeStringEnd]
    if {$stopped} {
        regexp {\[ERROR [^\n]*} $messages problem
        finish 0 "$signal_pins signal pins, $covered under an obstruction, pin access stopped:\
            [expr {[info exists problem] ? $problem : {no message}}]"
    }
    set accessed [dict create]
    foreach point [$top getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin ne "NULL" && [$point hasAccess]} { dict set accessed [[$mpin getMTerm] getName] 1 }
    }
    set reached 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $accessed [[$iterm getMTerm] getName]]} { incr reached }
    }
    if {$reached != $signal_pins} {
        finish 0 "$signal_pins signal pins, $covered under an obstruction, $reached reached; nothing routed"
    }

    # ROUTING
    global_route
    detailed_route -no_pin_access -output_drc $work/route_drc.rpt -verbose 0
    set route_violations [drt::detailed_route_num_drvs]
    set routed 0
    foreach net [$top getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }

    # RESERVED M7 TRACKS
    # Every fourth M7 track from the block's first is reserved. After routing, one wire is drawn on each
    # across the block, from edge to edge, and the router checks the whole die.
    set m7 [$tech findLayer M7]
    set reserved {}
    set index 0
    foreach x [[$top findTrackGrid $m7] getGridX] {
        if {$x < $margin} continue
        if {$x + [$m7 getWidth] / 2 > $margin + [$master getWidth]} break
        if {$index % 4 == 0} { lappend reserved $x }
        incr index
    }
    set drawn 0
    foreach x $reserved {
        set net [odb::dbNet_create $top reserved_m7_$drawn]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $m7 ROUTED
        $encoder addPoint $x $margin
        $encoder addPoint $x [expr {$margin + [$master getHeight]}]
        $encoder end
        incr drawn
    }
    set report $work/drc.rpt
    file delete $report
    drt::check_drc -output_file $report
    set source [open $report]
    set check_violations [regexp -all -line {^\s*violation type:} [read $source]]
    close $source

    set passed [expr {$covered == 0 && $reached == $signal_pins && $routed == $signal_pins \
                      && $route_violations == 0 && [llength $reserved] > 0 && $drawn == [llength $reserved] \
                      && $check_violations == 0}]
    finish $passed "$signal_pins signal pins, $covered under an obstruction, $reached reached, $routed nets\
        routed with $route_violations router violations; [llength $reserved] reserved M7 tracks, $drawn wires\
        drawn, $check_violations violations in the router's check; [dict get $straps POWER] power and\
        [dict get $straps GROUND] ground straps on M9"
}

proc in_outline {outline x y} {
    foreach rect $outline {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

if {[catch body message]} {
    finish 0 "cannot run: $message"
}
