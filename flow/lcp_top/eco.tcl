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
# ask setup and hold to margins that cover that.
set eco_setup_margin_ps 10
set eco_slew_margin_pct 5
set eco_hold_margin_ps 5

# Split each clock leaf net that spans more than leaf_span_limit um (half-perimeter of its pins' cells) in two along
# its longer side, the far half going to a new buffer of the leaf's master, fed beside the leaf's buffer and placed
# among its sinks. The tree builder's clusters in the west strip, narrow and tall, reached 109 um on run 19, and the
# 4 clock pins over 60 ps at TT on that run's estimated wires were all on that leaf.
set leaf_span_limit 60.0
proc before_eco_repair {} {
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
    delay_early_port_registers
    strengthen_clock_gates
}

# Sign-off's port skew holds each clk port register within 50 ps of the mean clock arrival of all registers, at every
# corner. The global route's delay steps leave the reset synchronizers' clock alone (flow/lcp_top/groute.tcl), and on
# run 26 sign-off read the core reset synchronizer's second stage, which also drives pt_tready, 62.1 ps before the
# mean at SS; the next port registers stood 38 ps before it. Put delay buffers before the clock pin of each port
# register whose arrival stands more than eco_port_window_ps before the mean at SS, one at a time until it stands
# within eco_port_target_ps or eco_port_delay_limit are in; setup repair below then mends the core reset's paths,
# which start later by as much. Arrivals are the midpoint of early and late latency, as the global route's steps
# count them.
set eco_port_window_ps 45.0
set eco_port_target_ps 20.0
set eco_port_delay_limit 3
set eco_port_delay_master BUFx2_ASAP7_75t_R
proc eco_port_midpoint_ps {pin} {
    # Bring arrivals up to date after a change
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $times clk ss] * 1e12}]
}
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
        for {set step 0} {$step < $::eco_port_delay_limit && $arrival < $mean - $::eco_port_target_ps} {incr step} {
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
            set arrival [eco_port_midpoint_ps $pin]
        }
        puts [format "flow: %s clocked at %.1f ps against a mean of %.1f ps at SS; %d delay buffers bring it to %.1f ps" \
            [get_full_name $pin] $before $mean $step $arrival]
    }
    puts "flow: $inserted delay buffers before port registers' clock pins"
}

# Sign-off's clock slew limit is 60 ps at TT. Give each clock gate whose worst sink slew at TT on the extracted wires
# stands over eco_gate_slew_ps the first stronger master of eco_gate_masters that brings it under, or the strongest.
# On run 26 the 8 gates of merge node 3's buffer 2 (ICGx4, 16 registers over about 60 um each) reached 59.4 to 64.0 ps
# at their far registers in sign-off.
set eco_gate_slew_ps 54.0
set eco_gate_masters {ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}
proc worst_sink_slew_ps {net corner} {
    array set keys [list -corner $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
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
proc strengthen_clock_gates {} {
    set db [ord::get_db]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set index [lsearch -exact $::eco_gate_masters [[$inst getMaster] getName]]
        if {$index < 0} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set before [worst_sink_slew_ps $net tt]
        if {$before <= $::eco_gate_slew_ps} {
            continue
        }
        set slew $before
        foreach master_name [lrange $::eco_gate_masters [expr {$index + 1}] end] {
            $inst swapMaster [$db findMaster $master_name]
            set slew [worst_sink_slew_ps $net tt]
            if {$slew <= $::eco_gate_slew_ps} {
                break
            }
        }
        incr swapped
        puts [format "flow: clock gate %s to %s, worst sink slew at TT %.1f -> %.1f ps" [$inst getName] \
            [[$inst getMaster] getName] $before $slew]
    }
    puts "flow: $swapped clock gates strengthened"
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
