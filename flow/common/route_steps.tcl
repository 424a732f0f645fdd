# Detailed routing steps of both levels

set_propagated_clock [all_clocks]
if {![info exists route_options]} {
    set route_options {}
}
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -or_seed 1 -verbose 1 -drc_report_iter_step 5 {*}$route_options
check_antennas -report_file $build_dir/reports/route_antennas.rpt

save_stage route
