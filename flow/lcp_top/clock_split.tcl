# Halving of spread clock nets, for the tree stage and the change order

# Return the half-perimeter of a clock net's sinks (their cells' centers, in database units), the sink pins of its
# half farther from its buffer when cut in two along the longer side, and the sink count. Returns an empty list for a
# net that no buffer drives for which the command prefix buffer_test (given the buffer) is true, for a net of fewer
# than four sinks, or, with leaves_only, for a net with a sink other than a cell's clock pin. The driver's master must
# match driver_masters (buffers unless given).
proc far_half_of_clock_net {net leaves_only buffer_test {driver_masters BUF*}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $driver_masters [[[$driver getInst] getMaster] getName]] || \
        ![{*}$buffer_test [$driver getInst]]} {
        return {}
    }
    set sinks {}
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        if {$leaves_only && ([[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock])} {
            return {}
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list $x $y $iterm]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {[llength $sinks] < 4} {
        return {}
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set box [[$driver getInst] getBBox]
    set position [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set far [expr {abs([lindex $low 0 $axis] - $position) > abs([lindex $high end $axis] - $position) ? $low : $high}]
    set items {}
    foreach item $far {
        lappend items [lindex $item 2]
    }
    return [list [expr {($x1 - $x0) + ($y1 - $y0)}] $items [llength $sinks]]
}

# Return the worst slew in ps at the input pins of a net at one corner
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

# A clock gate whose worst sink slew at TT stands over limit_ps takes the SL flavour of its master, which keeps its
# footprint; if that is not enough, the half of its registers farther from it moves to a second gate of that master,
# fed from the same clock, enable and test enable, among them. Needs the TT corner loaded.
proc strengthen_clock_gates {limit_ps} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set split 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match ICG* $master_name]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set before [worst_sink_slew_ps $net tt]
        if {$before <= $limit_ps} {
            continue
        }
        set faster [regsub {_ASAP7_75t_(L|R)$} $master_name _ASAP7_75t_SL]
        if {$faster ne $master_name && [$db findMaster $faster] ne "NULL"} {
            $inst swapMaster [$db findMaster $faster]
            incr swapped
        }
        set slew [worst_sink_slew_ps $net tt]
        set note ""
        if {$slew > $limit_ps} {
            set half [far_half_of_clock_net $net 1 {apply {{inst} {return 1}}} ICG*]
            if {[llength $half]} {
                set name [$inst getName]_far
                set count 0
                while {[$block findInst $name] ne "NULL"} {
                    set name [$inst getName]_far[incr count]
                }
                sibling_gate $inst $name [lindex $half 1]
                incr split
                set note [format ", %d of %d registers to a second gate" [llength [lindex $half 1]] [lindex $half 2]]
            }
        }
        puts [format "flow: clock gate %s %s -> %s, worst sink slew at TT %.1f -> %.1f ps%s" [$inst getName] \
            $master_name [[$inst getMaster] getName] $before $slew $note]
    }
    puts "flow: $swapped clock gates to the SL flavour, $split split"
}

# Return the net above a clock net's tree buffers (clkbuf_*): the tap net that the tree builder built them from
proc clock_tap_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock_tap_net: no tap net within 32 buffers above [$net getName]"
}

# Return the leaf net of the register nearest to a gate (Manhattan distance between lower-left corners) among the
# registers on tree leaves below the gate's own tap net, as the tree stage hangs gates (flow/common/cts_steps.tcl).
# Leaves of the port registers (*_ports), which global routing delays, and registers behind delay buffers or gates
# are left out. Returns NULL where no such register is found.
proc nearest_register_leaf {gate} {
    set tap [clock_tap_net [[$gate findITerm CLK] getNet]]
    lassign [list [[$gate getBBox] xMin] [[$gate getBBox] yMin]] gate_x gate_y
    set nearest NULL
    set nearest_distance 1e30
    foreach register [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
            continue
        }
        set clock_pin [$register findITerm CLK]
        if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"} {
            continue
        }
        set box [$register getBBox]
        set distance [expr {abs([$box xMin] - $gate_x) + abs([$box yMin] - $gate_y)}]
        if {$distance >= $nearest_distance} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set leaf [$driver getInst]
        if {![string match clkbuf_* [$leaf getName]] || [string match *_ports [$leaf getName]] || \
            ![string match BUF* [[$leaf getMaster] getName]]} {
            continue
        }
        if {![info exists taps([$net getName])]} {
            set taps([$net getName]) [clock_tap_net $net]
        }
        if {$taps([$net getName]) ne $tap} {
            continue
        }
        set nearest_distance $distance
        set nearest $net
    }
    return $nearest
}

# Create a clock gate of the given gate's master, fed from its enable and test enable, move the given sink pins onto
# its output, place it at their cells' mean lower-left corner and hang it on the leaf net of its nearest register
# (nearest_register_leaf), or on the given gate's clock net where there is none. On run 34 each second gate hung on
# the leaf of the gate that it was cut from, and one leaf so reached gates 88 um away (169.7 ps of clock slew at TT
# on the routed wires). It is not kept from repair: hold repair stops on a net that meets a kept cell (RSZ-3009 on an
# entry gate's enable, run 29's second start), and repair does not choose clock gates.
proc sibling_gate {gate name sinks} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType [[[$gate findITerm GCLK] getNet] getSigType]
    [$inst findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
        lappend xs [[[$sink getInst] getBBox] xMin]
        lappend ys [[[$sink getInst] getBBox] yMin]
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    set leaf [nearest_register_leaf $inst]
    if {$leaf ne "NULL" && $leaf ne [[$inst findITerm CLK] getNet]} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf
    }
    puts "flow: clock gate $name hangs on [[[$inst findITerm CLK] getNet] getName]"
    return $inst
}
