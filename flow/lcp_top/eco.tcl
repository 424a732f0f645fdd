# Top change order on the routed database

# Time the typical corner as well: sign-off's clock slew limit is at TT (run 26: 64.0 ps against 60 on merge node 3's
# gated buffer entries), and hold in the scan modes failed at TT alone on the ring node's crossing (run 26: -11.4 ps
# at TT, -7.6 ps at SS, met at FF)
if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {ss ff tt}
}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_split.tcl
load_stage route

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
block_m7_over_partitions
set eco_spef $build_dir/eco_route.spef

# Ask setup to a margin for sign-off's extraction, and hold only where it fails, with the boundary's uncertainty at
# the partitions' clock pins and the registers fed from partition outputs (before_hold_repair in setup.tcl). A hold
# buffer sends its nets back through detailed routing.
# The stage routes every net again (eco_route_all below), which moved slack by up to 7 ps either way on a block, so
# ask setup and hold to margins that cover that. Run 29 repaired hold to +5.0 ps here and sign-off read -3.9 ps at FF
# (merge node 3's registers behind the second clock gates) and removal -2.5 ps (the core reset synchronizer behind
# its clock delay buffers), after the route again; and 14 logic outputs sized to within 5% of the slew limit here read
# up to 7.1% over it in sign-off (_43187_/Y, 0.343 ns at SS).
set eco_setup_margin_ps 10
set eco_slew_margin_pct 15
set eco_hold_margin_ps 10

# Split each clock leaf net that spans more than leaf_span_limit um (half-perimeter of its pins' cells) in two along
# its longer side, the far half going to a new buffer of the leaf's master, fed beside the leaf's buffer and placed
# among its sinks. The tree builder's clusters in the west strip, narrow and tall, reached 109 um on run 19, and the
# 4 clock pins over 60 ps at TT on that run's estimated wires were all on that leaf.
set leaf_span_limit 60.0
proc before_eco_repair {} {
    record_extracted_nets
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $::leaf_span_limit]
    set split 0
    foreach net [$block getNets] {
        set half [far_half_of_clock_net $net 1 {apply {{inst} {$inst isDoNotTouch}}}]
        if {![llength $half] || [lindex $half 0] <= $limit} {
            continue
        }
        lassign $half span items sink_count
        set leaf [[$net getFirstOutput] getInst]
        set name [$leaf getName]_far
        [sibling_buffer $leaf $name $items] setDoNotTouch 1

        # Take up the leaf's wiring, which still reaches the moved sinks, so that the change order routes it again
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr split
        puts "flow: clock leaf [$net getName] ([format %.1f [ord::dbu_to_microns $span]] um) split, [llength $items] of\
            $sink_count sinks to $name"
    }
    puts "flow: $split clock leaves split"
    estimate_changed_nets
    delay_early_port_registers
    strengthen_clock_gates $::eco_gate_slew_ps
    strengthen_clock_buffers $::eco_gate_slew_ps
    estimate_changed_nets
}

# The session's parasitics are the routed database's extraction, which knows nothing of what the change order
# changes. A net that it makes has no parasitics, and the timer gives it its pins' capacitance alone; a net whose
# pins it changes keeps the extracted network, which still reaches the pins taken off and leaves out the pins put on.
# On run 34 the change order split clkbuf_leaf_1_clk_tap_3_regs and fed the new buffer from the leaf's input net; that
# net kept its extracted wire without the new pin, so hold repair saw the new buffer's registers clocked early, and
# sign-off read hold -39.9 ps at FF between the registers of the two halves. So every net that the change order makes
# or whose pins it changes is given the placement estimate of its wire (a Steiner tree over its pins, with the wire
# resistance and capacitance that the tree stage estimates with), and the session's parasitics source becomes the
# placement estimate, so that timing repair estimates each net it changes in the same way; the other nets keep the
# extracted ones. The estimator is readied by one estimate of every net, and the extraction is then read again.
proc net_pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [join [lsort $pins] " "]
}
set eco_extracted_nets [dict create]
proc record_extracted_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        dict set ::eco_extracted_nets [$net getName] [net_pin_signature $net]
    }
    puts "flow: [dict size $::eco_extracted_nets] extracted nets recorded"
    reset_eco_parasitics
}

