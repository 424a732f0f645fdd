# Top clock tree

# Time the typical corner as well, where sign-off holds clock slew to 60 ps and where run 32 missed hold by 0.7 ps
if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {ss ff tt}
}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunks.tcl
source [file dirname [info script]]/clock_split.tcl
load_stage scan

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Build a trunk for each clock from its port along the center channel, with a tap at each column's partition clock
# pins, and leave only the leaves below the taps to the tree builder
set cts_clock_nets {}
foreach clock {clk ring_clk tck} {
    lappend cts_clock_nets {*}[build_trunk [[[ord::get_db_block] findBTerm $clock] getNet] 1]
}

# Split every gate to 16 registers and hang them all near the leaves, because the top's gated registers lie far apart
# along the channels, and the builder's own trees below them reached 1,057 ps against 439 ps at the nearest register.
# At 32 registers a gate (ICGx4) spread its registers over up to 61 um of a merge node's column channel box, and the
# worst clock slew was 102.6 ps at SS against the limit of 60 ps.
set gate_limit 16
set gate_group 16
set hold_register_gates 1

# Hang each gate on the leaf net of its nearest register. The net one buffer above spans a tap's whole tree, and 53
# gates hung on one such net saw a clock slew of up to 777 ps.
set register_gate_levels 0

# Move the gates hung on a leaf net of more than leaf_sink_limit sinks to a buffer of their own, fed beside the leaf's
# buffer and placed among them, at most leaf_sink_limit gates a buffer. On run 18's tree 491 clock pins read over
# 50 ps at TT on estimated wires, the worst 96.4 ps on a leaf of 20 registers and 20 gates; with the gates moved,
# 4 pins read over 60 ps, at 75.6 ps, all on one leaf of 20 registers in the west strip.
set leaf_sink_limit 24

# Leave hold on the clk data ports' paths to global routing (flow/lcp_top/groute_hold.tcl), after the port registers'
# delay steps there. Their budgets count from the register nearest the mean arrival, which this stage picks on
# estimated wires: on run 23 it was u_ingress.partial2[10] at 565 ps at SS, with the depth registers' leaf at 669 ps,
# and this stage's repair put two hold buffers on dep_tready's stem that the routed top did not need (setup -110.2 ps
# at SS with seven buffers on the stem, hold +28.6 ps at FF). The false paths live in this session only; the stage
# writes no constraints.
rename before_hold_repair boundary_hold_uncertainty
proc before_hold_repair {} {
    boundary_hold_uncertainty
    set inputs [get_ports {pt_tdata[*] pt_tvalid dep_tready scan_in[*]}]
    set outputs [get_ports {pt_tready dep_tdata[*] dep_tvalid dep_tlast scan_out[*]}]
    set_false_path -hold -from $inputs
    set_false_path -hold -to $outputs
    puts "flow: hold at [llength $inputs] input and [llength $outputs] output ports left to global routing"
}
proc after_gates_hung {} {
    # Cut spread gates first, so that the second gates, hung on the leaves of their nearest registers, leave crowded
    # leaves with the other gates below
    split_spread_gates

    set block [ord::get_db_block]
    set moved 0
    set buffers 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks [$net getITerms]
        if {[llength $sinks] - 1 <= $::leaf_sink_limit} {
            continue
        }
        set gates {}
        foreach sink $sinks {
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && \
                [string match ICG* [[[$sink getInst] getMaster] getName]]} {
                lappend gates $sink
            }
        }
        set leaf [$driver getInst]
        set count 0
        for {set first 0} {$first < [llength $gates]} {incr first $::leaf_sink_limit} {
            set group [lrange $gates $first [expr {$first + $::leaf_sink_limit - 1}]]
            sibling_buffer $leaf [$leaf getName]_gates$count $group
            incr moved [llength $group]
            incr count
            incr buffers
        }
    }
    puts "flow: $moved clock gates moved from crowded leaf nets to $buffers buffers of their own"

    separate_port_registers
    split_spread_clock_nets
    estimate_parasitics -placement
    strengthen_clock_gates $::cts_gate_slew_ps
    split_slow_clock_nets

    # Repair the split gates' enables, which placement repaired when each fed one gate, with a margin for the routed
    # wires, and split nets of more than max_fanout loads. On run 19 the ingress's stage-2 enable reached 46 gates
    # unbuffered (0.82 ns at SS), and 621 scan enable pins read up to 0.47 ns at SS after routing against 0.32 ns. On
    # run 21, with the margin, 614 still did; the worst, 0.50 ns, were merge node 0's entry gates on one scan enable
    # net of 116 loads over 50 um, whose routed wire the estimate had read as within the margin.
    estimate_parasitics -placement
    set_max_fanout $::max_fanout [current_design]
    repair_design -slew_margin 25 -cap_margin 10
}
set max_fanout 40

