# Placement steps of both levels

# Place globally, driven by timing
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

# Buffer the ports, so that no port meets logic directly, then repair slew, load and fanout and legalize
estimate_parasitics -placement
buffer_ports
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement

# Repair setup on the placed netlist, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

# Report
estimate_parasitics -placement
report_stage place
report_vt_mix $build_dir/reports/place_vt.rpt

save_stage place
