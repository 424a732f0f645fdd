# Top trim, first session: extract the change order's routed wires for the trim (flow/lcp_top/trim.tcl)

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/extract.tcl
load_stage eco
extract_to $build_dir/trim.spef
