# Top, scan shift mode

# Clock clk and ring_clk from the tester in phase at 100 MHz
set core_period 10000
source constraints/lcp_top/clocks.sdc

# Hold test_mode high
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high
set_case_analysis 1 [get_ports scan_en]

set related_clocks {clk ring_clk}
source constraints/lcp_top/crossings.sdc

# Budget the scan ports at the tester's 4 ns
set scan_budget 4000
source constraints/lcp_top/ports.sdc
set reset_mode tester
source constraints/lcp_top/resets.sdc
