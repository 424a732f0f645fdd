# Top, functional mode

set core_period 1000
source constraints/lcp_top/clocks.sdc

# Hold test_mode low
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low
set_case_analysis 0 [get_ports scan_en]

set related_clocks {}
source constraints/lcp_top/crossings.sdc

# Budget the scan ports within the core period, since the chains' last flops drive scan_out in this mode too
set scan_budget 50
source constraints/lcp_top/ports.sdc
set reset_mode async
source constraints/lcp_top/resets.sdc
