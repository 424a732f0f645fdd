# Top global routing

source [file dirname [info script]]/setup.tcl
load_stage cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Stop global routing after a few rounds with its overflow left to detailed routing. Every east-west wire of the top
# runs in the channels. Global routing had not converged after 30 of 50 extra rounds, and runs of two and five rounds
# left about 38,000 gcell overflows, most on nets laid across the partitions (runs/top_route.rst).
set groute_iterations 3
set groute_options {-allow_congestion}

# Skip repair on the global route's parasitics, whose first repair_design pass over 52,000 nets had not finished
# after 15 minutes on the overflowing route
set groute_repair 0
source $flow_dir/common/groute_steps.tcl
