# Sourced by the timing checks. Reads DEF_FILE at one corner (CORNER slow or fast), the SDC of one mode
# and the parasitics: SPEF_FILE where it exists, else the placement estimate.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $::env(CORNER)]
set_thread_count $::env(THREADS)

# LIBRARIES
# Every threshold flavour is read, so that a cell of any flavour is timed. The SRAMs have a typical view only.
foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

if {![file exists $::env(DEF_FILE)]} {
    error "missing DEF $::env(DEF_FILE)"
}
read_def $::env(DEF_FILE)

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the SDC, because a load that the SDC sets after the SPEF is timed wrongly.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF [file tail $::env(SPEF_FILE)]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, no SPEF"
}
puts "corner $corner_tag, mode SDC [file tail $::env(SDC_FILE)], parasitics: $parasitics"
