# Top scan chains

source [file dirname [info script]]/setup.tcl
load_stage place

# Find each partition's scan input pins
set block [ord::get_db_block]
set partitions {}
for {set camera 0} {$camera < 8} {incr camera} {
    lappend partitions u_cam$camera
}
proc pin_location {pin_name} {
    set term [[ord::get_db_block] findITerm $pin_name]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
foreach partition $partitions {
    set partition_pin($partition) [pin_location "$partition/scan_in\[0\]"]
}

# Give each partition an equal share of the top's scan flops, the flops with most to lose choosing first
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances {}
        foreach partition $partitions {
            lassign $partition_pin($partition) tx ty
            lappend distances [list $partition [expr {hypot($x - $tx, $y - $ty)}]]
        }
        set distances [lsort -real -index 1 $distances]
        set regret [expr {[lindex $distances 1 1] - [lindex $distances 0 1]}]
        lappend flops [list [$inst getName] $regret $distances]
    }
}
set flop_count [llength $flops]
foreach partition $partitions {
    set share($partition) [expr {$flop_count / 8}]
    set members($partition) {}
}
for {set index 0} {$index < $flop_count % 8} {incr index} {
    incr share([lindex $partitions $index])
}
foreach flop [lsort -real -decreasing -index 1 $flops] {
    lassign $flop name regret distances
    foreach choice $distances {
        set partition [lindex $choice 0]
        if {[llength $members($partition)] < $share($partition)} {
            lappend members($partition) $name
            break
        }
    }
}

# Cut each share into four segments along a serpentine, segment J ending on the partition's chain J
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
            target "$partition/scan_in\[$segment\]" partition "$partition $segment" \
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
