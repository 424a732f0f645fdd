# Change order on a routed database

foreach corner $corners {
    read_spef -corner $corner $eco_spef
}
set_propagated_clock [all_clocks]
report_stage eco_start

set block [ord::get_db_block]

# Record each cell's master and place, so that what the repairs change can be found afterwards
array set eco_before {}
foreach inst [$block getInsts] {
    set eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
if {[info procs before_repair] ne ""} {
    before_repair
}
if {[info procs before_eco_repair] ne ""} {
    before_eco_repair
}

# Put a buffer between each signal port and the logic that it meets directly
buffer_bare_ports eco_port

# Leave the sequential cells' masters as they are, by keeping repair from choosing any sequential master. A scan flop
# swapped to another threshold flavour lost the access point of its scan enable pin, and detailed routing stopped on
# it (DRT-1231). Marking the cells themselves as untouchable instead stopped repair on the top's first net that fed
# one (RSZ-3006, a clock gate's enable on u_ingress.stage2_load), since no buffer may stand before such a pin.
set_dont_use [get_lib_cells {*/SDF* */DFF* */DLL* */DHL* */ICG*}]

# Repair slew and capacitance at every corner, then setup at SS, with margins for sign-off's extraction. A level may
# give its own slew repair (eco_repair_design).
if {[info procs eco_repair_design] ne ""} {
    eco_repair_design
} else {
    repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
}

# Swap threshold flavours first, since a swap keeps every pin's shape and needs no new wiring. Any other change sends
# the block back through detailed routing, which stopped on pins without access point (DRT-1231) on untouched flops.
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -sequence vt_swap -skip_last_gasp
if {[sta::worst_slack -corner ss -max] < 0} {
    # Size the rest, without rebuffering, which stopped on a net whose global route no longer reached its pins
    # (RSZ-0074, found route to 1 pins, expected 11)
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_last_gasp -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal
}
if {[info procs before_hold_repair] ne ""} {
    before_hold_repair
}
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5} message]} {
    puts "flow: hold repair stopped, $message"
}
if {[info procs after_eco_repair] ne ""} {
    after_eco_repair
}
if {[info procs after_repair] ne ""} {
    after_repair
}

# Find new, resized and moved cells. A swap between masters whose pins and routing obstructions have the same shapes
# keeps its wiring.
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # Compare obstructions on routing and cut layers only, since the flavours differ in their threshold implants
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        lappend shapes [list obs [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

set changed {}
set swaps [dict create]
set locked {}
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {![info exists eco_before($name)]} {
        lappend changed $inst
    } elseif {[lindex $eco_before($name) 0] ne [$master getName]} {
        set old_master [$db findMaster [lindex $eco_before($name) 0]]
        if {[master_shapes $old_master] eq [master_shapes $master]} {
            dict set swaps $name [$master getName]
        } else {
            lappend changed $inst
        }
    }
}
puts "flow: [dict size $swaps] cells swapped to masters of the same shapes, [llength $changed] cells new or resized"

# Keep the wiring when only such swaps were made. Apply them to a copy of the routed database read apart from this
# session, since a swap inside the session took up the wires of every net on the cell (20 opens in sign-off's lvs).
if {[llength $changed] == 0} {
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $build_dir/route.odb
    set routed_block [[$routed getChip] getBlock]
    set bare_nets 0
    dict for {name master_name} $swaps {
        set inst [$routed_block findInst $name]
        $inst swapMaster [$routed findMaster $master_name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
                incr bare_nets
            }
        }
    }
    if {$bare_nets > 0} {
        error "flow: $bare_nets nets of the swapped cells have no wires"
    }
    odb::write_db $routed $build_dir/eco.odb
    puts "flow: wrote $build_dir/eco.odb with [dict size $swaps] swaps and the routed wiring"
    return
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Keep the placement's padding of one site, since a new cell that abuts a flop left its scan enable pin without an
# access point (DRT-1231)
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists eco_before($name)] && [lsearch -exact $changed $inst] < 0 \
        && ([lindex $eco_before($name) 1] ne [$inst getLocation] || [lindex $eco_before($name) 2] ne [$inst getOrient])} {
        lappend changed $inst
    }
}
puts "flow: [llength $changed] cells new, resized or moved"

# Route again every net that meets a changed cell
set dirty [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set dirty [$net getName] $net
        }
    }
}

# Route again the nets of the flops and clock gates beside each changed cell in its row as well, since the new
# neighbour moves their pins' access points. Detailed routing stopped on such a pin (DRT-1231, a scan enable pin
# without access point). Any cell within 2 um and in the rows above and below took in 8,597 cells and 13,510 nets on
# run 19, whose routing again lost 130 ps of setup.
if {![info exists eco_neighbour_reach]} {
    set eco_neighbour_reach 2.0
}
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round($eco_neighbour_reach * $dbu)}]
set reach_y [expr {[info exists eco_neighbour_rows] && !$eco_neighbour_rows ? -1 : round(0.3 * $dbu)}]
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    if {[info exists eco_neighbour_masters] && ![regexp $eco_neighbour_masters [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach reach $boxes {
        lassign $reach x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set dirty [$net getName] $net
                }
            }
            break
        }
    }
}
puts "flow: $neighbours cells beside the changed ones"

foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: [dict size $dirty] nets to route again"
if {![info exists eco_groute_options]} {
    set eco_groute_options {}
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt {*}$eco_groute_options
global_connect

# With eco_route_all, take up every wire and route the whole level again from the guides
if {[info exists eco_route_all] && $eco_route_all} {
    set taken 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "flow: wires of all $taken routed nets taken up, to route the level again"
}

# Route, and where the router finds a pin without an access point (DRT-1231, on nets that the change did not touch),
# take up that pin's net too and route again
for {set attempt 1} {1} {incr attempt} {
    set route_command [list detailed_route -output_drc $build_dir/reports/eco_drc.rpt -or_seed 1 -verbose 1 \
        -drc_report_iter_step 5]
    set failed [catch {tee -variable route_output $route_command} message]
    if {!$failed} {
        break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
        error "detailed routing stopped: $message"
    }
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
        set term [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$term eq "NULL"} {
        error "detailed routing stopped at pin $pin_name, which is not in the block"
    }
    set net [$term getNet]
    puts "flow: routing again with the wires of [$net getName] taken up, for pin $pin_name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

save_stage eco
