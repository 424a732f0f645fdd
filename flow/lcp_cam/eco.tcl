# Partition change order on the routed database

source [file dirname [info script]]/setup.tcl
load_stage route

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells
set eco_spef $build_dir/eco_route.spef
set eco_setup_margin_ps 10
set eco_slew_margin_pct 5

# Repair hold to a small margin, since any new cell sends the block back through detailed routing of every net
# (eco_route_all below), which moved slack by up to 7 ps either way on a block
set eco_hold_margin_ps 5

# Ask 10 ps more hold at the inputs timed on clk than at the core's flops. Sign-off counts the port budgets from the
# mean clock arrival of its own extraction and read hold at pt_data[59] and scan_in[3] 7 to 10 ps worse than this
# session did.
set port_hold_extra_ps 10
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_extra_ps \
    [get_ports {pt_valid pt_data[*] dep_credit mbist_run scan_in[*]}]

# Mend hold misses with threshold swaps before hold repair. A swap keeps the wiring, while a hold buffer sends the block
# back through detailed routing, which stops on pins without access point (DRT-1231) at line buffer flops that the
# change did not touch. Each cell on a failing path, from the start, takes the slowest flavour (R) while every setup
# path through it keeps the setup margin at SS, until the endpoint meets hold.
proc hold_swap_target {master} {
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] || ![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} target]} {
        return ""
    }
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $target]} {
            return ""
        }
    }
    set lib_cells [get_lib_cells -quiet */$target]
    if {[llength $lib_cells] == 0} {
        return ""
    }
    return [lindex $lib_cells 0]
}
proc endpoint_hold_slack {pin} {
    set path_ends [find_timing_paths -path_delay min -corner ff -to $pin]
    if {[llength $path_ends] == 0} {
        return ""
    }
    return [get_property [lindex $path_ends 0] slack]
}
proc before_hold_repair {} {
    set swaps 0
    set path_ends [find_timing_paths -path_delay min -corner ff -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $::eco_hold_margin_ps]
    foreach path_end $path_ends {
        set points [get_property $path_end points]
        set endpoint [get_property [lindex $points end] pin]
        foreach point $points {
            set slack [endpoint_hold_slack $endpoint]
            if {$slack eq "" || $slack >= $::eco_hold_margin_ps} {
                break
            }
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set master [get_property $cell ref_name]
            set target [hold_swap_target $master]
            if {$target eq ""} {
                continue
            }
            replace_cell $cell $target
            set setup_ends [find_timing_paths -path_delay max -corner ss -through $pin]
            set setup_slack [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1e9}]
            if {$setup_slack < $::eco_setup_margin_ps} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                continue
            }
            incr swaps
            puts [format "flow: %s %s -> %s for hold at %s, setup through it %.1f ps" [get_full_name $cell] $master \
                [get_name $target] [get_full_name $endpoint] $setup_slack]
        }
        set slack [endpoint_hold_slack $endpoint]
        if {$slack ne ""} {
            puts [format "flow: hold at %s %.1f ps after swaps" [get_full_name $endpoint] $slack]
        }
    }
    puts "flow: $swaps threshold swaps for hold"
}

# Mend slew by threshold swaps of the drivers before repair_design, for the same reason: a swap keeps the wiring. On
# the sixth pass's routed database one net read up to 323.1 ps at SS at 8 of its pins against the cell libraries'
# limit of 320 ps, and the buffer that repair_design put on it sent the block back through detailed routing, which
# stopped on DRT-1231 at scan enable pins of flops that the change did not touch. A driver of a net whose pins read
# over the limit less eco_slew_margin_pct at any corner takes the next faster flavour of its master while one is left,
# and repair_design then mends what is still over.
set eco_slew_limit_ps 320.0
proc net_slew_excess {net} {
    set limit [expr {$::eco_slew_limit_ps * (100.0 - $::eco_slew_margin_pct) / 100.0}]
    set worst -1e9
    foreach corner $::corners {
        array set keys [list -corner $corner]
        set scenes [sta::parse_scenes_or_all keys]
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            foreach vertex [$pin vertices] {
                foreach rf {rise fall} {
                    set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
                    if {[string is double -strict $slew]} {
                        set worst [expr {max($worst, $slew - $limit)}]
                    }
                }
            }
        }
    }
    return $worst
}
proc eco_repair_design {} {
    set db [ord::get_db]
    set swaps 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master]} {
            continue
        }
        set before [net_slew_excess $net]
        if {$before <= 0} {
            continue
        }
        foreach flavour {L SL} {
            set faster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour]
            if {$faster eq [[$inst getMaster] getName] || [$db findMaster $faster] eq "NULL" || \
                [llength [get_lib_cells -quiet */$faster]] == 0} {
                continue
            }
            $inst swapMaster [$db findMaster $faster]
            if {[net_slew_excess $net] <= 0} {
                break
            }
        }
        incr swaps
        puts [format "flow: %s %s -> %s, worst slew %+.1f -> %+.1f ps about the limit less the margin" \
            [$inst getName] $master [[$inst getMaster] getName] $before [net_slew_excess $net]]
    }
    puts "flow: $swaps drivers swapped to faster flavours for slew"
    repair_design -slew_margin $::eco_slew_margin_pct -cap_margin $::eco_slew_margin_pct
}

# Route every net again once any cell is new or resized. Routing only the changed nets stopped on DRT-1231 at the scan
# enable pins of untouched flops on the fifth pass (twice) and on the sixth (at u_insert.write_result[4] and, with
# that scan enable net taken up, at u_retire.u_output.entry[305]), since the router gives access points only to the
# pins of the nets it routes.
set eco_route_all 1

# Route on a fixed thread count, so that the change order repeats exactly
set_thread_count 8
source $flow_dir/common/eco_steps.tcl
