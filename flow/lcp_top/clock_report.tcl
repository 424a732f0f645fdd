# Top clock report

source [file dirname [info script]]/setup.tcl
load_stage cts
estimate_parasitics -placement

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
        if {![llength $sta_pin]} {
            continue
        }
        set pin_clocks {}
        foreach pin_clock [get_property $sta_pin clocks] {
            lappend pin_clocks [get_name $pin_clock]
        }
        if {$clock ni $pin_clocks} {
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
                # Skip the broad nets (resets, enables), which meet every register
                if {[llength [$net getITerms]] > 16} {
                    continue
                }
                if {[llength [$net getBTerms]] && [$net getSigType] ni {CLOCK POWER GROUND}} {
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
