# Picture of the routed top: cells and signal wires up to M7, without the supply nets and the bump layers

source [file dirname [info script]]/../common/procs.tcl
read_db $::env(FLOW_OUT)/final.odb
if {![gui::enabled]} {
    error "a picture needs a session started with -gui"
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
foreach layer {V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set picture [file normalize $::env(FLOW_OUT)/reports/final_routed.png]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1000 $picture
if {![file exists $picture]} {
    error "no picture was written to $picture"
}
puts "flow: wrote $picture"
