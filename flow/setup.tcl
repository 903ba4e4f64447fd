# Sourced first by every stage. The settings in env come from make.
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs have one typical view,
# which serves both corners with the derates of the constraints. A layout that may use SLVT reads it
# too (VT_FLAVORS), and DONT_USE_CELLS keeps it from repair.
set vt_flavors {L R}
if {[info exists ::env(VT_FLAVORS)]} {
    set vt_flavors $::env(VT_FLAVORS)
}
set corner_tags {slow SS fast FF}

# A session that writes a timing view reads its own corner alone, since with several loaded a view can
# take another corner's clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_tags [list $::env(VIEW_CORNER) [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]]
}

# The timer keeps one library per name, so each corner reads its own renamed copy of a typical-only
# SRAM view, made in the build folder.
proc sram_view {name corner} {
    set copy $::build_dir/libs/${name}_$corner.lib
    if {![file exists $copy]} {
        file mkdir [file dirname $copy]
        set source [open $::lib_dir/$name.lib]
        set text [read $source]
        close $source
        regsub {library\s*\(\s*\w+\s*\)} $text "library (${name}_$corner)" text
        set target [open $copy w]
        puts -nonewline $target $text
        close $target
    }
    return $copy
}

define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
    foreach vt $vt_flavors {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    foreach sram {fakeram_256x128 fakeregfile_128x64} {
        read_liberty -corner $corner [sram_view $sram $corner]
    }
}

proc read_physical_libraries {} {
    global platform_dir vt_flavors
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
}

set dont_use_cells $::env(DONT_USE_CELLS)
source $::env(LAYOUT_HOOKS)

# CONSTRAINTS
# Estimates follow the kit's extraction rules, so that the tree, the port budgets and hold repair see
# about the latencies that extraction will give.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_like_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Port delays count from the register nearest the clock's mean arrival, which is picked as the
# constraints are read. Behind the tree they are read again over the given parasitics, so that the pick
# sees the wires, and the parasitics are then made again because the constraints' loads drop them.
proc read_constraints_over {parasitics} {
    set ::clock_tree_built 1
    {*}$parasitics
    read_constraints
    {*}$parasitics
}

# PADDING
# Every cell with five or more signal pins, scan flops included, keeps one free site on each side. The
# masters are counted from the libraries, so cells that repair adds later are covered too. The legalizer
# keeps the setting only for the session, so every stage that places cells calls this.
proc pad_wide_cells {} {
    set padded_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
            }
            if {$signal_pins >= 5} { lappend padded_masters [$master getName] }
        }
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    puts "padding: [llength $padded_masters] masters with five or more signal pins"
}
