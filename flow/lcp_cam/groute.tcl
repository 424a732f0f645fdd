# Partition global routing

source [file dirname [info script]]/setup.tcl
load_stage cts

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

# Repair slew with a 15% margin, and again on the final global route. The change order can only swap thresholds without
# routing the block again (detailed routing stops on pins without access point, DRT-1231), and a 93-load net at 323 ps
# here read 370 ps after detailed routing against the 320 ps limit.
set groute_slew_margin_pct 15

# Ask the change order's 10 ps more hold at the inputs timed on clk already here, so that it needs no hold buffer
set port_hold_extra_ps 10
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_extra_ps \
    [get_ports {pt_valid pt_data[*] dep_credit mbist_run scan_in[*]}]
source $flow_dir/common/groute_steps.tcl
