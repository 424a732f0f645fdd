# Partition detailed routing

source [file dirname [info script]]/setup.tcl
load_stage groute

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

# Route on a fixed thread count, so that the result repeats exactly
set_thread_count 8
source $flow_dir/common/route_steps.tcl
