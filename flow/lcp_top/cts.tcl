# Top clock tree

source [file dirname [info script]]/setup.tcl
load_stage scan

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
source $flow_dir/common/cts_steps.tcl