# Move the clk port registers on each leaf to a buffer of their own, fed beside the leaf's buffer, which global
# routing delays until they clock with the other port registers (after_global_route in flow/lcp_top/groute.tcl)
proc separate_port_registers {} {
    set block [ord::get_db_block]
    set by_leaf [dict create]
    foreach pin [port_register_clock_pins] {
        set sink [sta::sta_to_db_pin $pin]
        set driver [[$sink getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts "flow: [get_full_name $pin] is not on a leaf buffer and keeps its clock"
            continue
        }
        dict lappend by_leaf [[$driver getInst] getName] $sink
    }
    set moved 0
    dict for {leaf sinks} $by_leaf {
        set inst [$block findInst $leaf]
        if {[llength $sinks] < [llength [[[$inst findITerm Y] getNet] getITerms]] - 1} {
            sibling_buffer $inst ${leaf}_ports $sinks
            incr moved
        }
    }
    puts "flow: port registers on [dict size $by_leaf] leaf buffers, moved to buffers of their own from $moved"
}

# Split each leaf net below the taps (a net whose sinks are all cells' clock pins) whose sinks spread over more than
# clock_span_limit um (half-perimeter of their cells) in two along its longer side, the half farther from its buffer
# going to a new buffer of the same master, fed beside it and placed among them, until none does. On run 23 a west
# strip leaf spanned 116 um (its registers read 73.5 ps of clock slew at TT against 60 ps, and again on run 24). Run
# 25 split the nets above the leaves too (53 nets, among them one of column 3's that fed 30 leaf buffers over 138 um
# of the east strip); its global route overflowed more (2,161 against 1,357) and its hold misses after routing grew
# from 40 to 290 endpoints, so only leaves are split.
set clock_span_limit 60.0
proc split_spread_clock_nets {} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $::clock_span_limit]
    set split 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set changed 0
        foreach net [$block getNets] {
            set half [far_half_of_clock_net $net 1 {apply {{inst} {string match clkbuf_* [$inst getName]}}}]
            if {![llength $half] || [lindex $half 0] <= $limit} {
                continue
            }
            lassign $half span items sink_count
            set buffer [[$net getFirstOutput] getInst]
            set name [$buffer getName]_split$pass
            set count 0
            while {[$block findInst $name] ne "NULL"} {
                set name [$buffer getName]_split${pass}_[incr count]
            }
            sibling_buffer $buffer $name $items
            incr split
            incr changed
            puts "flow: [$net getName] ([format %.1f [ord::dbu_to_microns $span]] um) split, [llength $items] of $sink_count\
                sinks to $name"
        }
        if {!$changed} {
            break
        }
    }
    puts "flow: $split clock nets split to at most $::clock_span_limit um"
}

