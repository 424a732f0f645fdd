# Top ports

source /opt/signoff/sdc.tcl

# Drive and load every port alike. The timing views are written without the driving cell, which
# write_timing_model would count into every arc and into the clocks' insertion delays.
if {![info exists port_drive] || $port_drive} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Count the budgets from the register nearest the mean clock arrival of the top's registers, as sign-off measures it
# with the partitions as blocks. The flat timing check reads the partitions' netlists too, and gives its own choice
# among the top's registers in flat_port_reference (checks/flat_load.tcl), since the partitions' registers would
# move the mean.
proc port_reference {clock} {
    if {[info procs ::flat_port_reference] ne ""} {
        return [::flat_port_reference $clock]
    }
    return [at_mean_arrival $clock]
}

# Point stream
set outside [port_reference clk]
set_input_delay {*}$outside -max 450 [get_ports {pt_tdata[*] pt_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {pt_tdata[*] pt_tvalid}]
set_output_delay {*}$outside -max 450 [get_ports pt_tready]
set_output_delay {*}$outside -min 0 [get_ports pt_tready]

# Depth stream
set_input_delay {*}$outside -max 400 [get_ports dep_tready]
set_input_delay {*}$outside -min 0 [get_ports dep_tready]
set_output_delay {*}$outside -max 400 [get_ports {dep_tdata[*] dep_tvalid dep_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {dep_tdata[*] dep_tvalid dep_tlast}]

# Scan chains
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Register ring
set outside [port_reference ring_clk]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]

# TAP, with trst_n timed for recovery and removal
set outside [port_reference tck]
set_input_delay {*}$outside -max 10000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi trst_n}]

# Time tdo against the falling edge one period after its falling-edge launch, so the TAP has until the next rising
# edge and the tester strobes within the following 10 ns
set_output_delay {*}$outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tdo]
