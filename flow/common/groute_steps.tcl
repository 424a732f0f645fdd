# Global routing steps of both levels

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_signal_layer 0.2
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
pin_access
if {![info exists groute_iterations]} {
    set groute_iterations 50
}
if {![info exists groute_options]} {
    set groute_options {}
}
global_route -congestion_iterations $groute_iterations {*}$groute_options \
    -congestion_report_file $build_dir/reports/groute_congestion.rpt -verbose
if {[info procs after_global_route] ne ""} {
    after_global_route
}

# Repair on global-route parasitics, then route what the repair moved
set_propagated_clock [all_clocks]
if {![info exists groute_repair] || $groute_repair} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    if {[info exists groute_slew_margin_pct]} {
        repair_design -slew_margin $groute_slew_margin_pct -cap_margin $groute_slew_margin_pct
    } else {
        repair_design
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100
    if {[info procs before_hold_repair] ne ""} {
        before_hold_repair
    }
    if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent} message]} {
        puts "flow: hold repair stopped, $message"
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_repair.rpt

    # Repair slew once more on the final global route, which can take a longer path than the repair saw
    if {[info exists groute_slew_margin_pct]} {
        estimate_parasitics -global_routing
        global_route -start_incremental
        repair_design -slew_margin $groute_slew_margin_pct -cap_margin $groute_slew_margin_pct
        detailed_placement
        global_route -end_incremental
    }
}
global_connect

# Report
estimate_parasitics -global_routing
report_stage groute
report_vt_mix $build_dir/reports/groute_vt.rpt
save_stage groute
