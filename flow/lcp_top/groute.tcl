# Top global routing

source [file dirname [info script]]/setup.tcl
load_stage cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
source $flow_dir/common/groute_steps.tcl
