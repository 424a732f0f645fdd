# Top global routing

source [file dirname [info script]]/setup.tcl
load_stage cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
block_m7_over_partitions

# Go on with the overflow left after the congestion rounds. Run 17 left 2,076 (M6 1,628), 0.03% of the routing
# resources, at three spots: the east ends of the center channel's segments beside the crossings where the clock
# trunks branch. The detailed router is left to resolve it, and its violation count decides (runs/top_regions.rst).
# The common repair on the global route's parasitics is left out: on run 17, repair_design had not finished its first
# pass over 45,555 nets after 35 minutes, while the tree stage had met setup (+3.8 ps) and nearly met hold (-1.1 ps)
# on placement parasitics. Only hold is repaired, after the port registers' delays below.
set groute_options {-allow_congestion}

# Delay the early port registers until they clock within the limit of the mean on the global route's parasitics, one
# buffer before a leaf's port registers at a time, each step routed incrementally. flow/lcp_top/groute_hold.tcl then
# repairs hold where the delays moved a capture edge. The column taps' trees are balanced against the partitions'
# insertion delay and the west strip's is not, so on run 19 the point registers clocked 60 to 100 ps ahead on routed
# wires. A register's arrival is the midpoint of its early and late latency at the slow corner, and the mean is that of
# every register (mean_clock_arrival), as the port budgets and sign-off's port skew count them: with the 5% derates
# the late latency runs up to 100 ps after the early one at SS on run 23, most on leaves with long wires, so the late
# arrival alone ranks the leaves wrongly. Run 23 delayed each leaf whose late arrivals stood more than 15 ps before
# the mean of the port registers' late arrivals; that mean rose with every step (621.5 to 677.2 ps over eight steps)
# and the delays went past what the limit asks. A leaf is now delayed while its earliest register stands more than
# port_window_ps before the mean of all registers; the mean moves by well under a picosecond a step (236 port
# registers among about 20,000).
set port_window_ps 35.0
set port_delay_steps 8
proc port_midpoint_ps {pin} {
    # ::clock_arrival::at_vertex comes with the port budgets (/opt/signoff/sdc.tcl, sourced by the constraints)
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $times clk $::port_corner] * 1e12}]
}
set port_corner ss
proc after_global_route {} {
    set block [ord::get_db_block]
    set port_pins [port_register_clock_pins]
    set heads [dict create]
    set kept {}
    foreach pin $port_pins {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict lappend heads [[$driver getInst] getName] $pin
            if {[string match *_reset_sync.* [get_full_name $pin]]} {
                lappend kept [[$driver getInst] getName]
            }
        }
    }

    # Leave the reset synchronizers' clock alone: the core reset's second stage also drives pt_tready, and on run 23's
    # first global route seven delay buffers before it put the core reset 157 ps late at the register ring's
    # coefficient registers
    foreach head [lsort -unique $kept] {
        puts "flow: $head keeps its clock ([llength [dict get $heads $head]] port registers, a reset synchronizer)"
        dict unset heads $head
    }
    set_propagated_clock [all_clocks]
    for {set step 0} {$step <= $::port_delay_steps} {incr step} {
        estimate_parasitics -global_routing
        set mean [mean_clock_arrival clk $::port_corner]
        set arrivals {}
        foreach pin $port_pins {
            lappend arrivals [port_midpoint_ps $pin]
        }
        set early {}
        dict for {head pins} $heads {
            set first 1e9
            foreach pin $pins {
                set first [expr {min($first, [port_midpoint_ps $pin])}]
            }
            if {$first < $mean - $::port_window_ps} {
                lappend early $head
            }
        }
        set late 0
        foreach arrival $arrivals {
            if {$arrival > $mean + 50.0} {
                incr late
            }
        }
        puts [format "flow: step %d, %d port registers at %.1f to %.1f ps, mean of all registers %.1f ps at %s" \
            $step [llength $port_pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
            $::port_corner]
        puts "flow: $late port registers more than 50 ps late, [llength $early] of [dict size $heads] leaves early"
        if {![llength $early] || $step == $::port_delay_steps} {
            break
        }
        global_route -start_incremental
        foreach name $early {
            set head [$block findInst $name]
            set input [$head findITerm A]
            set feed [$input getNet]
            set delay [odb::dbInst_create $block [$head getMaster] ${name}_delay$step]
            set delayed [odb::dbNet_create $block ${name}_delay${step}_out]
            $delayed setSigType [$feed getSigType]
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            $delay setLocation {*}[$head getLocation]
            $delay setPlacementStatus PLACED
        }
        detailed_placement
        global_route -end_incremental -allow_congestion
    }
}
set groute_repair 0
set groute_iterations 30
source $flow_dir/common/groute_steps.tcl
