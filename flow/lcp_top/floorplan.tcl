# Top floorplan

source [file dirname [info script]]/setup.tcl

# Import the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $partition_lef
read_verilog $build_dir/synth.v
link_design $level
set_parasitics_model
read_constraints

# Swap flops for scan flops, leaving the TAP out
set scan_skip_clocks {tck}
source $flow_dir/scan/swap.tcl

# Remove the synthesized buffer trees. Their buffers serve loads in several regions, so that each would tie its region
# to the others, and placement repair buffers the nets again beside their loads.
remove_buffers

# Size the die around two rows of four partitions. The west strip holds the ingress and the ring and test control,
# the east strip the egress.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster lcp_cam]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set west_strip 36.0
set east_strip 16.0
set channel 12.0
set edge_band 4.0

# Snap the partitions to sites and rows, with each channel rounded down so that none exceeds 12 um
set column_step [expr {floor(($partition_width + $channel) / 0.054) * 0.054}]
set row_step [expr {floor(($partition_height + $channel) / 0.27) * 0.27}]
set west_x [expr {floor($west_strip / 0.054) * 0.054}]
set lower_y [expr {ceil($edge_band / 0.27) * 0.27}]
set upper_y [expr {$lower_y + $row_step}]
set die_width [expr {ceil(($west_x + 3 * $column_step + $partition_width + $east_strip) / 0.054) * 0.054}]
set die_height [expr {ceil(($upper_y + $partition_height + $edge_band) / 0.27) * 0.27}]
set core_margin 0.54
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "flow: top die %.3f x %.3f um (%.0f um2) around partitions of %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $partition_width $partition_height]

# Place u_cam0 to u_cam3 upright above the center channel and u_cam4 to u_cam7 mirrored below it
for {set camera 0} {$camera < 8} {incr camera} {
    set column [expr {$camera % 4}]
    set x [expr {$west_x + $column * $column_step}]
    if {$camera < 4} {
        place_macro -macro_name u_cam$camera -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name u_cam$camera -location [list $x $lower_y] -orientation MX
    }
}

# Cut rows around the partitions and insert taps
set halo_x 1.0
set halo_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Read the channel edges from the placed partitions
for {set column 0} {$column < 4} {incr column} {
    set box [[$block findInst u_cam$column] getBBox]
    set column_west($column) [ord::dbu_to_microns [$box xMin]]
    set column_east($column) [ord::dbu_to_microns [$box xMax]]
}
set center_bottom [ord::dbu_to_microns [[[$block findInst u_cam4] getBBox] yMax]]
set center_top [ord::dbu_to_microns [[[$block findInst u_cam0] getBBox] yMin]]
set center [expr {($center_bottom + $center_top) / 2.0}]
set core_west $core_margin
set core_east [expr {$die_width - $core_margin}]
set strip_west_edge [expr {$column_west(0) - $halo_x}]

# Reach from the center channel to the partition's point and depth pins, read from its LEF
foreach pins {pt dep} {
    set reach($pins) 0.0
    foreach mterm [$partition getMTerms] {
        if {![string match ${pins}_* [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set reach($pins) [expr {max($reach($pins), [ord::dbu_to_microns [$shape yMax]])}]
            }
        }
    }
}
set bus_reach [expr {$reach(pt) + 8.0}]
set merge_reach [expr {$reach(dep) + 32.0}]
puts [format "flow: point pins reach %.2f um and depth pins %.2f um from the center channel" $reach(pt) $reach(dep)]

# Draw the regions, each a list of boxes in um: the ingress with the bus stage of column 0 and the registers that
# hold its coefficients, the ring node and the test control in the west strip, each bus stage at the mouth of its column's channel beside the point pins, each merge
# node along the center channel at its column and beside the depth pins, and the egress in the east strip
set ingress_half 115.0
set ring_height 45.0
set control_height 30.0
set boxes(ingress) [list [list $core_west [expr {$center - $ingress_half}] $strip_west_edge [expr {$center + $ingress_half}]]]
set boxes(ring) [list [list $core_west [expr {$center - $ingress_half - $ring_height}] \
    $strip_west_edge [expr {$center - $ingress_half}]]]
set boxes(control) [list [list $core_west [expr {$center + $ingress_half}] \
    $strip_west_edge [expr {$center + $ingress_half + $control_height}]]]
for {set column 0} {$column < 4} {incr column} {
    if {$column < 3} {
        set mouth_east [expr {$column_west([expr {$column + 1}]) - $halo_x}]
    } else {
        set mouth_east $core_east
    }
    set mouth_west [expr {$column_east($column) + $halo_x}]
    set mouth_middle [expr {($mouth_west + $mouth_east) / 2.0}]
    set boxes(merge$column) [list \
        [list [expr {$column_west($column) - $halo_x}] [expr {$center_bottom + $halo_y}] \
            $mouth_west [expr {$center_top - $halo_y}]] \
        [list $mouth_west [expr {$center_bottom - $merge_reach}] $mouth_middle [expr {$center_top + $merge_reach}]]]
    if {$column < 3} {
        set boxes(bus[expr {$column + 1}]) [list \
            [list $mouth_middle [expr {$center_bottom - $bus_reach}] $mouth_east [expr {$center_top + $bus_reach}]]]
    } else {
        set boxes(egress) [list \
            [list $mouth_middle [expr {$center_bottom - $merge_reach}] $mouth_east [expr {$center_top + $merge_reach}]]]
    }
}
set functions {ingress ring control bus1 bus2 bus3 merge0 merge1 merge2 merge3 egress}

# Give each register its function by its hierarchical name
set queue {}
set assigned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set function ""
    if {[regexp {^u_bus\.stage_data\[(\d+)\]} $name -> bit]} {
        set function bus[expr {$bit / 64}]
    } elseif {[regexp {^u_bus\.stage_valid\[(\d+)\]} $name -> bit]} {
        set function bus[expr {$bit / 8}]
    } elseif {[regexp {^u_bus\.credit_capture\[(\d+)\]} $name -> camera]} {
        set function bus[expr {$camera % 4}]
    } elseif {[regexp {^u_bus\.g_credit\[(\d+)\]} $name -> column]} {
        set function bus$column
    } elseif {[regexp {^g_merge\[(\d+)\]\.} $name -> column]} {
        set function merge$column
    } elseif {[regexp {^(u_ingress|u_bus|u_regs)\.} $name]} {
        set function ingress
    } elseif {[regexp {^u_egress\.} $name]} {
        set function egress
    } elseif {[regexp {^u_ring_node\.} $name]} {
        set function ring
    } elseif {[regexp {^(u_tap|u_mbist|u_core_reset_sync|u_ring_reset_sync)\.} $name]} {
        set function control
    }
    if {$function eq "bus0"} {
        set function ingress
    }
    if {$function ne ""} {
        set owner($inst) $function
        lappend queue $inst
        incr assigned
    }
}
puts "flow: $assigned registers and gates named by function"

