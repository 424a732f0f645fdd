# Partition views for the top

source [file dirname [info script]]/setup.tcl
load_stage place
estimate_parasitics -placement
set corner [lindex $corners 0]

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
