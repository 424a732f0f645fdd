# Top, implementation constraints

# Time the function with scan_en left free, so that the flow also repairs hold on the shift paths. Sign-off reads the
# mode files instead.
set core_period 1000
source constraints/lcp_top/clocks.sdc

# Hold test_mode low
set_case_analysis 0 [get_ports test_mode]

set related_clocks {}
source constraints/lcp_top/crossings.sdc

# Budget the scan ports against the 1 GHz clock, leaving the sign-off modes some margin
set scan_budget 400
source constraints/lcp_top/ports.sdc
set reset_mode async
source constraints/lcp_top/resets.sdc