# Give each other cell the function of the nearest registers that it feeds, walking back from the registers
# level by level, then the function of what feeds it for cells that feed only ports and partitions
foreach direction {back forward} {
    set level_cells $queue
    while {[llength $level_cells]} {
        set next_cells {}
        foreach inst $level_cells {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set neighbours {}
                if {$direction eq "back" && [$iterm isInputSignal]} {
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} {
                        set neighbours [list [$driver getInst]]
                    }
                } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        lappend neighbours [$load getInst]
                    }
                }
                foreach neighbour $neighbours {
                    if {[info exists owner($neighbour)] || [[$neighbour getMaster] isBlock] || [$neighbour isFixed]} {
                        continue
                    }
                    set owner($neighbour) $owner($inst)
                    lappend next_cells $neighbour
                }
            }
        }
        set queue [concat $queue $next_cells]
        set level_cells $next_cells
    }
}

# Create a fenced region for each function and report its fill
foreach function $functions {
    set region [odb::dbRegion_create $block $function]
    $region setRegionType EXCLUSIVE
    set region_area 0.0
    foreach box $boxes($function) {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$core_west + round(($x0 - $core_west) / 0.054) * 0.054}]
        set x1 [expr {$core_west + round(($x1 - $core_west) / 0.054) * 0.054}]
        set y0 [expr {$core_margin + round(($y0 - $core_margin) / 0.27) * 0.27}]
        set y1 [expr {$core_margin + round(($y1 - $core_margin) / 0.27) * 0.27}]
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group($function) [odb::dbGroup_create $region $function]
    set cells($function) 0
    set cell_area($function) 0.0
}
set free_cells 0
foreach inst [$block getInsts] {
    if {[info exists owner($inst)]} {
        set function $owner($inst)
        $group($function) addInst $inst
        incr cells($function)
        set master [$inst getMaster]
        set cell_area($function) [expr {$cell_area($function) + [ord::dbu_to_microns [$master getWidth]] * \
            [ord::dbu_to_microns [$master getHeight]]}]
    } elseif {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        incr free_cells
    }
}
puts [format "flow: %-8s %6s %9s %9s %6s" region cells "cells um2" "area um2" fill]
foreach function $functions {
    set region_area 0.0
    foreach box [[$block findRegion $function] getBoundaries] {
        set region_area [expr {$region_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
    puts [format "flow: %-8s %6d %9.1f %9.1f %5.1f%%" $function $cells($function) $cell_area($function) \
        $region_area [expr {100.0 * $cell_area($function) / $region_area}]]
}
puts "flow: $free_cells cells belong to no region"

# Pin groups by function
set west_pins [list clk rst_n pt_tvalid pt_tready]
set east_pins [list dep_tvalid dep_tlast dep_tready]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend west_pins "pt_tdata\[$bit\]"
    lappend east_pins "dep_tdata\[$bit\]"
}
set test_pins {test_mode scan_en}
set tap_pins {tck trst_n tms tdi tdo}
set ring_pins {ring_clk ring_rst_n ring_in_valid ring_in_sop ring_out_valid ring_out_sop}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ring_pins "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}

# Bring points in and depth out level with the center channel, with the test enables just above the points, the TAP
# beside its control region and the ring beside the ring node
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$center - 30}]-[expr {$center + 30}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$center - 30}]-[expr {$center + 30}]
set_io_pin_constraint -pin_names $test_pins -region left:[expr {$center + 32}]-[expr {$center + 40}]
set_io_pin_constraint -pin_names $tap_pins \
    -region left:[expr {$center + $ingress_half}]-[expr {$center + $ingress_half + $control_height}]
set_io_pin_constraint -pin_names $ring_pins \
    -region left:[expr {$center - $ingress_half - $ring_height}]-[expr {$center - $ingress_half}]
set_io_pin_constraint -group -order -pin_names [lrange $west_pins 4 end]
set_io_pin_constraint -group -order -pin_names [lrange $east_pins 3 end]

# Put each partition's scan ports on the die edge beyond it, so that its chains cross only their own partition,
# north-south on M7
for {set camera 0} {$camera < 8} {incr camera} {
    set column [expr {$camera % 4}]
    set scan_pins {}
    for {set chain [expr {4 * $camera}]} {$chain < 4 * $camera + 4} {incr chain} {
        lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set edge [expr {$camera < 4 ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names $scan_pins \
        -region $edge:[expr {$column_west($column) + 10}]-[expr {$column_west($column) + 90}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
