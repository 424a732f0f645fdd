# Functional mode with a setup margin of most of the period

# Ask for 900 ps of setup uncertainty on the core clock, so that the flat check must fail on setup
source constraints/lcp_top/func.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
