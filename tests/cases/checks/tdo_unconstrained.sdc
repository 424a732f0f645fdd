# TDO left untimed

# Cut every path to tdo, so the check must fail on an unconstrained port
source constraints/lcp_top/func.sdc
set_false_path -to [get_ports tdo]
