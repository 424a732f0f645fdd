# Partition scan chains

source [file dirname [info script]]/setup.tcl
load_stage place

# Cut the scan flops into four strips of equal count from west to east
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [[$inst getBBox] xMin] x
        lappend flops [list $x [$inst getName]]
    }
}
set flops [lsort -integer -index 0 $flops]
set chain_count 4
set scan_segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set group {}
    foreach item [lrange $flops $first $last] {
        lappend group [lindex $item 1]
    }
    lappend scan_segments [dict create chain $chain scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" \
        target "scan_out\[$chain\]" group $group]
}

set chain_file $build_dir/scan_chains.txt
source $flow_dir/scan/stitch.tcl

# Buffer the scan ports again, since stitching joins them to flops after placement buffered the ports
set_dont_use $dont_use_cells
buffer_bare_ports scan_port

# Legalize the latches and buffers and buffer the new nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

report_stage scan
save_stage scan
