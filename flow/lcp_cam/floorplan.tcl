# Partition floorplan

source [file dirname [info script]]/setup.tcl

# Import the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_verilog $build_dir/synth.v
link_design $level
set_parasitics_model
read_constraints

# Swap flops for scan flops, leaving the TAP segment out
set scan_skip_clocks {tck}
source $flow_dir/scan/swap.tcl

# Take the largest die within the specification's area goal at about 1.3 times as tall as wide, on whole sites and
# rows, and check that its core holds the second routed partition's area (cells, taps and SRAMs) at 53%
set die_area_goal 27800.0
set aspect 1.3
set core_margin 0.54
set site_width 0.054
set row_height 0.27
set core_width [expr {floor((sqrt($die_area_goal / $aspect) - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_height [expr {floor(($die_area_goal / $die_width - 2 * $core_margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set routed_area 14502.7
set core_needed [expr {$routed_area / 0.53}]
if {$core_width * $core_height < $core_needed} {
    error [format "floorplan: core %.1f um2 is below the %.1f um2 that 53%% needs" \
        [expr {$core_width * $core_height}] $core_needed]
}
puts [format "flow: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, %.1f%% on the routed area" $die_width \
    $die_height [expr {$die_width * $die_height}] $core_width $core_height \
    [expr {100.0 * $routed_area / ($core_width * $core_height)}]]

# Lay out the core
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Estimate routed utilization from the synthesized area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams [$inst getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set routed_estimate [expr {100.0 * (1.25 * $cell_area + $macro_area) / $core_area}]
puts [format "flow: core %.0f um2, cells %.0f um2, SRAMs %.0f um2, routed utilization estimate %.1f%%" \
    $core_area $cell_area $macro_area $routed_estimate]

# Place the SRAMs in two rows of two mirrored pairs, pins facing a shared channel
set sram_width 16.72
set sram_height 42.0
set pin_channel 10.0
set south_band 15.0
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_top [ord::dbu_to_microns [$core yMax]]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set pair_gap [expr {($core_width - 2 * $pair_width) / 3.0}]
set row_y [list [expr {$core_bottom + $south_band}] [expr {$core_top - $sram_height}]]

# Keep the north row inside the core, since placement snaps SRAM pins up to the M4 tracks
lset row_y 1 [expr {floor([lindex $row_y 1] / 0.048) * 0.048}]
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    error "floorplan: expected 8 SRAMs, found [llength $srams]"
}
for {set index 0} {$index < 8} {incr index} {
    set sram [lindex $srams $index]
    set row [expr {$index / 4}]
    set pair [expr {($index % 4) / 2}]
    set side [expr {$index % 2}]
    set x [expr {$core_left + $pair_gap + $pair * ($pair_width + $pair_gap) + $side * ($sram_width + $pin_channel)}]
    set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
    set orientation [lindex {MY R0} $side]
    place_macro -macro_name $sram -location [list $x [lindex $row_y $row]] -orientation $orientation
    puts [format "flow: %s at (%.3f, %.3f) %s" $sram $x [lindex $row_y $row] $orientation]
}

# Cut rows around the SRAMs and insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.08

# Pin groups by edge
set west_pins [list pt_valid]
set east_pins [list dep_valid]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend west_pins "pt_data\[$bit\]"
    lappend east_pins "dep_data\[$bit\]"
}
lappend west_pins pt_credit
lappend east_pins dep_last dep_credit
set south_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name ni $west_pins && $name ni $east_pins && [$port getSigType] ni {POWER GROUND}} {
        lappend south_pins $name
    }
}
set south_pins [lsort -dictionary $south_pins]

# Place points in at the west and depth out at the east, both near the south corner
set_io_pin_constraint -pin_names $west_pins -region left:2-32
set_io_pin_constraint -pin_names $east_pins -region right:2-32
set_io_pin_constraint -pin_names $south_pins -region bottom:20-100
set_io_pin_constraint -group -order -pin_names $west_pins
set_io_pin_constraint -group -order -pin_names $east_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
