# Top, functional mode

set core_period 1000
source constraints/lcp_top/clocks.sdc

# Hold test_mode low
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low
set_case_analysis 0 [get_ports scan_en]

set related_clocks {}
source constraints/lcp_top/crossings.sdc
source constraints/lcp_top/ports.sdc
set reset_mode async
source constraints/lcp_top/resets.sdc
