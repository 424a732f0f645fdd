# Partition final views

source [file dirname [info script]]/setup.tcl
load_stage route

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells
source $flow_dir/common/final_steps.tcl
