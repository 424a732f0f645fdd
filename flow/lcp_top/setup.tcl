# Top setup

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/setup.tcl

# Load the placed partition's views
set partition_dir $::env(FLOW_PARTITION_VIEWS)
set partition_lef $partition_dir/lcp_cam.lef
foreach corner $corners {
    read_liberty -corner $corner $partition_dir/lcp_cam_$corner.lib
}

# Allow the upper row upright and the lower row mirrored
set macro_orientations {R0 MX}

# Route signals up to M7, which crosses the partitions
set top_signal_layer M7

# Repair hold to a small margin above the constraints' 8 ps of uncertainty inside the top, and to a larger one at the
# partitions' edges, where flat timing across both levels can read a few picoseconds worse than the partitions' views.
# A margin of 15 ps everywhere made the tree's hold repair insert 8,298 buffers, most of them inside the merge nodes,
# at 8,654 endpoints whose mean slack before repair was +7.8 ps.
set hold_margin_ps 2
set boundary_hold_uncertainty_ps 18

# Give hold checks at the partitions' clock pins (the partitions' inputs) and at the top registers fed from the
# partitions' outputs the boundary's uncertainty in place of the clocks' own. Called by the repair stages after the
# constraints are read.
proc before_hold_repair {} {
    set clock_pins {}
    set level {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk ring_clk tck}} {
                lappend clock_pins [get_pins -of_objects [get_cells [$inst getName]] \
                    -filter "name == [[$iterm getMTerm] getName]"]
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend level [$iterm getNet]
            }
        }
    }

    # Walk forward from the partitions' outputs through the logic to the first registers
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[info exists seen($net)]} {
                continue
            }
            set seen($net) 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master findMTerm CLK] ne "NULL"} {
                    set registers([$inst getName]) 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set level $next
    }
    set register_clock_pins {}
    foreach name [array names registers] {
        lappend register_clock_pins [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == CLK"]
    }
    set_clock_uncertainty -hold $::boundary_hold_uncertainty_ps [concat $clock_pins $register_clock_pins]
    puts "flow: hold uncertainty $::boundary_hold_uncertainty_ps ps at [llength $clock_pins] partition clock pins\
        and [llength $register_clock_pins] registers fed from partition outputs"
}

# Leave M7 over the partitions out of global routing. Its layer assignment put the runs across a partition on M3 and
# M5, which the partition blocks, even where the net's port was on M7 (scan_in[0] across u_cam0), so every such run
# overflowed; with no capacity there, nets go round through the channels. The partitions' own scan wires then use
# the column channels.
proc block_m7_over_partitions {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M7 -adjustment 1.0
    }
}

# Keep 15% of M4 and M5 back from global routing and none of M6, against a fifth on the other upper layers. The
# top's M6 carries no pins, only the through wires of the center channel and the vias to M7. With a tenth of M6 and a
# fifth of M4 and M5 held back, run 24's global route left 1,357 overflow, and 355 of the 468 congested gcells in its
# report lay inside the partitions beside column channel 1's crossing (capacity 0), where the detailed router followed
# the route into the partitions' obstruction and left all 20 of its M6 shorts. With these adjustments the global
# route of run 24's tree database leaves 551 overflow in 12 congested gcells, 2 of them inside a partition (a trial
# outside the flow, runs/top_regions.rst, run 26). Across the 11.88 um channel M6 has 186 tracks.
set layer_adjustments {M4 0.15 M5 0.15 M6 0.0}

# Keep repair off the clock trunks and the tree's buffers: on run 18 setup repair cloned ring_clk's west tap buffer,
# and the clone, far from its sinks, clocked the ring node 193 ps late at SS, which left hold at -67.2 ps on the ring
# crossings where hold repair stopped. Called by the repair stages before they repair.
proc before_repair {} {
    set held 0
    foreach clock {clk ring_clk tck} {
        set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || \
                        ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                        continue
                    }
                    $inst setDoNotTouch 1
                    incr held
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    puts "flow: $held clock buffers kept from repair"
}

# Create a buffer of a clock leaf buffer's master, fed from the leaf buffer's input, move the given sink pins onto its
# output and place it at their cells' mean lower-left corner. Returns the new buffer.
proc sibling_buffer {leaf name sinks} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [$leaf getMaster] $name]
    [$inst findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType [[[$leaf findITerm Y] getNet] getSigType]
    [$inst findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
        set box [[$sink getInst] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Give the clock buffers back after repair, since global_connect passes over cells that repair may not touch: on run
# 19 the 330 kept buffers reached sign-off with no supply net on their 660 supply pins (grid)
proc after_repair {} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch 0
            incr released
        }
    }
    global_connect
    puts "flow: $released cells given back to repair"
}

# Stop hold repair at 20% more cells, so that a tree that spreads widely ends the repair instead of the stage
set hold_buffer_percent 20

# Return the clock pins of the registers among the given pins, leaving out the partitions
proc register_clock_pins {pins} {
    set clock_pins {}
    set cells {}
    foreach object $pins {
        if {![catch {get_cells -quiet -of_objects $object} cell]} {
            lappend cells {*}$cell
        }
    }
    foreach cell [lsort -unique $cells] {
        if {[get_property $cell ref_name] eq "lcp_cam"} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin]} {
            lappend clock_pins $clock_pin
        }
    }
    return [lsort -unique $clock_pins]
}

# Return the clock pins of the clk registers at the far ends of the data ports' paths: from every input but the
# clocks and the test controls that the function mode holds constant, and to every output. These are the port
# registers of sign-off's port skew in the function mode; on run 21 they were the point and depth registers, the
# scan segments' last flops (scan_out), the core reset's synchronizer and the memory test's stop flag.
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ring_clk tck scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set clock_pins {}
    foreach pin [register_clock_pins [concat [get_fanout -flat -endpoints_only -from $inputs] \
        [get_fanin -flat -startpoints_only -to [all_outputs]]]] {
        foreach clock [get_property $pin clocks] {
            if {[get_full_name $clock] eq "clk"} {
                lappend clock_pins $pin
                break
            }
        }
    }
    return $clock_pins
}

# Return the pins at the ends of the point ports' and the depth ports' paths
proc point_port_pins {} {
    return [concat [get_fanout -flat -endpoints_only -from [get_ports {pt_tdata* pt_tvalid}]] \
        [get_fanin -flat -startpoints_only -to [get_ports pt_tready]]]
}

proc depth_port_pins {} {
    return [concat [get_fanin -flat -startpoints_only -to [get_ports {dep_tdata* dep_tvalid dep_tlast}]] \
        [get_fanout -flat -endpoints_only -from [get_ports dep_tready]]]
}
