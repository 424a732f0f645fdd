# Partition views for the top

source [file dirname [info script]]/setup.tcl
load_stage final
set corner [lindex $corners 0]
read_spef $build_dir/final.spef
puts [format "flow: clock insertion at %s for the views" $corner]
report_clock_latency -clock clk

# Drive the ports by a sharp edge in place of the SDC's driving cell, which write_timing_model would count into
# every arc
set_input_transition 10 [all_inputs]

# Write the outline, pins and blockages once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/lcp_cam.lef
    puts "flow: wrote $build_dir/lcp_cam.lef"
}

write_timing_model -scene $corner -library_name lcp_cam_$corner $build_dir/lcp_cam_$corner.lib
puts "flow: wrote $build_dir/lcp_cam_$corner.lib"
