# Halving of spread clock nets, for the tree stage and the change order

# Return the half-perimeter of a clock net's sinks (their cells' centers, in database units), the sink pins of its
# half farther from its buffer when cut in two along the longer side, and the sink count. Returns an empty list for a
# net that no buffer drives for which the command prefix buffer_test (given the buffer) is true, for a net of fewer
# than four sinks, or, with leaves_only, for a net with a sink other than a cell's clock pin. The driver's master must
# match driver_masters (buffers unless given).
proc far_half_of_clock_net {net leaves_only buffer_test {driver_masters BUF*}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $driver_masters [[[$driver getInst] getMaster] getName]] || \
        ![{*}$buffer_test [$driver getInst]]} {
        return {}
    }
    set sinks {}
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        if {$leaves_only && ([[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock])} {
            return {}
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list $x $y $iterm]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {[llength $sinks] < 4} {
        return {}
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set box [[$driver getInst] getBBox]
    set position [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set far [expr {abs([lindex $low 0 $axis] - $position) > abs([lindex $high end $axis] - $position) ? $low : $high}]
    set items {}
    foreach item $far {
        lappend items [lindex $item 2]
    }
    return [list [expr {($x1 - $x0) + ($y1 - $y0)}] $items [llength $sinks]]
}
