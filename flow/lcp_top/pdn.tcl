# Top power grid

source [file dirname [info script]]/setup.tcl
load_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 and M6 straps in the channels and strips, with the M9 straps as supply pins for the bumps
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Build M7 straps over everything and the M8 and M9 meshes for the bumps. M9 is thin, so its offset puts two straps of
# each supply under every 16 um bump pad, and the meshes carry the current between bumps 71 um apart.
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 3.456
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Space the V6 and V8 cuts to the deck's rule, which pdngen's default arrays break
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the M7 straps to the partitions' M6 supply pins
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells lcp_cam \
    -halo {1.0 1.08 1.0 1.08} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Check that every instance reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
