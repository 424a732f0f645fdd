# Partition ports

source /opt/signoff/sdc.tcl

# Drive and load every port alike. The timing views are written without the driving cell, which
# write_timing_model would count into every arc.
if {![info exists port_drive] || $port_drive} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Point and depth ports, flop to flop across the edge
set core_inputs [get_ports {pt_valid pt_data[*] dep_credit mbist_run}]
set core_outputs [get_ports {pt_credit dep_valid dep_data[*] dep_last mbist_done mbist_fail}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring ports
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Test data register segment
set tdr_inputs [get_ports {tdr_tdi tdr_select tdr_capture tdr_shift}]
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10000 $tdr_inputs
set_input_delay {*}$outside -min 0 $tdr_inputs
set_output_delay {*}$outside -max 10000 [get_ports tdr_tdo]
set_output_delay {*}$outside -min 0 [get_ports tdr_tdo]

# Scan segments
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
