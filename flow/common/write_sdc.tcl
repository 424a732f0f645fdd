# Flattened constraints of one mode for the hand-off

source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $::env(SDC_OUT)
puts "flow: wrote $::env(SDC_OUT)"
