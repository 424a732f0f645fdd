# Top clock tree

source [file dirname [info script]]/setup.tcl
load_stage scan

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Build a trunk for each clock from its port along the center channel, with a tap at each column's partition clock
# pins, and leave only the leaves below the taps to the tree builder
set cts_clock_nets {}
foreach clock {clk ring_clk tck} {
    lappend cts_clock_nets {*}[build_trunk [[[ord::get_db_block] findBTerm $clock] getNet] 1]
}

# Split every gate to 32 registers and hang them all near the leaves, because the top's gated registers lie far apart
# along the channels, and the builder's own trees below them reached 1,057 ps against 439 ps at the nearest register
set gate_limit 32
set hold_register_gates 1

# Group a gate's registers in strips 20 um wide, since bands across the die put registers of one gate in every column
# and its clock net crossed the partitions
set gate_strip 20.0

# Build only the leaves below the taps, clustering up to 20 registers within 40 um and buffering every 50 um
set cts_arguments [list -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 50 \
    -balance_levels -clk_nets $cts_clock_nets]
source $flow_dir/common/cts_steps.tcl

# Report the clock arrival at the top's registers beside the partitions' ports and the top's own ports, and at the
# partitions' clock pins with the insertion delay that their SS view gives. Arrivals are the latest over the corners
# (SS) and the earliest (FF).
set block [ord::get_db_block]
set view [open $partition_dir/lcp_cam_ss.lib]
set view_text [read $view]
close $view
regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} \
    $view_text -> insertion_min insertion_max
set report [open $build_dir/reports/cts_port_clocks.rpt w]
puts $report [format "partition insertion at SS from its view: %.1f to %.1f ps" $insertion_min $insertion_max]
puts $report [format "%-10s %-26s %6s %9s %9s %9s %9s" clock group count "SS mean" "SS min" "SS max" "FF min"]
foreach clock {clk ring_clk tck} {
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(SDF|DFF|DLL)} [$master getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set sta_pin [get_pins -quiet [$inst getName]/CLK]
        if {![llength $sta_pin] || [lsearch [get_property -quiet [get_clocks -quiet -of_objects $sta_pin] name] $clock] < 0} {
            continue
        }

        # Find what the register meets within two gates of its data pin or its output
        set kind ""
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                lappend nets [$iterm getNet]
            }
        }
        for {set depth 0} {$depth < 3 && $kind eq ""} {incr depth} {
            set next_nets {}
            foreach net $nets {
                if {[llength [$net getBTerms]] && [[$net getSigType] getString] ne "CLOCK"} {
                    set kind "top ports"
                }
                foreach iterm [$net getITerms] {
                    set neighbour [$iterm getInst]
                    if {[[$neighbour getMaster] isBlock]} {
                        set column [expr {[string index [$neighbour getName] 5] % 4}]
                        set kind "partition ports, column $column"
                        break
                    }
                    if {$neighbour ne $inst && ![regexp {^(SDF|DFF|DLL)} [[$neighbour getMaster] getName]]} {
                        foreach other [$neighbour getITerms] {
                            if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
                                lappend next_nets [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next_nets
        }
        if {$kind eq ""} {
            continue
        }
        lappend arrivals($clock,$kind) [list [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
        if {$kind ni $groups} {
            lappend groups $kind
        }
    }
    for {set camera 0} {$camera < 8} {incr camera} {
        set sta_pin [get_pins u_cam$camera/$clock]
        lappend arrivals($clock,partition pins) [list [expr {[get_property $sta_pin arrival_max_rise] + \
            ($insertion_min + $insertion_max) / 2.0}] [get_property $sta_pin arrival_min_rise]]
    }
    lappend groups "partition pins"
    foreach kind [lsort $groups] {
        set late {}
        set early {}
        foreach pair $arrivals($clock,$kind) {
            lappend late [lindex $pair 0]
            lappend early [lindex $pair 1]
        }
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        puts $report [format "%-10s %-26s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $late] $mean \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    }
}
puts $report "partition pins: SS arrival at the clock pin plus the view's mean insertion, FF arrival at the pin alone"
close $report
puts [exec cat $build_dir/reports/cts_port_clocks.rpt]
