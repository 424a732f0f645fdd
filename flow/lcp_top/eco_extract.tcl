# Top change order, first session: extract the routed wires for the repairs

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/extract.tcl
load_stage route
extract_to $build_dir/eco_route.spef
