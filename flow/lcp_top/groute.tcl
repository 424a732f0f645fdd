# Top global routing

source [file dirname [info script]]/setup.tcl
load_stage cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
block_m7_over_partitions

# Go on with the overflow left after the congestion rounds. Run 17 left 2,076 (M6 1,628), 0.03% of the routing
# resources, at three spots: the east ends of the center channel's segments beside the crossings where the clock
# trunks branch. The detailed router is left to resolve it, and its violation count decides (runs/top_regions.rst).
# No repair follows on the global route's parasitics: on run 17, repair_design had not finished its first pass over
# 45,555 nets after 35 minutes, while the tree stage had met setup (+3.8 ps) and nearly met hold (-1.1 ps) on placement
# parasitics.
set groute_options {-allow_congestion}
set groute_repair 0
set groute_iterations 30
source $flow_dir/common/groute_steps.tcl
