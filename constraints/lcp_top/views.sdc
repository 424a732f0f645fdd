# Top, timing views

# Write the views from the functional constraints with ideal input edges
set port_drive 0
source constraints/lcp_top/func.sdc
