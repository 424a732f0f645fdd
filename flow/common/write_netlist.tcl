# Routed netlist with every cell for the hand-off

source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl
read_db $build_dir/final.odb
write_verilog $::env(NETLIST_OUT)
puts "flow: wrote $::env(NETLIST_OUT)"
