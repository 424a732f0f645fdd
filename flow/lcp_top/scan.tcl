# Top scan chains

source [file dirname [info script]]/setup.tcl
load_stage place

# List the partitions
set block [ord::get_db_block]
set partitions {}
for {set camera 0} {$camera < 8} {incr camera} {
    lappend partitions u_cam$camera
}

# Give each partition an equal share of the top's scan flops from its own column: cut the flops by x into four
# columns of equal count, and each column by y into its upper and lower partition's share
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
foreach partition $partitions {
    set share($partition) [expr {$flop_count / 8}]
}
for {set index 0} {$index < $flop_count % 8} {incr index} {
    incr share([lindex $partitions $index])
}
set by_x [lsort -integer -index 1 $flops]
set first 0
for {set column 0} {$column < 4} {incr column} {
    set upper u_cam$column
    set lower u_cam[expr {$column + 4}]
    set count [expr {$share($upper) + $share($lower)}]
    set by_y [lsort -integer -decreasing -index 2 [lrange $by_x $first [expr {$first + $count - 1}]]]
    set members($upper) {}
    set members($lower) {}
    foreach flop [lrange $by_y 0 [expr {$share($upper) - 1}]] {
        lappend members($upper) [lindex $flop 0]
    }
    foreach flop [lrange $by_y $share($upper) end] {
        lappend members($lower) [lindex $flop 0]
    }
    incr first $count
}

# Cut each share into four segments along a serpentine. Chain 4K + J runs from its scan-in port through chain J of
# u_camK, whose chains end on clk flops, and then through segment J to its scan-out port.
source $flow_dir/scan/order.tcl
set scan_segments {}
foreach partition $partitions {
    set camera [string range $partition 5 end]
    set ordered [scan_serpentine $members($partition)]
    for {set segment 0} {$segment < 4} {incr segment} {
        set chain [expr {4 * $camera + $segment}]
        set first [expr {$segment * [llength $ordered] / 4}]
        set last [expr {($segment + 1) * [llength $ordered] / 4 - 1}]
        lappend scan_segments [dict create chain $chain scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" \
            target "scan_out\[$chain\]" partition "$partition $segment" partition_clock clk \
            group [lrange $ordered $first $last]]
    }
}

set chain_file $build_dir/scan_chains.txt
source $flow_dir/scan/stitch.tcl

# Legalize the latches and buffer the new nets
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

report_stage scan
save_stage scan
