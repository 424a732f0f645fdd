# Partition views for the top

source [file dirname [info script]]/setup.tcl
load_stage place
estimate_parasitics -placement
set corner [lindex $corners 0]

# Write the outline, pins and blockages once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/lcp_cam.lef
    puts "flow: wrote $build_dir/lcp_cam.lef"
}

write_timing_model -scene $corner -library_name lcp_cam_$corner $build_dir/lcp_cam_$corner.lib
puts "flow: wrote $build_dir/lcp_cam_$corner.lib"