# Estimate every net, read the extraction again and estimate the new and changed nets. With the placement estimate as
# the source, the estimator marks each net that the database changes outside timing repair, and timing repair stops
# on a marked net (EST-0104, inconsistent parasitics state; seen on run 34's route with the change order's own clock
# splits); the estimate of every net clears the marks. Called before each timing repair (repair_timing below).
proc reset_eco_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $::eco_spef
    }
    if {![est::have_estimated_parasitics]} {
        error "reset_eco_parasitics: the session's parasitics source is not the placement estimate"
    }
    estimate_changed_nets
}
proc estimate_changed_nets {} {
    set new 0
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::eco_extracted_nets $name]} {
            incr new
        } elseif {[dict get $::eco_extracted_nets $name] ne [net_pin_signature $net]} {
            incr changed
        } else {
            continue
        }
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net] != 1} {
            error "estimate_changed_nets: the timer finds no net $name"
        }
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    puts "flow: $new new nets and $changed nets with changed pins given the placement estimate"
}

# Sign-off's port skew holds each clk port register within 50 ps of the mean clock arrival of all registers, at every
# corner. The global route's delay steps leave the reset synchronizers' clock alone (flow/lcp_top/groute.tcl), and on
# run 26 sign-off read the core reset synchronizer's second stage, which also drives pt_tready, 62.1 ps before the
# mean at SS; the next port registers stood 38 ps before it. Put delay buffers before the clock pin of each port
# register whose arrival stands more than eco_port_window_ps before the mean at SS, one at a time until it stands
# within eco_port_target_ps or eco_port_delay_limit are in; setup repair below then mends the core reset's paths,
# which start later by as much. Arrivals are the midpoint of early and late latency, as the global route's steps
# count them.
# Between the window and the target a buffer goes in only while the register's own paths keep eco_port_launch_ps of
# setup slack at SS: the core reset synchronizer's second stage, which drives pt_tready, starts the core reset's
# paths into every register with a synchronous reset, and on run 34 its three delay buffers (528.7 to 597.6 ps at SS,
# against a mean of 622.7 ps) put u_core_reset_sync.stage2 into u_regs.coefficient[15][3], which had 1.3 ps at the
# route stage, on the change order's setup repair. Timed on its database with the route stage's extraction and the
# wire estimate of its new nets, the path kept 6.5 ps (a 40-load reset repeater with 68 ps of wire, then a NAND2x1 of
# 10 loads at 218 ps of slew); the final stage's extraction read it 11.3 ps worse (launch clock 3.7 ps later against
# the capture clock, the reset's logic 8.3 ps slower on wires routed again), and sign-off read setup -4.8 ps at SS
# on 20 such endpoints.
set eco_port_window_ps 45.0
set eco_port_target_ps 20.0
set eco_port_delay_limit 3
set eco_port_delay_master BUFx2_ASAP7_75t_R
set eco_port_launch_ps 40.0

