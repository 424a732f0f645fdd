# Partition change order on the routed database

source [file dirname [info script]]/setup.tcl
load_stage route

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells
set eco_spef $build_dir/eco_route.spef
set eco_setup_margin_ps 10
set eco_slew_margin_pct 5

# Leave hold margin for flat timing, which reads hold inside the partition a few ps worse than alone. The stage's
# 15 ps asked for 323 buffers on 278 endpoints, whose detailed routing took 20 minutes a round.
set eco_hold_margin_ps 6
source $flow_dir/common/eco_steps.tcl
