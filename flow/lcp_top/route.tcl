# Top detailed routing

source [file dirname [info script]]/setup.tcl
load_stage groute

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Stop detailed routing after its first round, since it starts from a global route with overflow. That round took 31
# minutes at 12 threads and left 104,193 violations, and the second would have taken about 50 more.
set route_options {-droute_end_iter 0}
source $flow_dir/common/route_steps.tcl