# Return the worst setup slack at SS in ps of the paths that start at a cell
proc eco_launch_slack_ps {inst} {
    set ends [find_timing_paths -from [get_cells [string map {\\ {}} [$inst getName]]] -path_delay max \
        -corner ss -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return 1e9
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}
proc eco_port_midpoint_ps {pin} {
    # Bring arrivals up to date after a change
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $times clk ss] * 1e12}]
}
set eco_delayed_clock_pins {}
proc delay_early_port_registers {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::eco_port_delay_master]
    set mean [mean_clock_arrival clk ss]
    set inserted 0
    foreach pin [port_register_clock_pins] {
        set arrival [eco_port_midpoint_ps $pin]
        if {$arrival >= $mean - $::eco_port_window_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set before $arrival
        lappend ::eco_delayed_clock_pins $pin
        for {set step 0} {$step < $::eco_port_delay_limit && $arrival < $mean - $::eco_port_target_ps} {incr step} {
            if {$arrival >= $mean - $::eco_port_window_ps && [eco_launch_slack_ps $inst] < $::eco_port_launch_ps} {
                puts [format "flow: %s keeps %.1f ps of setup slack at SS on its own paths, no further delay" \
                    [get_full_name $pin] [eco_launch_slack_ps $inst]]
                break
            }
            set name port_clock_delay_$inserted
            set delay [odb::dbInst_create $block $master $name]
            set feed [$iterm getNet]
            set delayed [odb::dbNet_create $block ${name}_out]
            $delayed setSigType [$feed getSigType]
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $delayed
            $iterm disconnect
            $iterm connect $delayed
            $delay setLocation {*}[$inst getLocation]
            $delay setPlacementStatus PLACED
            $delay setDoNotTouch 1
            incr inserted
            estimate_changed_nets
            set arrival [eco_port_midpoint_ps $pin]
        }
        puts [format "flow: %s clocked at %.1f ps against a mean of %.1f ps at SS; %d delay buffers bring it to\
            %.1f ps" [get_full_name $pin] $before $mean $step $arrival]
    }
    puts "flow: $inserted delay buffers before port registers' clock pins"
}

# Sign-off's clock slew limit is 60 ps at TT. The tree stage strengthens or splits the clock gates whose registers
# read over its limit on estimated wires (flow/lcp_top/cts.tcl); this stage does the same for those that still read
# over eco_gate_slew_ps at TT on the extracted wires (strengthen_clock_gates in flow/lcp_top/clock_split.tcl). On run
# 26 the 8 gates of merge node 3's buffer 2 (ICGx4, 16 registers over about 60 um each) reached 59.4 to 64.0 ps at
# their far registers in sign-off. Run 28 gave them ICGx5, which legalization moved up to 5.4 um, and sign-off still
# read 62.6 ps on 14 registers there after routing, against 53.9 ps in this stage.
set eco_gate_slew_ps 50.0

# Sign-off holds every clock pin to 60 ps at TT, the registers on leaf buffers too. In a run on the fifth partition
# pass's views, the second gates that this stage hung beside four entry gates of merge node 3 loaded their leaf net, and
# sign-off read 72.2 ps at TT at g_merge[3].u_merge.write_pointer[0] on it. A clock buffer kept from repair whose sinks
# read over limit_ps at TT takes the strongest master of its family; if that is not enough, the half of its sinks
# farther from it moves to a new buffer of that master, fed beside it.
proc worst_clock_pin_slew_ps {net corner} {
    array set keys [list -corner $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            continue
        }
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
    }
    return $worst
}
proc strengthen_clock_buffers {limit_ps} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set sized 0
    set split 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || ![$inst isDoNotTouch]} {
            continue
        }
        set before [worst_clock_pin_slew_ps $net tt]
        if {$before <= $limit_ps} {
            continue
        }
        set from [$master getName]
        set strongest {}
        foreach name [stronger_masters $master] {
            set usable 1
            foreach pattern $::dont_use_cells {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable} {
                set strongest $name
            }
        }
        if {$strongest ne ""} {
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $strongest]
            $inst setDoNotTouch 1
            incr sized
        }
        set slew [worst_clock_pin_slew_ps $net tt]
        set note ""
        if {$slew > $limit_ps} {
            set half [far_half_of_clock_net $net 0 {apply {{inst} {return 1}}}]
            if {[llength $half]} {
                set name [$inst getName]_tt
                set count 0
                while {[$block findInst $name] ne "NULL"} {
                    set name [$inst getName]_tt[incr count]
                }
                [sibling_buffer $inst $name [lindex $half 1]] setDoNotTouch 1
                incr split
                set note [format ", %d of %d sinks to %s" [llength [lindex $half 1]] [lindex $half 2] $name]
            }
        }
        puts [format "flow: clock buffer %s %s -> %s, worst sink slew at TT %.1f -> %.1f ps%s" [$inst getName] $from \
            [[$inst getMaster] getName] $before $slew $note]
    }
    puts "flow: $sized clock buffers sized up and $split split for slew at TT"
}

