# Floorplan and scan rules

# Usage: openroad -exit -no_init checks/floorplan.tcl with LEVEL (lcp_cam or lcp_top) and DATABASE set
set level $::env(LEVEL)
set database $::env(DATABASE)
if {![file exists $database]} {
    puts "floorplan check: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc judge {ok what} {
    global failures
    if {$ok} {
        puts "  pass  $what"
    } else {
        puts "  FAIL  $what"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

puts "floorplan check: $level, $database"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Sum cell and macro area over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  die %.1f x %.1f um, utilization %.1f%%" $die_width $die_height $utilization]

# Check that every macro is placed and fixed
foreach inst $macros {
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
}

# Find the side of the die that a pin lies on
proc pin_side {term} {
    global die
    set side none
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { set side west }
            if {[$box xMax] >= [$die xMax]} { set side east }
            if {[$box yMin] <= [$die yMin]} { set side south }
            if {[$box yMax] >= [$die yMax]} { set side north }
        }
    }
    return $side
}

proc pin_y {term} {
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Check the pin sides
set wrong {}
set high {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set side [pin_side $term]
    if {[string match pt_* $name]} {
        set wanted west
    } elseif {[string match dep_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    if {$side ne $wanted} { lappend wrong "$name ($side)" }
    if {$wanted in {west east} && $level eq "lcp_cam" && [pin_y $term] > $die_height / 2.0} { lappend high $name }
}
judge [expr {[llength $wrong] == 0}] "points in on the west, depth out on the east, the rest on the south [lrange $wrong 0 5]"
if {$level eq "lcp_cam"} {
    judge [expr {[llength $high] == 0}] "point and depth pins near the south corner [lrange $high 0 5]"
}

# Check the routing layers that the flow was given
set top_layer [expr {$level eq "lcp_cam" ? "M6" : "M7"}]
set flow_script flow/$level/place.tcl
set given ""
if {[file exists $flow_script]} {
    set handle [open $flow_script]
    regexp -line {^\s*set_routing_layers\s.*-signal\s+(\S+)} [read $handle] -> given
    close $handle
}
judge [expr {[lindex [split $given -] end] eq $top_layer}] "signal routing up to $top_layer in $flow_script (gives '$given')"
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
                judge 0 "[$term getName] pin on $layer, above $top_layer"
            }
        }
    }
}

if {$level eq "lcp_cam"} {
    # Check the outline against the plan: about 1.3 times as tall as wide
    set aspect [expr {$die_height / $die_width}]
    judge [expr {$aspect >= 1.2 && $aspect <= 1.4}] [format "aspect %.2f within 1.2 to 1.4" $aspect]
    judge [expr {$utilization <= 53.0}] [format "placed utilization %.1f%% leaves room for 53%% routed" $utilization]

    # Check the SRAMs: eight, two rows of four, mirrored pairs around a pin channel
    set srams [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $macros]
    judge [expr {[llength $srams] == 8}] "eight SRAMs ([llength $srams])"
    set core_bottom [microns [$core yMin]]
    set core_top [microns [$core yMax]]
    set north {}
    set south {}
    foreach sram $srams {
        set box [$sram getBBox]
        set bottom [microns [$box yMin]]
        set top [microns [$box yMax]]
        if {$top >= $core_top - 1.0} {
            lappend north $sram
        } elseif {$bottom >= $core_bottom + 15.0 - 0.01 && $bottom <= $core_bottom + 17.0} {
            lappend south $sram
        } else {
            judge 0 [format "%s in neither row (y %.2f to %.2f)" [$sram getName] $bottom $top]
        }
    }
    judge [expr {[llength $north] == 4 && [llength $south] == 4}] "four SRAMs on the north edge, four above the 15 um south band"
    foreach row [list $north $south] {
        foreach {left right} $row {
            if {$right eq ""} {
                judge 0 "[$left getName] has no mirrored partner"
                continue
            }
            set left_orient [$left getOrient]
            set right_orient [$right getOrient]
            set gap [expr {[microns [[$right getBBox] xMin]] - [microns [[$left getBBox] xMax]]}]
            set pins_face [expr {($left_orient in {MY R180}) && ($right_orient in {R0 MX})}]
            judge [expr {$pins_face && $gap >= 8.0 && $gap <= 12.0}] \
                [format "pair %s %s / %s %s, pin channel %.2f um" [$left getName] $left_orient [$right getName] $right_orient $gap]
        }
    }

    # Check the scan flops: every flop but the reset synchronizers and the TCK segment (tested through the TAP) can shift
    set plain {}
    set scan 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan
        } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![string match u_tdr.* [$inst getName]]} {
            lappend plain [$inst getName]
        }
    }
    judge [expr {$scan > 0 && [llength $plain] == 0}] "scan flops $scan, plain flops left [llength $plain] [lrange $plain 0 3]"
} else {
    # Check the partition rows: upper R0, lower MX, and the channels between them
    set cams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "lcp_cam"} { lappend cams $inst }
    }
    judge [expr {[llength $cams] == 8}] "eight partitions ([llength $cams])"
    foreach index {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_cam$index]
        if {$inst eq "NULL"} {
            judge 0 "u_cam$index exists"
            continue
        }
        set wanted [expr {$index < 4 ? "R0" : "MX"}]
        judge [expr {[$inst getOrient] eq $wanted}] "u_cam$index orientation [$inst getOrient], wanted $wanted"
        set box($index) [$inst getBBox]
    }
    if {[array size box] == 8} {
        foreach column {0 1 2} {
            foreach row {0 4} {
                set west [expr {$column + $row}]
                set gap [expr {[microns [$box([expr {$west + 1}]) xMin]] - [microns [$box($west) xMax]]}]
                judge [expr {$gap >= 0 && $gap <= 12.0}] [format "channel u_cam%d to u_cam%d %.2f um" $west [expr {$west + 1}] $gap]
            }
        }
        foreach column {0 1 2 3} {
            set gap [expr {[microns [$box($column) yMin]] - [microns [$box([expr {$column + 4}]) yMax]]}]
            judge [expr {$gap >= 0 && $gap <= 12.0}] [format "center channel at column %d %.2f um" $column $gap]
        }
        judge [expr {[$box(0) xMin] < [$box(1) xMin] && [$box(4) xMin] < [$box(5) xMin]}] "partitions ordered west to east"
    }
}

if {$failures} {
    puts "floorplan check: FAIL ($failures)"
    exit 1
}
puts "floorplan check: PASS"
