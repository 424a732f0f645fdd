# Top final views

source [file dirname [info script]]/setup.tcl
# Start from the trimmed change order's database (flow/lcp_top/trim.tcl), timed on its built tree
set clock_tree_built 1
load_stage trim

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Give back any cell still kept from repair, so that the fill stage's global_connect reaches its supply pins
after_repair
source $flow_dir/common/final_steps.tcl
