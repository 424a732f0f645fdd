# Layout picture

source [file dirname [info script]]/procs.tcl
read_db $::env(FLOW_OUT)/$::env(FLOW_STAGE).odb
save_layout_image $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE).png
