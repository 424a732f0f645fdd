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

# Remove tie cells that drive nothing. Merge node 0 has no west input, so its kept west head is a constant net with no
# loads, and its tie cell belonged to no region; run 14's global placement then held a region of its own for that one
# cell.
set unused_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        incr unused_ties
    }
}
puts "flow: removed $unused_ties tie cells that drive nothing"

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
set merge_reach [expr {$reach(dep) + 32.0}]
puts [format "flow: point pins reach %.2f um and depth pins %.2f um from the center channel" $reach(pt) $reach(dep)]

# Draw the regions, one box each in um, because global placement spreads a region's cells over the bounding box of
# its boxes, and an L or T of channels then takes in the partition corners between them. The ingress, with the bus
# stage of column 0 and the registers that hold its coefficients, the ring node and the test control are in the west
# strip. Each merge node has its core along the center channel of its column and an input buffer for each partition
# in the column channel north and south of its mouth, beside the depth pins. Each other bus stage fills the crossing
# at the mouth west of its column, between the point pins of its two partitions, and the egress is in the east
# strip.
set ingress_half 115.0
set ring_height 45.0
set control_height 30.0
set boxes(ingress) [list $core_west [expr {$center - $ingress_half}] $strip_west_edge [expr {$center + $ingress_half}]]
set boxes(ring) [list $core_west [expr {$center - $ingress_half - $ring_height}] \
    $strip_west_edge [expr {$center - $ingress_half}]]
set boxes(control) [list $core_west [expr {$center + $ingress_half}] \
    $strip_west_edge [expr {$center + $ingress_half + $control_height}]]
set channel_bottom [expr {$center_bottom + $halo_y}]
set channel_top [expr {$center_top - $halo_y}]
for {set column 0} {$column < 4} {incr column} {
    set mouth_west [expr {$column_east($column) + $halo_x}]
    if {$column < 3} {
        set mouth_east [expr {$column_west([expr {$column + 1}]) - $halo_x}]
        set boxes(bus[expr {$column + 1}]) [list $mouth_west $channel_bottom $mouth_east $channel_top]
        set merge_east $mouth_west
    } else {
        set mouth_east [expr {($mouth_west + $core_east) / 2.0}]
        set boxes(egress) [list $mouth_east [expr {$center_bottom - $merge_reach}] $core_east \
            [expr {$center_top + $merge_reach}]]
        set merge_east $mouth_east
    }
    set boxes(merge$column) [list [expr {$column_west($column) - $halo_x}] $channel_bottom $merge_east $channel_top]

    # Give each input buffer the width of the mouth and the height that holds its cells at mouth_fill. The
    # heights are set once the cells are known.
    set boxes(merge${column}_north) [list $mouth_west $channel_top $mouth_east $channel_top]
    set boxes(merge${column}_south) [list $mouth_west $channel_bottom $mouth_east $channel_bottom]
}
set mouth_fill 0.45
set functions {ingress ring control bus1 bus2 bus3 merge0 merge1 merge2 merge3 egress}

# Give each register its function by its hierarchical name. The memory test's done and fail captures stand in the
# merge node of their column, because a flag from column 3 can't reach the west strip within a cycle. The core reset
# synchronizer stands with the ingress, level with rst_n and the root of the reset's trunk, since from the test
# control region its output missed pt_tready by 162 ps.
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
    } elseif {[regexp {^u_mbist\.(done|fail)_captured\[(\d+)\]} $name -> flag camera]} {
        set function merge[expr {$camera % 4}]
    } elseif {[regexp {^u_core_reset_sync\.} $name]} {
        set function ingress
    } elseif {[regexp {^(u_tap|u_mbist|u_ring_reset_sync)\.} $name]} {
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

# Split each merge node by input buffer. The registers of the partitions' buffers and captures go to the buffer's
# side, and so does every gate that the registers of one side alone feed, so that the mux's first levels stand
# beside their entries and only one word a side leaves the column channel.
foreach inst [array names owner] {
    if {![regexp {^merge\d$} $owner($inst)]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_buffer\\?\[1\\?\]|north_capture} $name]} {
        set side($inst) north
    } elseif {[regexp {g_buffer\\?\[2\\?\]|south_capture} $name]} {
        set side($inst) south
    }
}
set level_cells [array names side]
set reached {}
while {[llength $level_cells]} {
    set next_cells {}
    foreach inst $level_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set neighbour [$load getInst]
                if {[info exists side($neighbour)] || [info exists sources($neighbour)] || \
                    ![info exists owner($neighbour)] || $owner($neighbour) ne $owner($inst) || \
                    [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$neighbour getMaster] getName]]} {
                    continue
                }
                set sources($neighbour) {}
                lappend reached $neighbour
                lappend next_cells $neighbour
            }
        }
    }
    set level_cells $next_cells
}

