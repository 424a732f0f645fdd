# Partition, timing views

# Write the views from the implementation constraints with ideal input edges
set port_drive 0
source constraints/lcp_cam/flow.sdc
