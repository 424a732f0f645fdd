# Partition placement

source [file dirname [info script]]/setup.tcl
load_stage pdn

# Keep to the partition layers and the allowed cells
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

# Keep cells off the rail ends beside the SRAMs. A row cut by an SRAM halo ends up to 2.6 um past its last M2 to M5
# via, since the M5 straps that fall inside the halo meet no rail, and a cell there draws its current along the whole
# overhang. A cell at the end of an overhang of length L drops as much as one midway between two straps 4L apart, so
# with straps 2.7 um apart each row end beside an SRAM is blocked beyond 0.7 um past the outer edge of its last VDD and
# VSS straps. The core's own edges are left open: they overhang at most 1.7 um, and their cells draw little.
set block [ord::get_db_block]
set overhang_limit [ord::microns_to_dbu 0.7]
set core [$block getCoreArea]
set straps {}
foreach net_name {VDD VSS} {
    set intervals {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend intervals [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    if {$intervals eq {}} {
        error "place: no M5 straps on $net_name"
    }
    dict set straps $net_name $intervals
}
# The tap and end cells are fixed in the rows already, so the keep-outs leave them out
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc free_spans {x0 x1 taken} {
    set spans {}
    foreach cell [lsort -integer -index 0 $taken] {
        lassign $cell cx0 cx1
        if {$cx1 <= $x0 || $cx0 >= $x1} {
            continue
        }
        if {$cx0 > $x0} {
            lappend spans [list $x0 $cx0]
        }
        set x0 [expr {max($x0, $cx1)}]
    }
    if {$x1 > $x0} {
        lappend spans [list $x0 $x1]
    }
    return $spans
}
set keepouts {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set east_limit $x1
    set west_limit $x0
    foreach net_name {VDD VSS} {
        set last_east ""
        set first_west ""
        foreach strap [dict get $straps $net_name] {
            lassign $strap sx0 sx1 sy0 sy1
            if {$sy0 >= $y1 || $sy1 <= $y0 || $sx0 < $x0 || $sx1 > $x1} {
                continue
            }
            if {$last_east eq "" || $sx1 > $last_east} { set last_east $sx1 }
            if {$first_west eq "" || $sx0 < $first_west} { set first_west $sx0 }
        }
        if {$last_east eq ""} {
            error "place: row [$row getName] holds no $net_name strap"
        }
        set east_limit [expr {min($east_limit, $last_east + $overhang_limit)}]
        set west_limit [expr {max($west_limit, $first_west - $overhang_limit)}]
    }
    set taken {}
    if {[dict exists $fixed_cells $y0]} {
        set taken [dict get $fixed_cells $y0]
    }
    set ends {}
    if {$x1 < [$core xMax] && $east_limit < $x1} {
        lappend ends [list $east_limit $x1]
    }
    if {$x0 > [$core xMin] && $west_limit > $x0} {
        lappend ends [list $x0 $west_limit]
    }
    foreach end $ends {
        foreach span [free_spans {*}$end $taken] {
            dict lappend keepouts $span [list $y0 $y1]
        }
    }
}

# One blockage for each run of abutting rows with the same overhang
set blocked_area 0
set blockage_count 0
dict for {span row_spans} $keepouts {
    lassign $span bx0 bx1
    set row_spans [lsort -integer -index 0 $row_spans]
    set runs {}
    foreach row_span $row_spans {
        lassign $row_span ry0 ry1
        if {$runs ne {} && [lindex $runs end 1] == $ry0} {
            lset runs end 1 $ry1
        } else {
            lappend runs [list $ry0 $ry1]
        }
    }
    foreach run $runs {
        lassign $run by0 by1
        odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
        incr blockage_count
        set blocked_area [expr {$blocked_area + ($bx1 - $bx0) * double($by1 - $by0)}]
    }
}
puts [format "flow: %d rail-end keep-outs beside the SRAMs, %.1f um2" $blockage_count \
    [expr {$blocked_area / 1e6}]]

source $flow_dir/common/place_steps.tcl
