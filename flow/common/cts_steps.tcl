# Clock tree steps of both levels

source $flow_dir/scan/order.tcl

# Split every clock gate with more than gate_limit registers into gates of at most gate_group (32 unless the level
# sets it), each placed among its own registers, which are taken in bands from the south, or in strips from the west
# where the level sets gate_strip. The builder taps a gate early by the depth of the tree below it, which a wide gate's
# enable path can't afford.
set block [ord::get_db_block]
if {![info exists gate_limit]} {
    set gate_limit 256
}
if {![info exists gate_group]} {
    set gate_group 32
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach load [$gated_net getITerms] {
        if {[$load getInst] ne $inst} {
            lassign [scan_location [$load getInst]] x y
            if {[info exists gate_strip]} {
                # Run odd strips from the north, so that a group that spans two strips keeps to one end of both
                set strip [expr {int($x / ($gate_strip * $dbu))}]
                lappend sinks [list $strip [expr {$strip % 2 ? -$y : $y}] $load]
            } else {
                lappend sinks [list [expr {int($y / ($band_height * $dbu))}] $x $load]
            }
        }
    }
    if {[llength $sinks] <= $gate_limit} {
        continue
    }

    # Order the registers and cut the order into groups
    set ordered {}
    foreach item [lsort -integer -index 1 $sinks] {
        lappend ordered $item
    }
    set ordered [lsort -integer -index 0 $ordered]
    set name [$inst getName]
    set clones 0
    set sum_x 0
    set sum_y 0
    foreach item [lrange $ordered 0 [expr {$gate_group - 1}]] {
        lassign [scan_location [[lindex $item 2] getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / $gate_group}] [expr {$sum_y / $gate_group}]
    for {set first $gate_group} {$first < [llength $ordered]} {incr first $gate_group} {
        set clone [odb::dbInst_create $block [$inst getMaster] ${name}_split$clones]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block ${name}_split${clones}_gclk]
        [$clone findITerm GCLK] connect $clone_net
        set sum_x 0
        set sum_y 0
        set group [lrange $ordered $first [expr {$first + $gate_group - 1}]]
        foreach item $group {
            set load [lindex $item 2]
            $load disconnect
            $load connect $clone_net
            lassign [scan_location [$load getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
    puts "flow: clock gate $name split into [expr {$clones + 1}] gates of at most $gate_group registers"
}
detailed_placement

# Take off the tree the clock gates that feed only a macro, each with the register nearest to it. The builder would
# put them on a short macro tree, which clocks the SRAMs nearly 200 ps ahead of the registers. Where the level asks
# for it (hold_register_gates), take off every other gate too, since each now drives at most gate_group registers
# directly.
if {![info exists hold_register_gates]} {
    set hold_register_gates 0
}
if {![info exists register_gate_levels]} {
    set register_gate_levels 1
}
set held_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
    set macro_loads 0
    foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]} {
            incr macro_loads
        }
    }
    if {$macro_loads > 0 && $macro_loads == [llength $loads] - 1} {
        set levels 4
    } elseif {$hold_register_gates && $macro_loads == 0} {
        set levels $register_gate_levels
    } else {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    lassign [[$inst getBBox] xMin] gate_x
    lassign [[$inst getBBox] yMin] gate_y
    set nearest ""
    set nearest_distance 1e30
    foreach sink [$clock_net getITerms] {
        set register [$sink getInst]
        if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]] || [[$sink getMTerm] getName] ne "CLK"} {
            continue
        }
        set box [$register getBBox]
        set distance [expr {abs([$box xMin] - $gate_x) + abs([$box yMin] - $gate_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest [$register getName]
        }
    }
    if {$nearest eq ""} {
        puts "flow: [$inst getName] shares its clock with no register and stays on the tree"
        continue
    }
    lappend held_gates [list [$inst getName] $nearest $levels]
    $clock_pin disconnect
}
puts "flow: [llength $held_gates] clock gates held off the tree"

# Build the tree from LVT buffers, with clock wires on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$primary_vt \
    -buf_list [list BUFx12f_ASAP7_75t_$primary_vt BUFx16f_ASAP7_75t_$primary_vt] \
    -sink_clustering_enable {*}[expr {[info exists cts_arguments] ? $cts_arguments : {}}]
set_propagated_clock [all_clocks]

# Hang each SRAM gate four buffers above the leaf of its register, and each other held gate register_gate_levels
# buffers above, and give them the drive for their loads. The SRAM is then clocked ahead of the registers, which
# favours its read paths, the longest in the partition.
set held_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$primary_vt]
foreach held $held_gates {
    lassign $held gate register levels
    [$block findInst $gate] swapMaster $held_gate_master
    set net [[[$block findInst $register] findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    [[$block findInst $gate] findITerm CLK] connect $net
    puts "flow: $gate hangs on [$net getName], $level buffers above $register"
}

if {[info procs after_gates_hung] ne ""} {
    after_gates_hung
}
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clock clk > $build_dir/reports/cts_latency.rpt
report_clock_skew > $build_dir/reports/cts_skew.rpt

# Repair setup, then hold with a margin for the flat timing of both levels
if {[info procs before_repair] ne ""} {
    before_repair
}
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[info procs before_hold_repair] ne ""} {
    before_hold_repair
}
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent} message]} {
    puts "flow: hold repair stopped, $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
if {[info procs after_repair] ne ""} {
    after_repair
}
global_connect

# Report
estimate_parasitics -placement
report_stage cts
report_vt_mix $build_dir/reports/cts_vt.rpt
save_stage cts
