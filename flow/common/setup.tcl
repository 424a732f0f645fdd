# Session setup

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/procs.tcl

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_OUT)
set sdc_file $::env(FLOW_SDC)
file mkdir $build_dir/reports
set_thread_count $::env(FLOW_THREADS)

# Silence the kit's known Liberty noise
source $platform_dir/liberty_suppressions.tcl

# Load timing views, SS for setup and FF for hold
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $liberty([string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_liberty
}