# Mend slew by sizing up the driver of each pin over its limit, keeping every net as it is, so that the extracted wires
# stay true of every net that timing repair reads. repair_design in this session sees no wire on the nets that it
# makes (no parasitics but the extracted ones, EST-0027): on run 28 it put a BUFx2 beside the driver of a scan_out net
# that crosses a partition (476.7 ps of wire delay after routing) and left a BUFx3 driving 79.5 fF to two partitions'
# pt_data[12] (2.1 ns of slew), and the final stage read setup -215.3 ps at SS. The limit is the cell libraries'
# max_transition at every corner (320 ps; the partition's views give none), less eco_slew_margin_pct; drivers are
# sized up within their family and flavour, then in the faster flavours, to the first size that brings their pins
# under; clock buffers are sized the same way (column 3's east strip leaves read up to 0.348 ns at their inputs on run
# 26). Sequential cells, other clock cells and partition pins are left alone.
set eco_slew_limit_ps 320.0
proc master_family {name} {
    if {![regexp {^(.+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(L|R|SL)$} $name -> base size vt]} {
        return {}
    }
    return [list $base $vt]
}
proc stronger_masters {master} {
    set family [master_family [$master getName]]
    if {![llength $family]} {
        return {}
    }
    lassign $family base vt
    set order [dict get {R {R L SL} L {L SL} SL {SL}} $vt]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set other [master_family [$candidate getName]]
            if {![llength $other] || [lindex $other 0] ne $base || [lindex $other 1] ni $order} {
                continue
            }
            if {[$candidate getWidth] < [$master getWidth] || [$candidate getName] eq [$master getName]} {
                continue
            }
            if {[llength [get_lib_cells -quiet */[$candidate getName]]] == 0} {
                continue
            }
            lappend found [list [lsearch -exact $order [lindex $other 1]] [$candidate getWidth] [$candidate getName]]
        }
    }
    set names {}
    foreach row [lsort -integer -index 1 [lsort -integer -index 0 $found]] {
        lappend names [lindex $row 2]
    }
    return $names
}
proc worst_load_slew_excess {net} {
    set worst -1e9
    foreach corner $::corners {
        set worst [expr {max($worst, [corner_load_slew_excess $net $corner])}]
    }
    return $worst
}
# Sign-off reads slew at every corner, and column 3's east strip leaves read worst at FF on run 29 (0.372 ns against
# 0.339 ns at SS)
proc corner_load_slew_excess {net corner} {
    array set keys [list -corner $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst -1e9
    # The driver's own pin as well, which sign-off reads: run 29's _43187_/Y (INVx1) read 0.343 ns at SS on a net to
    # partition pins only, whose views give no limit
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set limit [expr {$::eco_slew_limit_ps * (100.0 - $::eco_slew_margin_pct) / 100.0}]
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew - $limit)}]
                }
            }
        }
    }
    return $worst
}
# A net of one load that is still over the limit after sizing gets repeaters along its routed wire once timing
# repair is done (after_eco_repair), one each
# eco_repeater_spacing_um of route: the scan stage buffers the scan_out nets in straight lines across the
# partitions, and their routes go round the partitions (run 26: wire14323 to wire14322 runs 340 um round u_cam3's
# south side, 0.78 ns of slew). The route's points come from the wire, so the repeaters land in the channels that it
# takes.
set eco_repeater_spacing_um 120.0
set eco_repeater_master BUFx6f_ASAP7_75t_L

