# TDO timed against the rising edge

# Give tdo its budget against the next rising edge, the reading that leaves the TAP no time, so the check must fail
source constraints/lcp_top/func.sdc
set outside [at_mean_arrival tck]
set_output_delay {*}$outside -max 10000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]
