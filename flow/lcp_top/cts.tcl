# Top clock tree

source [file dirname [info script]]/setup.tcl
load_stage scan

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Split every gate to 32 registers and hang them all near the leaves, because the top's gated registers lie far apart
# along the channels, and the builder's own trees below them reached 1,057 ps against 439 ps at the nearest register
set gate_limit 32
set hold_register_gates 1

# Group a gate's registers in strips 20 um wide, since bands across the die put registers of one gate in every column
# and its clock net crossed the partitions
set gate_strip 20.0

# Buffer long clock wires every 50 um and balance the levels, since the top's registers lie sparse along the channels
# and unbuffered branches of 150 fF spread the registers' clock arrival from 700 to 1,030 ps. With these settings it
# was 740 to 980 ps.
set cts_arguments {-sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 50 -balance_levels}
source $flow_dir/common/cts_steps.tcl
