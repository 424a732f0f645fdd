# Top detailed routing

source [file dirname [info script]]/setup.tcl
load_stage groute

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Stop detailed routing after four rounds, since it starts from a global route with overflow and is not expected to
# converge
set route_options {-droute_end_iter 4}
source $flow_dir/common/route_steps.tcl
