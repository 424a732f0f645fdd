# Partition power grid

source [file dirname [info script]]/setup.tcl
load_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 and M6 straps, with the M6 straps as supply pins. The M5 straps stand 2.7 um apart, since at
# 5.4 um the rails between them dropped 0.48% against the partition's 0.4% share.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Drop vias from the M5 straps onto the SRAM supply pins on M4
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_name \
    -halo {1.0 1.08 1.0 1.08} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# Check that every instance reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
