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

# Size the die around two rows of four partitions
set partition [[ord::get_db] findMaster lcp_cam]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set west_strip 20.0
set east_strip 15.0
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
puts [format "flow: top die %.3f x %.3f um around partitions of %.3f x %.3f um" \
    $die_width $die_height $partition_width $partition_height]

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
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.08

# Pin groups by edge
set block [ord::get_db_block]
set west_pins [list clk rst_n pt_tvalid pt_tready]
set east_pins [list dep_tvalid dep_tlast dep_tready]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend west_pins "pt_tdata\[$bit\]"
    lappend east_pins "dep_tdata\[$bit\]"
}
set south_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name ni $west_pins && $name ni $east_pins && [$port getSigType] ni {POWER GROUND}} {
        lappend south_pins $name
    }
}
set south_pins [lsort -dictionary $south_pins]

# Bring points in and depth out level with the center channel, ring and test in at the south-west
set center [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$center - 30}]-[expr {$center + 30}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$center - 30}]-[expr {$center + 30}]
set_io_pin_constraint -pin_names $south_pins -region bottom:2-[expr {$west_strip + $partition_width}]
set_io_pin_constraint -group -order -pin_names [lrange $west_pins 4 end]
set_io_pin_constraint -group -order -pin_names [lrange $east_pins 3 end]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
