# Top detailed routing

source [file dirname [info script]]/setup.tcl
load_stage groute

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Route to the end: the global route it starts from has no overflow
source $flow_dir/common/route_steps.tcl
