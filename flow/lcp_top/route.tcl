# Top detailed routing

source [file dirname [info script]]/setup.tcl
load_stage groute

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
source $flow_dir/common/route_steps.tcl
