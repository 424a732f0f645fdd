# Top clock tree

source [file dirname [info script]]/setup.tcl
load_stage scan

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Split every gate to 32 registers and hang them all near the leaves, because the top's gated registers lie far apart
# along the channels, and the builder's own trees below them reached 1,057 ps against 439 ps at the nearest register
set gate_limit 32
set hold_register_gates 1

# Cluster the leaves tighter, since the top's registers lie sparse along the channels and leaves of 30 registers
# took 206 ps on their wires
set cts_arguments {-sink_clustering_size 12 -sink_clustering_max_diameter 20}
source $flow_dir/common/cts_steps.tcl
