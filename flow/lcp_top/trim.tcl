# Top trim: the routed change order's last setup and hold misses, mended by threshold swaps that keep every wire
#
# The change order routes every net again (eco_route_all in flow/lcp_top/eco.tcl), so the extraction that it times on
# no longer holds once it is done. On run 35 the change order's estimate met setup by 13.8 ps and hold by 21.8 ps on
# paths that the extraction of its routed database read at -4.8 ps and -9.0 ps: the west tap's clock arrived 12.5 ps
# earlier at SS after its trunk was routed again (pt_tvalid into u_ingress.skid_word[0]), and the wire of input10188
# to u_cam0/scan_in[2] fell from 30.2 fF to 20.9 fF. This stage times the routed database on its own extraction, which
# the final stage's extraction equals, and changes only threshold flavours, which keep each cell's pins and wiring:
# the faster flavours for setup at SS, then the slowest flavour (R) on the cells of each hold miss at FF while every
# setup path through them keeps the setup margin. The swaps are applied to a copy of the routed database read apart
# from the session, as the change order applies its swaps; the hold misses that they leave go to buffers in the next
# session (flow/lcp_top/trim_hold.tcl).

if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {ss ff tt}
}
source [file dirname [info script]]/setup.tcl
set clock_tree_built 1
load_stage eco
foreach corner $corners {
    read_spef -corner $corner $build_dir/trim.spef
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells {*/SDF* */DFF* */DLL* */DHL* */ICG*}]
report_stage trim_start

# Margins for sign-off's own extraction, which read run 34's final database as the final stage did (setup -4.8 ps at
# SS in both)
set trim_setup_margin_ps 3
set trim_hold_margin_ps 3

# Swaps mark their nets for the global router, which stops (a segmentation fault in addDirtyNet) unless its
# incremental mode is on, as in the change order; the session's wiring is not kept, so it is never ended
global_route -start_incremental

set block [ord::get_db_block]
array set trim_before {}
foreach inst [$block getInsts] {
    set trim_before([$inst getName]) [[$inst getMaster] getName]
}

repair_timing -setup -setup_margin $trim_setup_margin_ps -repair_tns 100 -sequence vt_swap -skip_last_gasp

# Slew: the driver of each signal net whose pins read over the cell libraries' limit (320 ps at every corner; the partition's
# views give none) less trim_slew_margin_pct takes the next faster flavour of its master while one is left. On run 35
# sign-off read 3 pins at up to 0.326 ns at SS (load_slew11189/A, _43808_/Y), which the change order had sized for on
# its estimates.
set trim_slew_limit_ps 320.0
set trim_slew_margin_pct 5
proc trim_net_slew_ps {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set slew [$vertex slew_scenes_string $rf [sta::parse_scenes_or_all {}] max 0 3]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
    }
    return $worst
}
proc trim_faster {name} {
    if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L faster] && ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster]} {
        return ""
    }
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $faster]} {
            return ""
        }
    }
    return [expr {[llength [get_lib_cells -quiet */$faster]] ? $faster : ""}]
}
set slew_target [expr {$trim_slew_limit_ps * (100.0 - $trim_slew_margin_pct) / 100.0}]
set slew_swaps 0
set slew_left 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set before [trim_net_slew_ps $net]] <= $slew_target} {
        continue
    }
    set driver [$net getFirstOutput]
    set slew $before
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && \
        ![regexp {^(SDF|DFF|DLL|DHL|ICG)} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        set from [[$inst getMaster] getName]
        set name $from
        while {$slew > $slew_target && [set faster [trim_faster $name]] ne ""} {
            replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$faster] 0]
            set name $faster
            set slew [trim_net_slew_ps $net]
        }
        if {$name ne $from} {
            incr slew_swaps
            puts [format "flow: %s %s -> %s, worst pin slew %.1f -> %.1f ps" [$inst getName] $from $name $before $slew]
        }
    }
    if {$slew > $slew_target} {
        incr slew_left
        puts [format "flow: slew on %s left at %.1f ps, no faster flavour of its driver" [$net getName] $slew]
    }
}
puts "flow: $slew_swaps drivers to faster flavours for slew, $slew_left nets left over [format %.0f $slew_target] ps"

# Return the slowest flavour (R) of a combinational master, or "" where there is none to take
proc trim_hold_target {master} {
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] || ![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} target]} {
        return ""
    }
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $target]} {
            return ""
        }
    }
    return [lindex [get_lib_cells -quiet */$target] 0]
}
proc trim_worst_hold_ps {pin} {
    set ends [find_timing_paths -path_delay min -corner ff -to $pin]
    return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
}
set hold_swaps 0
# Paths found before a swap are not read after it (the timer frees them), so the endpoints and each path's output pins
# are taken by name first
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $trim_hold_margin_ps] {
    lappend endpoints [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
}
foreach endpoint_name $endpoints {
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} {
        set endpoint [get_ports $endpoint_name]
    }
    set ends [find_timing_paths -path_delay min -corner ff -to $endpoint]
    if {![llength $ends]} {
        continue
    }
    set outputs {}
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend outputs [get_full_name $pin]
        }
    }
    foreach pin_name $outputs {
        set slack [trim_worst_hold_ps $endpoint]
        if {$slack eq "" || $slack >= $trim_hold_margin_ps} {
            break
        }
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin] || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set master [get_property $cell ref_name]
        set target [trim_hold_target $master]
        if {$target eq ""} {
            continue
        }
        replace_cell $cell $target
        set setup_ends [find_timing_paths -path_delay max -corner ss -through [get_pins $pin_name]]
        set setup [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1e9}]
        if {$setup < $trim_setup_margin_ps} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            continue
        }
        incr hold_swaps
        puts [format "flow: %s %s -> %s for hold at %s, setup through it %.1f ps" [get_full_name $cell] $master \
            [get_name $target] $endpoint_name $setup]
    }
    puts [format "flow: hold at %s %.1f ps after swaps" $endpoint_name [trim_worst_hold_ps $endpoint]]
}
puts "flow: $hold_swaps threshold swaps for hold"
report_stage trim_end

# Return a master's pin and obstruction shapes on routing and cut layers, which a threshold flavour keeps
proc trim_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        lappend shapes [list obs [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Apply the swaps to the routed database read apart, and write it with its wiring
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/eco.odb
set routed_block [[$routed getChip] getBlock]
set db [ord::get_db]
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![info exists trim_before($name)]} {
        error "trim: cell $name is new; the trim makes threshold swaps only"
    }
    if {$trim_before($name) eq [$master getName]} {
        continue
    }
    if {[trim_shapes [$db findMaster $trim_before($name)]] ne [trim_shapes $master]} {
        error "trim: $name $trim_before($name) -> [$master getName] changes the cell's shapes"
    }
    [$routed_block findInst $name] swapMaster [$routed findMaster [$master getName]]
    incr swaps
}
odb::write_db $routed $build_dir/trim_swaps.odb
puts "flow: wrote $build_dir/trim_swaps.odb with $swaps threshold swaps and the routed wiring"
