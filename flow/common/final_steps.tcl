# Final steps of both levels

# Extract parasitics from the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
report_stage final
report_vt_mix $build_dir/reports/final_vt.rpt
report_design_area

# Write the hand-off views
write_def $build_dir/final.def
write_verilog -remove_cells [list FILLERxp5_ASAP7_75t_$primary_vt FILLER_ASAP7_75t_$primary_vt \
    TAPCELL_ASAP7_75t_$primary_vt] $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
save_stage final