# Collect the sides that reach each gate until no set grows
set changed 1
while {$changed} {
    set changed 0
    foreach inst $reached {
        set found $sources($inst)
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set driver [$driver getInst]
            if {[info exists side($driver)]} {
                lappend found $side($driver)
            } elseif {[info exists sources($driver)]} {
                lappend found {*}$sources($driver)
            }
        }
        set found [lsort -unique $found]
        if {$found ne $sources($inst)} {
            set sources($inst) $found
            set changed 1
        }
    }
}
foreach inst $reached {
    if {[llength $sources($inst)] == 1} {
        set side($inst) $sources($inst)
    }
}
foreach inst [array names side] {
    set owner($inst) $owner($inst)_$side($inst)
}
for {set column 0} {$column < 4} {incr column} {
    lappend functions merge${column}_north merge${column}_south
}

# Count each function's cells and their area, with the placement padding of a site each side
set site_width 0.054
foreach function $functions {
    set cells($function) 0
    set cell_area($function) 0.0
    set padded_area($function) 0.0
}
foreach inst [array names owner] {
    set function $owner($inst)
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    incr cells($function)
    set cell_area($function) [expr {$cell_area($function) + $width * $height}]
    set padded_area($function) [expr {$padded_area($function) + ($width + 2 * $site_width) * $height}]
}

# Size the input buffers' boxes, north from the top of the center channel and south from its bottom
for {set column 0} {$column < 4} {incr column} {
    foreach half {north south} direction {1 -1} {
        lassign $boxes(merge${column}_$half) x0 y0 x1 y1
        set height [expr {ceil($padded_area(merge${column}_$half) / ($x1 - $x0) / $mouth_fill / 0.27) * 0.27}]
        set boxes(merge${column}_$half) [list $x0 [expr {min($y0, $y0 + $direction * $height)}] \
            $x1 [expr {max($y1, $y1 + $direction * $height)}]]
    }
}

# Create a fenced region for each function on the site and row grid, and report its fill
set free_cells 0
foreach function $functions {
    set region [odb::dbRegion_create $block $function]
    $region setRegionType EXCLUSIVE
    lassign $boxes($function) x0 y0 x1 y1
    set x0 [expr {$core_west + round(($x0 - $core_west) / $site_width) * $site_width}]
    set x1 [expr {$core_west + round(($x1 - $core_west) / $site_width) * $site_width}]
    set y0 [expr {$core_margin + round(($y0 - $core_margin) / 0.27) * 0.27}]
    set y1 [expr {$core_margin + round(($y1 - $core_margin) / 0.27) * 0.27}]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set region_area($function) [expr {($x1 - $x0) * ($y1 - $y0)}]
    set group($function) [odb::dbGroup_create $region $function]
}
foreach inst [$block getInsts] {
    if {[info exists owner($inst)]} {
        $group($owner($inst)) addInst $inst
    } elseif {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        incr free_cells
    }
}
puts [format "flow: %-13s %6s %9s %9s %6s" region cells "cells um2" "area um2" fill]
foreach function $functions {
    puts [format "flow: %-13s %6d %9.1f %9.1f %5.1f%%" $function $cells($function) $cell_area($function) \
        $region_area($function) [expr {100.0 * $cell_area($function) / $region_area($function)}]]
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

# Put each partition's scan ports on the die edge beyond it, above or below the channel west of its column (the west
# strip for column 0), so that a chain runs along that channel to the partition's scan pins on its south edge, which
# stand 20 um from the column's west edge. Global routing gets no M7 over the partitions (block_m7_over_partitions).
for {set camera 0} {$camera < 8} {incr camera} {
    set column [expr {$camera % 4}]
    set scan_pins {}
    for {set chain [expr {4 * $camera}]} {$chain < 4 * $camera + 4} {incr chain} {
        lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set edge [expr {$camera < 4 ? "top" : "bottom"}]
    set channel_east [expr {$column_west($column) - $halo_x}]
    set_io_pin_constraint -pin_names $scan_pins -region $edge:[expr {$channel_east - $channel + 2}]-$channel_east
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
