# Top global routing

source [file dirname [info script]]/setup.tcl
load_stage cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
block_m7_over_partitions

# Stop on any overflow left after the congestion rounds, since detailed routing starts only from a clean global route,
# then repair on the global route's parasitics, so that buffers follow the routed channels
set groute_iterations 30
source $flow_dir/common/groute_steps.tcl
