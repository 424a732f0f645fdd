# Top placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunks.tcl
load_stage pdn

# Keep top signals to M7 and to the allowed cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Place globally inside the regions, driven by timing. The timing passes keep none of their buffers, which would
# belong to no region. Run 15 diverged (GPL-0307) at iteration 250, as a small bus stage region finished, with no
# snapshot to return to, and the placer's message asks for a smaller max_phi_coef than its default of 1.05. At 1.03
# the sixth partition pass's views diverged the same way at iteration 440 (bus2 at an overflow of 0.070).
global_placement -density 0.60 -overflow 0.05 -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1 \
    -max_phi_coef 1.02
save_stage global_place

# Write each cell's region, then lift the fences. Global placement has put every cell in its region, and the
# legalizer's own handling of regions packs a region's cells into its corners as soon as one cell fails to fit
# (DPL-0017), while legalizing without them moves cells by a few sites.
set block [ord::get_db_block]
set region_file [open $build_dir/regions.txt w]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            puts $region_file "[$inst getName] [$region getName]"
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
close $region_file

# Give a net a trunk along the center channel, so that repair builds only local trees below its taps, where its pins
# spread over more than one and a half columns, or where it joins the west strip away from the center channel to a
# pin east of the strip: a straight repeater line between those crosses u_cam0 or u_cam4. Nets of two or three pins
# count too: the memory test's flags from the merge nodes to the test control region, buffered by repair alone, ran
# through a repeater in column channel 0 at 295 um and across u_cam0 to the west strip. Clock nets get their trunks
# with the tree.
set column_step [expr {[[[$block findInst u_cam1] getBBox] xMin] - [[[$block findInst u_cam0] getBBox] xMin]}]
set strip_east [[[$block findInst u_cam0] getBBox] xMin]
set center [expr {([[[$block findInst u_cam4] getBBox] yMax] + [[[$block findInst u_cam0] getBBox] yMin]) / 2}]
set strip_reach [ord::microns_to_dbu 40.0]
set east_reach [expr {$strip_east + [ord::microns_to_dbu 20.0]}]
set broad_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set x_min 1e18
    set x_max -1e18
    set in_strip 0
    set skip 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk ring_clk tck}} {
            set skip 1
            break
        }
        set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        if {[$box xMax] < $strip_east && abs(([$box yMin] + [$box yMax]) / 2 - $center) > $strip_reach} {
            set in_strip 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            set skip 1
        }
    }
    if {!$skip && ($x_max - $x_min > 1.5 * $column_step || ($in_strip && $x_max > $east_reach))} {
        lappend broad_nets $net
    }
}
puts "flow: [llength $broad_nets] nets get a trunk along the center channel"

# Feed a broad net that an inverter or buffer drives from another broad net straight from that net's driver, and put
# the cell beside the driver, so that both trunks start there. On run 22 the core reset's inverted net was driven by
# an inverter that placement had put 116 um south of the center channel in the west strip, fed from the first reset
# trunk's root through two repair buffers, and its own trunk started there: 217 ps of the core reset's 971 ps path
# to the merge nodes lay before that inverter.
set trunk_keep {}
foreach net $broad_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    if {[lsearch -exact $broad_nets $input_net] < 0 || [$input_net getFirstOutput] eq "NULL"} {
        continue
    }
    $inst setLocation {*}[[[$input_net getFirstOutput] getInst] getLocation]
    lappend trunk_keep [$inst findITerm A]
    puts "flow: [$inst getName], driving [$net getName], fed and placed at the driver of [$input_net getName]"
}
foreach net $broad_nets {
    build_trunk $net
}

# Buffer the ports, so that no port meets logic directly, then repair slew, load and fanout and legalize
estimate_parasitics -placement
buffer_ports
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement

# Repair setup on the placed netlist, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

# Report
estimate_parasitics -placement
report_stage place
report_vt_mix $build_dir/reports/place_vt.rpt

save_stage place
