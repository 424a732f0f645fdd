# Top setup

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/setup.tcl

# Load the placed partition's views
set partition_dir $::env(FLOW_PARTITION_VIEWS)
set partition_lef $partition_dir/lcp_cam.lef
foreach corner $corners {
    read_liberty -corner $corner $partition_dir/lcp_cam_$corner.lib
}

# Allow the upper row upright and the lower row mirrored
set macro_orientations {R0 MX}

# Route signals up to M7, which crosses the partitions
set top_signal_layer M7

# Leave hold margin for flat timing across both levels
set hold_margin_ps 15

# Stop hold repair at 20% more cells, so that a tree that spreads widely ends the repair instead of the stage
set hold_buffer_percent 20