# Split each clock gate whose registers spread over more than gate_span_limit um (half-perimeter of their cells) at
# the widest gap between them along the longer side, the registers beyond the gap from the gate going to a second gate
# of its master, hung on the leaf of its nearest register (sibling_gate in flow/lcp_top/clock_split.tcl), until none
# does. In a run on the fifth partition pass's views, the groups of merge node 3's buffer 0
# entry gates put 8 of a gate's 16 registers about 90 um east of the rest, and halving them by count left the far
# half over 90 um (u_cell_split0_far, 77.8 ps of clock slew at TT on the routed wires).
set gate_span_limit 40.0
proc split_spread_gates {} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $::gate_span_limit]
    set split 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm GCLK] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
                }
            }
            if {[llength $sinks] < 2} {
                continue
            }
            set xs [lmap sink $sinks {lindex $sink 0}]
            set ys [lmap sink $sinks {lindex $sink 1}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$width + $height <= $limit} {
                continue
            }

            # Cut at the widest gap, and move the side farther from the gate
            set axis [expr {$width >= $height ? 0 : 1}]
            set sorted [lsort -integer -index $axis $sinks]
            set cut 0
            set widest -1
            for {set k 0} {$k < [llength $sorted] - 1} {incr k} {
                set gap [expr {[lindex $sorted [expr {$k + 1}] $axis] - [lindex $sorted $k $axis]}]
                if {$gap > $widest} {
                    set widest $gap
                    set cut $k
                }
            }
            set low [lrange $sorted 0 $cut]
            set high [lrange $sorted [expr {$cut + 1}] end]
            set box [$inst getBBox]
            set position [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / [llength $low]}]
            set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / [llength $high]}]
            set far [expr {abs($low_mean - $position) > abs($high_mean - $position) ? $low : $high}]
            set name [$inst getName]_gap$pass
            set count 0
            while {[$block findInst $name] ne "NULL"} {
                set name [$inst getName]_gap${pass}_[incr count]
            }
            sibling_gate $inst $name [lmap sink $far {lindex $sink 2}]
            incr split
            incr changed
            puts [format "flow: clock gate %s (%.1f um) split at a gap of %.1f um, %d of %d registers to %s" \
                [$inst getName] [ord::dbu_to_microns [expr {$width + $height}]] [ord::dbu_to_microns $widest] \
                [llength $far] [llength $sinks] $name]
        }
        if {!$changed} {
            break
        }
    }
    puts "flow: $split clock gates split at the widest gap between their registers"
}

# Strengthen or split here, on estimated wires, each clock gate whose registers read over cts_gate_slew_ps at TT, so
# that routing and the hold repair of global routing see the second gates. On run 32 the change order did it on the
# extracted wires (20 gates of merge node 3 split, at 55.0 to 61.6 ps at TT); sign-off then read 65.1 ps at TT at a
# register behind one of them, and hold -9.0 ps at FF on 43 scan hops between the registers of the split gates,
# whose new clock nets were first routed in the change order.
set cts_gate_slew_ps 45.0

# Split each clock net above the leaves whose sinks read over clock_net_slew_ps at SS on estimated wires in two, the
# half of its sinks farther from its buffer going to a new buffer of the same master, fed beside it and placed among
# them. On run 32 the net under clkbuf_1_1__f_clk_tap_3_regs fed 30 leaf buffers (the leaves, their port register and
# gate buffers) over 138 um of column 3's east strip; this stage read up to 346.7 ps at their inputs at SS, the change
# order's strongest driver left it 123.7 ps over the limit of 320 ps, and sign-off read 18 pins over at SS, 19 at TT
# and 24 at FF. Run 25 split every net above the leaves that spread over 60 um (53 nets), and its routing overflow
# and hold misses grew, so only nets that break the limit are split.
set clock_net_slew_ps 250.0
proc split_slow_clock_nets {} {
    set block [ord::get_db_block]
    set split 0
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set slow {}
        foreach net [$block getNets] {
            set feeds_buffer 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set feeds_buffer 1
                    break
                }
            }
            if {!$feeds_buffer} {
                continue
            }
            set half [far_half_of_clock_net $net 0 {apply {{inst} {string match clkbuf_* [$inst getName]}}}]
            if {![llength $half]} {
                continue
            }
            set slew [worst_sink_slew_ps $net ss]
            if {$slew > $::clock_net_slew_ps} {
                lappend slow [list $net $slew $half]
            }
        }
        if {![llength $slow]} {
            break
        }
        foreach item $slow {
            lassign $item net slew half
            lassign $half span items sink_count
            set buffer [[$net getFirstOutput] getInst]
            set name [$buffer getName]_slew$pass
            sibling_buffer $buffer $name $items
            incr split
            puts [format "flow: %s (%.1f ps at SS, %.1f um) split, %d of %d sinks to %s" [$net getName] $slew \
                [ord::dbu_to_microns $span] [llength $items] $sink_count $name]
        }
    }
    puts "flow: $split clock nets above the leaves split for slew"
}

# Group a gate's registers in strips 20 um wide, since bands across the die put registers of one gate in every column
# and its clock net crossed the partitions
set gate_strip 20.0

# Build only the leaves below the taps, clustering up to 20 registers within 40 um and buffering every 50 um. The builder
# balances each tap's registers against the partitions' insertion delay, which their views carry.
set cts_arguments [list -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 50 \
    -clk_nets $cts_clock_nets]
source $flow_dir/common/cts_steps.tcl

