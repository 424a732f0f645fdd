# Top final views

source [file dirname [info script]]/setup.tcl
# Start from the routed database. The change-order stage (make eco-top) is not in this path: on run 19 it met hold
# better (-61.4 ps to -9.8 ps at FF) but lost setup (+1.9 ps to -130.4 ps at SS) when it routed 13,510 nets again
# (runs/top_regions.rst).
load_stage route

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Give back any cell still kept from repair, so that the fill stage's global_connect reaches its supply pins
after_repair
source $flow_dir/common/final_steps.tcl