# Return the routed wire of a net as a graph: a dict from each point to its neighbours and the lengths to them
proc wire_graph {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set graph [dict create]
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
            $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : \
                [$decoder getPoint_ext]}] 0 1]
            if {[llength $last] && $last ne $point} {
                set length [expr {abs([lindex $last 0] - [lindex $point 0]) + \
                    abs([lindex $last 1] - [lindex $point 1])}]
                dict lappend graph $last [list $point $length]
                dict lappend graph $point [list $last $length]
            }
            set last $point
        }
    }
    return $graph
}

# Return the point of a graph nearest a pin's shapes
proc nearest_point {graph iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach point [dict keys $graph] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Return the points of the shortest way through a graph from one point to another
proc graph_path {graph from to} {
    set distance [dict create $from 0]
    set previous [dict create]
    set open [list $from]
    while {[llength $open]} {
        set best [lindex $open 0]
        foreach point $open {
            if {[dict get $distance $point] < [dict get $distance $best]} {
                set best $point
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        if {$best eq $to} {
            break
        }
        foreach edge [dict get $graph $best] {
            lassign $edge next length
            set through [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set previous $next $best
                lappend open $next
            }
        }
    }
    if {![dict exists $distance $to]} {
        return {}
    }
    set path [list $to]
    while {[lindex $path 0] ne $from} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    return $path
}

# Put repeaters along the route of a net with one driver and one load; returns how many
proc repeat_along_route {net} {
    set wire [$net getWire]
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$wire eq "NULL" || $driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
        return 0
    }
    set load [lindex $loads 0]
    set graph [wire_graph $wire]
    if {[dict size $graph] < 2} {
        return 0
    }
    set path [graph_path $graph [nearest_point $graph $driver] [nearest_point $graph $load]]
    if {[llength $path] < 2} {
        return 0
    }
    set total 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    # At least one repeater on a route of a quarter of the spacing or more, since the driver failed on it already: on
    # run 29 the scan lock-up latch scan_lockup_6_0 (DLLx1) drove 93 um of route to one scan input
    if {$total < [ord::microns_to_dbu [expr {$::eco_repeater_spacing_um / 4.0}]]} {
        return 0
    }
    set count [expr {max(1, int(ceil($total / double([ord::microns_to_dbu $::eco_repeater_spacing_um]))) - 1)}]

    # Find the points at equal fractions of the route
    set points {}
    set walked 0
    set i 1
    for {set k 1} {$k <= $count} {incr k} {
        set target [expr {$total * $k / ($count + 1)}]
        while {1} {
            lassign [lindex $path [expr {$i - 1}]] x0 y0
            lassign [lindex $path $i] x1 y1
            set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$walked + $step >= $target} {
                set f [expr {double($target - $walked) / max($step, 1)}]
                lappend points [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
                break
            }
            incr walked $step
            incr i
        }
    }

    # Chain the repeaters from the driver to the load
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::eco_repeater_master]
    set feed $net
    $load disconnect
    foreach point $points {
        set name repeater_[incr ::eco_repeaters]
        set inst [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_out]
        $out setSigType SIGNAL
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $out
        $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [lindex $point 1]
        $inst setPlacementStatus PLACED
        set feed $out
    }
    $load connect $feed
    puts [format "flow: %s, %.1f um of route, %d repeaters" [$net getName] [ord::dbu_to_microns $total] $count]
    return $count
}
set eco_repeaters 0

proc eco_repair_design {} {
    set db [ord::get_db]
    set dont_use {}
    foreach cell [get_lib_cells -quiet $::dont_use_cells] {
        lappend dont_use [get_name $cell]
    }
    set sized 0
    set left 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [worst_load_slew_excess $net] <= 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            incr left
            puts "flow: slew on [$net getName] left, its driver is a partition or a port"
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set kept [$inst isDoNotTouch]
        if {$kept && ![string match BUF* [$master getName]]} {
            incr left
            puts "flow: slew on [$net getName] left, its driver is a clock cell other than a buffer"
            continue
        }
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
            if {$kept} {
                incr left
                puts "flow: slew on [$net getName] left, its driver is a clock cell"
            } elseif {![isolate_far_loads $net]} {
                lappend ::eco_repeated_nets $net
            }
            continue
        }
        $inst setDoNotTouch 0
        set before [worst_load_slew_excess $net]
        set from [$master getName]
        # Give a clock buffer the strongest master at once, since each trial on a clock net times the tree again
        set candidates [stronger_masters $master]
        if {$kept} {
            set candidates [lrange $candidates end end]
        }
        foreach name $candidates {
            if {$name in $dont_use} {
                continue
            }
            $inst swapMaster [$db findMaster $name]
            if {[worst_load_slew_excess $net] <= 0} {
                break
            }
        }
        set after [worst_load_slew_excess $net]
        $inst setDoNotTouch $kept
        if {$after > 0} {
            if {[$net getSigType] eq "SIGNAL"} {
                lappend ::eco_repeated_nets $net
            } else {
                incr left
            }
        }
        incr sized
        puts [format "flow: %s %s -> %s, worst load slew %+.1f -> %+.1f ps about the limit" [$inst getName] $from \
            [[$inst getMaster] getName] $before $after]
    }
    puts "flow: $sized drivers sized up for slew, $::eco_isolated loads of sequential cells isolated, $left nets\
        still over, [llength $::eco_repeated_nets] to repeat"
    estimate_changed_nets
}

