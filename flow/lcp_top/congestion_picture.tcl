# Top congestion picture

source [file dirname [info script]]/setup.tcl
load_stage groute

# Route again with the stage's layers and adjustments, since only the session that routes holds the congestion map
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_signal_layer 0.2
global_route -congestion_iterations 30 -allow_congestion

# Show the congestion map over the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set picture $build_dir/reports/groute_congestion.png
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1000 $picture
if {![file exists $picture]} {
    error "no picture was written to $picture"
}
puts "flow: wrote $picture"
