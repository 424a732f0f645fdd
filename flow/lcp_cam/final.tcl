# Partition final views

source [file dirname [info script]]/setup.tcl
# Time the stage on its built tree
set clock_tree_built 1
load_stage eco

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells
source $flow_dir/common/final_steps.tcl
