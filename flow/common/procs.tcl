# Flow procedures

# Read the mode constraints and return every lookup that matched nothing
proc read_constraints {} {
    set ::unmatched_objects {}
    rename ::sta::sta_warn ::sta::flow_sta_warn
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            lappend ::unmatched_objects $message
        }
        ::sta::flow_sta_warn $id $message
    }
    set failed [catch {read_sdc $::sdc_file} result]
    rename ::sta::sta_warn {}
    rename ::sta::flow_sta_warn ::sta::sta_warn
    if {$failed} {
        error $result
    }
    if {[llength $::unmatched_objects]} {
        puts "flow: [llength $::unmatched_objects] constraint lookups matched nothing"
    }
    return $::unmatched_objects
}

# Use the platform wire model, with clock nets on M5
proc set_parasitics_model {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5

    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

proc load_stage {stage} {
    puts "flow: loading $::build_dir/$stage.odb"
    read_db $::build_dir/$stage.odb
    set_parasitics_model

    # Count port budgets from the built tree once a stage has one
    if {$stage in {cts groute route final}} {
        set ::clock_tree_built 1
    }
    read_constraints
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    puts "flow: wrote $::build_dir/$stage.odb"
}

# Count standard cells by threshold flavour
proc report_vt_mix {file} {
    array set count {L 0 R 0 SL 0 other 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            incr count($vt)
        } else {
            incr count(other)
        }
    }
    set total [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
    set out [open $file w]
    puts $out [format "%-6s %8s %7s" flavour cells share]
    foreach vt {L R SL other} {
        puts $out [format "%-6s %8d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
    }
    puts $out [format "%-6s %8d" total $total]
    close $out
    puts "flow: cells by flavour in $file"
    puts [exec cat $file]
}

# Write setup and hold reports and print the worst slacks
proc report_stage {stage} {
    set prefix $::build_dir/reports/$stage
    report_checks -path_delay max -corner ss -group_path_count 5 -format summary > ${prefix}_setup_summary.rpt
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    report_design_area
    set setup_ps [format %.1f [sta::worst_slack -corner ss -max]]
    set hold_ps [format %.1f [sta::worst_slack -corner ff -min]]
    set tns_ps [format %.1f [sta::total_negative_slack -corner ss -max]]
    puts "flow: $stage worst setup slack at ss $setup_ps ps, tns $tns_ps ps, worst hold slack at ff $hold_ps ps"
}

# Save a picture of the layout without routing
proc save_layout_image {file} {
    if {![gui::enabled]} {
        error "a picture needs a session started with -gui"
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Give the area and width, since an offscreen session has no window to size the picture from
    set die [[ord::get_db_block] getDieArea]
    set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    save_image -area $area -width 1000 [file normalize $file]
    if {![file exists $file]} {
        error "no picture was written to $file"
    }
    puts "flow: wrote $file"
}

# Put a buffer at each signal port but the clocks whose net meets anything but a buffer, and return how many were
# added
proc buffer_bare_ports {prefix} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set name ${prefix}_[incr count]
        insert_buffer -net [$net getName] -buffer_cell $::buffer_cell -buffer_name $name -net_name ${name}_net
        set bbox [$bterm getBBox]
        set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
        $inst setLocation [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        $inst setPlacementStatus PLACED
        puts "flow: buffered port [$bterm getName] ([$bterm getIoType]) by [$inst getName]"
    }
    puts "flow: $count ports buffered"
    return $count
}
