# Top, implementation constraints

# Time the function with scan_en left free, so that the flow also repairs hold on the shift paths. Sign-off reads the
# mode files instead.
set core_period 1000
source constraints/lcp_top/clocks.sdc

# Hold test_mode low
set_case_analysis 0 [get_ports test_mode]

# Time ring_clk against clk as the scan modes do, so that hold is repaired on the crossings that the tester clocks
# in phase
set related_clocks {clk ring_clk}
source constraints/lcp_top/crossings.sdc

# Budget the scan ports against the 1 GHz clock, leaving the sign-off modes some margin
set scan_budget 400
source constraints/lcp_top/ports.sdc
set reset_mode flow
source constraints/lcp_top/resets.sdc

# Budget no delay outside the resets' pins, as the function mode bounds them at one core period from the pin. With
# ring_clk timed against clk, an outside delay of 500 ps left the trunk of ring_rst_n half a period to column 3.
set outside [port_reference clk]
set_input_delay {*}$outside -max 0 [get_ports {rst_n ring_rst_n}]

