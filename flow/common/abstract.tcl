# Abstract and timing views of a level

source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl
set stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "final"}]
load_stage $stage
set corner [lindex $corners 0]

# Take extracted parasitics from the routed database, or estimate them before routing
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
    set view_dir $build_dir
} else {
    estimate_parasitics -placement
    set view_dir $build_dir/views_$stage
    file mkdir $view_dir
}
puts [format "flow: clock insertion at %s for the views" $corner]
report_clock_latency -clock clk

# Drive the ports by a sharp edge, since the view constraints leave out the driving cell that write_timing_model
# would count into every arc
set_input_transition 10 [all_inputs]

# Write the outline, pins and blockages once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    puts "flow: wrote $view_dir/$level.lef"
}

write_timing_model -scene $corner -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "flow: wrote $view_dir/${level}_$corner.lib"
