# Scan flop ordering by placement

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band_height 2.16
set scan_hop_goal 15.0

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands from the south, alternating direction, so that each hop stays short
proc scan_serpentine {names} {
    set keyed {}
    foreach name $names {
        lassign [scan_location [[ord::get_db_block] findInst $name]] x y
        set band [expr {int($y / ($::band_height * $::dbu))}]
        set sort_x [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $sort_x $name]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

# Shorten the longest hops by reversing a stretch of the order (2-opt), never making a longer hop than the one removed.
# Hops are measured as Manhattan distance, as the router sees them, and the first name never moves.
proc scan_untangle {names} {
    set count [llength $names]
    if {$count < 4} {
        return $names
    }
    set order $names
    for {set pass 0} {$pass < 20} {incr pass} {
        set xs {}
        set ys {}
        foreach name $order {
            lassign [scan_location [[ord::get_db_block] findInst $name]] x y
            lappend xs [expr {double($x) / $::dbu}]
            lappend ys [expr {double($y) / $::dbu}]
        }
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set old [expr {abs([lindex $xs $i] - [lindex $xs $i+1]) + abs([lindex $ys $i] - [lindex $ys $i+1])}]
            if {$old <= $::scan_hop_goal} {
                continue
            }
            set best_gain 0.0
            set best_j -1
            for {set j 0} {$j < $count - 1} {incr j} {
                if {$j >= $i - 1 && $j <= $i + 1} {
                    continue
                }
                set other [expr {abs([lindex $xs $j] - [lindex $xs $j+1]) + abs([lindex $ys $j] - [lindex $ys $j+1])}]
                set first [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j])}]
                set second [expr {abs([lindex $xs $i+1] - [lindex $xs $j+1]) + abs([lindex $ys $i+1] - [lindex $ys $j+1])}]
                set gain [expr {max($old, $other) - max($first, $second)}]
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best_j $j
                }
            }
            if {$best_j < 0} {
                continue
            }
            set low [expr {min($i, $best_j) + 1}]
            set high [expr {max($i, $best_j)}]
            set order [concat [lrange $order 0 $low-1] [lreverse [lrange $order $low $high]] [lrange $order $high+1 end]]
            set xs [concat [lrange $xs 0 $low-1] [lreverse [lrange $xs $low $high]] [lrange $xs $high+1 end]]
            set ys [concat [lrange $ys 0 $low-1] [lreverse [lrange $ys $low $high]] [lrange $ys $high+1 end]]
            incr improved
        }
        if {!$improved} {
            break
        }
    }
    return $order
}

proc scan_distance {first second} {
    lassign [scan_location [[ord::get_db_block] findInst $first]] x0 y0
    lassign [scan_location [[ord::get_db_block] findInst $second]] x1 y1
    return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / $::dbu}]
}

# Split flops into groups whose members lie within the hop goal of another member, the group of the first flop of
# the serpentine first
proc scan_clusters {names} {
    set left [scan_serpentine $names]
    set groups {}
    while {[llength $left]} {
        set group [list [lindex $left 0]]
        set left [lrange $left 1 end]
        for {set index 0} {$index < [llength $group]} {incr index} {
            set member [lindex $group $index]
            set rest {}
            foreach name $left {
                if {[scan_distance $member $name] <= $::scan_hop_goal} {
                    lappend group $name
                } else {
                    lappend rest $name
                }
            }
            set left $rest
        }
        lappend groups $group
    }
    return $groups
}

# Insert an ordered group into a chain order where it adds the least wire, either way round, never ahead of the
# first name
proc scan_splice {order group} {
    set count [llength $order]
    set best_cost Inf
    set best {}
    foreach candidate [list $group [lreverse $group]] {
        set head [lindex $candidate 0]
        set tail [lindex $candidate end]
        for {set index 0} {$index < $count} {incr index} {
            set before [lindex $order $index]
            if {$index + 1 < $count} {
                set after [lindex $order $index+1]
                set cost [expr {[scan_distance $before $head] + [scan_distance $tail $after] \
                    - [scan_distance $before $after]}]
            } else {
                set cost [scan_distance $before $head]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [concat [lrange $order 0 $index] $candidate [lrange $order $index+1 end]]
            }
        }
    }
    return $best
}