# A register, whose master repair may not change, that drives a net of several loads over the limit gives its loads
# farther than eco_near_load_um from it to a buffer beside it. On run 29 merge node 0's east_data registers each drove
# the scan input of a neighbour and an inverter 93 um east (_05890_: 0.337 ns at the register's output, 0.346 ns at the
# inverter in sign-off at SS), and merge node 3's south_capture[25] a scan repeater 88 um away. Returns whether it
# did; a net of one load gets repeaters along its route instead (after_eco_repair). The register and its near loads
# move to a new net, and the buffer drives the old one, whose extracted wire still reaches the far loads: with the far
# loads moved instead (run 30), the register's net kept the extracted wire to them, hold repair timed south_capture[25]
# into its near inverter as if it were slow, and the final stage read hold -29.6 ps there after the route again.
set eco_near_load_um 15.0
set eco_isolated 0
proc isolate_far_loads {net} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads 0
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set load_box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) + \
            abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
        if {$distance > [ord::microns_to_dbu $::eco_near_load_um]} {
            lappend far $iterm
        }
    }
    if {$loads < 2 || [llength [$net getBTerms]] || ![llength $far]} {
        return 0
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::eco_repeater_master]
    set name isolate_[incr ::eco_isolated]
    set buffer [odb::dbInst_create $block $master $name]
    set near_net [odb::dbNet_create $block ${name}_in]
    $near_net setSigType SIGNAL
    set near {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $far $iterm] < 0} {
            lappend near $iterm
        }
    }
    $driver disconnect
    $driver connect $near_net
    foreach iterm $near {
        $iterm disconnect
        $iterm connect $near_net
    }
    [$buffer findITerm A] connect $near_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setOrient [$inst getOrient]
    $buffer setPlacementStatus PLACED
    puts "flow: [$net getName], [llength $far] of $loads loads of [$inst getName] to $name beside it"
    return 1
}
set eco_repeated_nets {}

# Estimate the new nets once more before hold repair, after the setup repair's changes. The registers behind clock
# delay buffers take the boundary's hold uncertainty as well: the core reset synchronizer's removal check from rst_n,
# repaired to the hold margin here, read 15.5 ps worse in the final stage on run 29 and 10.7 ps worse on run 30.
rename before_hold_repair level_before_hold_repair
proc before_hold_repair {} {
    estimate_changed_nets
    level_before_hold_repair
    if {[llength $::eco_delayed_clock_pins]} {
        set_clock_uncertainty -hold $::boundary_hold_uncertainty_ps $::eco_delayed_clock_pins
        puts "flow: hold uncertainty $::boundary_hold_uncertainty_ps ps at [llength $::eco_delayed_clock_pins]\
            registers behind clock delay buffers"
    }
}

