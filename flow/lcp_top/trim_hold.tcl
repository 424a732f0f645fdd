# Top trim, last session: hold buffers for the misses that the threshold swaps left (flow/lcp_top/trim.tcl), routed
# with every other wire kept
#
# On run 35 sign-off read hold -11.5 ps at FF from scan_in[2] into u_cam0/scan_in[2], where the cells on the path were
# already of the slowest flavour or drove the partition's long input wire. Hold repair puts buffers on the misses
# below trim_hold_margin_ps at FF, with trim_boundary_hold_extra_ps more at the partitions' clock pins, since sign-off
# read that partition input 2.5 ps worse than the final stage's extraction (-11.5 ps against -9.0 ps). The new cells
# take legal places with every other cell held, only their nets are routed, and the level keeps the rest of its
# wiring, so that the extraction read here stays true of every other net.

if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {ss ff tt}
}
source [file dirname [info script]]/setup.tcl
set clock_tree_built 1
load_stage trim_swaps
foreach corner $corners {
    read_spef -corner $corner $build_dir/trim.spef
}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells {*/SDF* */DFF* */DLL* */DHL* */ICG*}]
block_m7_over_partitions
report_stage trim_hold_start

set trim_setup_margin_ps 3
set trim_hold_margin_ps 3
set trim_boundary_hold_extra_ps 5

set block [ord::get_db_block]
set clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk ring_clk tck} {
            lappend clock_pins [get_pins -quiet [string map {\\ {}} [$inst getName]]/$pin]
        }
    }
}
set_clock_uncertainty -hold [expr {8 + $trim_boundary_hold_extra_ps}] $clock_pins

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $trim_hold_margin_ps -setup_margin $trim_setup_margin_ps \
    -max_buffer_percent 1} message]} {
    puts "flow: hold repair stopped, $message"
}
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new $inst
    }
}
puts "flow: [llength $new] hold buffers"

# Give the new cells legal places with every other cell held, and route their nets alone
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
set dirty [dict create]
foreach inst $new {
    puts "flow: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "flow: [dict size $dirty] nets to route"
global_route -end_incremental -allow_congestion

# Route on a fixed thread count, as the change order does, so that the stage repeats exactly
set_thread_count 8
if {[llength $new]} {
    # Where the router finds a pin without an access point (DRT-1231) on a net that the change did not touch, take up
    # that net's wires too and route again, as the change order does (flow/common/eco_steps.tcl)
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {tee -variable route_output [list detailed_route \
            -output_drc $build_dir/reports/trim_drc.rpt -or_seed 1 -verbose 1]} message]
        if {!$failed} {
            break
        }
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
            error "detailed routing stopped: $message"
        }
        set term [$block findITerm [string map {\\ {}} $pin_name]]
        if {$term eq "NULL"} {
            set term [$block findITerm $pin_name]
        }
        if {$term eq "NULL"} {
            error "detailed routing stopped at pin $pin_name, which is not in the block"
        }
        puts "flow: routing again with the wires of [[$term getNet] getName] taken up, for pin $pin_name"
        if {[[$term getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$term getNet] getWire]
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unrouted
        puts "flow: [$net getName] has no wires"
    }
}
if {$unrouted} {
    error "trim: $unrouted nets without wires"
}
check_antennas -report_file $build_dir/reports/trim_antennas.rpt
save_stage trim
