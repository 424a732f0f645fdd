# Partition change order on the routed database

source [file dirname [info script]]/setup.tcl
load_stage route

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells
set eco_spef $build_dir/eco_route.spef
set eco_setup_margin_ps 10
set eco_slew_margin_pct 5

# Repair hold only where it fails. A hold buffer sends the routed block back through detailed routing, and sign-off
# read 5.1 ps of hold at worst on this database before the change order (runs/third_partition.rst).
set eco_hold_margin_ps 0

# Ask 10 ps more hold at the inputs timed on clk than at the core's flops. Sign-off counts the port budgets from the
# mean clock arrival of its own extraction and read hold at pt_data[59] and scan_in[3] 7 to 10 ps worse than this
# session did.
set port_hold_extra_ps 10
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_extra_ps \
    [get_ports {pt_valid pt_data[*] dep_credit mbist_run scan_in[*]}]

# Route on a fixed thread count, so that the change order repeats exactly
set_thread_count 8
source $flow_dir/common/eco_steps.tcl
