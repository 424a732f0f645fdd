# Engineering change on a routed database: buffer bare ports, repair slew, setup and hold on extracted parasitics,
# move only new and resized cells, and route again only the nets whose pins changed

foreach corner $corners {
    read_spef -corner $corner $eco_spef
}
set_propagated_clock [all_clocks]
report_stage eco_start

set block [ord::get_db_block]

# Record each cell's master and place, so that what the repairs change can be found afterwards
array set eco_before {}
foreach inst [$block getInsts] {
    set eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Put a buffer between each signal port and the logic that it meets directly
buffer_bare_ports eco_port

# Repair slew and capacitance at every corner, then setup at SS and hold at FF, with margins for sign-off's
# extraction and for flat timing
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_last_gasp
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5} message]} {
    puts "flow: hold repair stopped, $message"
}

# Find new, resized and moved cells; legalize with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {![info exists eco_before($name)] || [lindex $eco_before($name) 0] ne [$master getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists eco_before($name)] && [lsearch -exact $changed $inst] < 0 \
        && ([lindex $eco_before($name) 1] ne [$inst getLocation] || [lindex $eco_before($name) 2] ne [$inst getOrient])} {
        lappend changed $inst
    }
}
puts "flow: [llength $changed] cells new, resized or moved"

# Route again every net that meets a changed cell
set dirty [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
global_connect
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -or_seed 1 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

save_stage eco
