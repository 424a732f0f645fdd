# Final steps of both levels

# Fill the rows with plain fillers of every threshold flavour, since decap cells placed after routing can break
# spacing to the wires
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and its views before extraction, which drops the router's patches
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers [list TAPCELL_ASAP7_75t_$primary_vt]] $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
save_stage final

# Extract parasitics from the routed wires, and time both corners on them
source $flow_dir/common/extract.tcl
extract_to $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
set_propagated_clock [all_clocks]
report_stage final
report_vt_mix $build_dir/reports/final_vt.rpt
report_design_area