# Keep hold repair from taking the setup margin: on run 30 a third hold buffer on pt_tvalid left setup -5.3 ps at SS
# in the final stage into u_ingress.input_word[2], and on run 32 hold repair, timing the nets that it made with their
# pins' load alone, put hold20204 (BUFx2) after the AND of pt_tvalid that feeds the ingress's skid register enables,
# driving 23 loads, which read 24.1 fF and 189.3 ps of slew on the routed wires (setup -103.2 ps in sign-off). Each
# round of hold repair is followed by the estimate of the new and changed nets (estimate_changed_nets) and, while
# setup misses its margin at SS, by setup repair that only sizes cells, and hold is repaired again on those
# estimates, for at most eco_hold_rounds rounds.
set eco_hold_rounds 3
rename repair_timing level_repair_timing
proc repair_timing {args} {
    if {"-hold" ni $args} {
        reset_eco_parasitics
        level_repair_timing {*}$args
        return
    }
    if {"-setup_margin" ni $args} {
        lappend args -setup_margin $::eco_setup_margin_ps
    }
    for {set round 1} {$round <= $::eco_hold_rounds} {incr round} {
        reset_eco_parasitics
        level_repair_timing {*}$args
        estimate_changed_nets
        set setup [sta::worst_slack -corner ss -max]
        puts [format "flow: hold round %d, worst setup slack at ss %.1f ps, worst hold slack at ff %.1f ps" $round \
            $setup [sta::worst_slack -corner ff -min]]
        if {$setup >= $::eco_setup_margin_ps || $round == $::eco_hold_rounds} {
            break
        }
        reset_eco_parasitics
        level_repair_timing -setup -setup_margin $::eco_setup_margin_ps -repair_tns 100 -skip_last_gasp \
            -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
}

# Buffer bare ports on a consistent parasitics state too, since insert_buffer checks it as timing repair does
rename buffer_bare_ports level_buffer_bare_ports
proc buffer_bare_ports {args} {
    reset_eco_parasitics
    level_buffer_bare_ports {*}$args
}

# Put in the repeaters once timing repair is done: the timer read a net that had just taken repeaters with the wires
# extracted before, and the session stopped (double free, on run 29's first start)
proc after_eco_repair {} {
    set left 0
    foreach net $::eco_repeated_nets {
        if {[repeat_along_route $net] == 0} {
            incr left
            puts "flow: slew on [$net getName] left, no route of one load to repeat along"
        }
    }
    puts "flow: $::eco_repeaters repeaters along routes, $left nets left"
}

# Let incremental global routing keep the overflow that the mouths of the center channel already had (run 19: 2,220
# after 30 rounds). Without this it spent 45 minutes in maze routing on 13,510 nets and was stopped; the detailed
# router resolved that overflow on the full route.
set eco_groute_options {-allow_congestion -congestion_iterations 5}

# Take in only the flops and clock gates that share a changed cell's row, within 1 um of it
set eco_neighbour_reach 1.0
set eco_neighbour_rows 0
set eco_neighbour_masters {^(SDF|DFF|ICG|DLL|DHL)}

# Route every net again after the repairs. With the untouched nets' wires kept, the router computes access points
# only for the pins of the nets it must route (3,549 pins on run 26's trial); a kept net that a later round tears up
# beside a violation then meets a pin without one and stops (DRT-1231, at the third round, twice, each time starting
# over). The route stage routes from no wires and met none.
set eco_route_all 1

# Route on a fixed thread count, so that the change order repeats exactly
set_thread_count 8
source $flow_dir/common/eco_steps.tcl
