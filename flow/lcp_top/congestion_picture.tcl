# Top congestion picture

source [file dirname [info script]]/setup.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : {groute}}]
set rounds [expr {[info exists ::env(CONGESTION_ROUNDS)] ? $::env(CONGESTION_ROUNDS) : 30}]
load_stage $stage

# Route again with the global routing stage's layers and adjustments, since only the session that routes holds the
# congestion map. A stage before global routing can be mapped with a few rounds.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_signal_layer 0.2
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
block_m7_over_partitions
global_route -congestion_iterations $rounds -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

# Show the congestion map over the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set picture $build_dir/reports/${stage}_congestion.png
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1000 $picture
if {![file exists $picture]} {
    error "no picture was written to $picture"
}
puts "flow: wrote $picture"
