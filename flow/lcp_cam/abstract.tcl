# Partition views for the top

source [file dirname [info script]]/setup.tcl
load_stage place
set corner [lindex $corners 0]

# Build a clock tree in this session only, so the views carry a real insertion delay. The placed clock net is still
# unbuffered, and its delay would otherwise read as several nanoseconds at the top.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "flow: clock insertion at %s for the views" $corner]
report_clock_latency -clock clk

# Drive the ports by a sharp edge in place of the SDC's driving cell. write_timing_model counts the driving cell into
# every arc, and at placement the clock port still drives every register unbuffered.
set_input_transition 10 [all_inputs]

# Write the outline, pins and blockages once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/lcp_cam.lef
    puts "flow: wrote $build_dir/lcp_cam.lef"
}

write_timing_model -scene $corner -library_name lcp_cam_$corner $build_dir/lcp_cam_$corner.lib
puts "flow: wrote $build_dir/lcp_cam_$corner.lib"
