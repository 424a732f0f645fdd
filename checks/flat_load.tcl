# Timing session of the top

# Stop the session on any error, so that a half-loaded design is never reported on
proc give_up {name message} {
    puts "$name: $message"
    puts "[string toupper $name] FAIL"
    exit 1
}

proc progress {message} {
    puts [format "%s: %s (%d s)" $::check_name $message [expr {[clock seconds] - $::start_time}]]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        give_up $::check_name "cannot read $path"
    }
    return $path
}

set start_time [clock seconds]
set mode [setting MODE func]
set timing_corner [string tolower [setting CORNER ss]]
set work_dir [setting WORK_DIR build/checks/flat]
set partitions {u_cam0 u_cam1 u_cam2 u_cam3 u_cam4 u_cam5 u_cam6 u_cam7}
if {$timing_corner ni {ss ff}} {
    give_up $check_name "CORNER must be ss or ff, not $timing_corner"
}
if {$partition_view ni {netlist liberty}} {
    give_up $check_name "the partitions are read as netlist or liberty, not $partition_view"
}
set top_netlist [need_file [setting TOP_NETLIST build/lcp_top/final.v]]
if {$partition_view eq "netlist"} {
    set partition_netlist [need_file [setting CAM_NETLIST build/lcp_cam/final.v]]
} else {
    set partition_liberty [need_file [setting CAM_VIEWS build/lcp_cam]/lcp_cam_$timing_corner.lib]
}
set sdc_file [need_file [setting SDC constraints/lcp_top/$mode.sdc]]
file mkdir $work_dir
sta::set_thread_count [setting THREADS 1]
progress "mode $mode, corner $timing_corner, partitions as $partition_view"

# Load one corner only. The SRAM has a typical view alone, so every figure that rests on it is an estimate.
source flow/common/libraries.tcl
set corner_libraries $liberty([string toupper $timing_corner])
set mended_dir $work_dir/liberty_${mode}_$timing_corner
file mkdir $mended_dir
foreach library $corner_libraries {
    need_file $library

    # Drop the condition on the clock gate's first falling arc, as the sign-off timer does, so that a gate held open
    # by case analysis still passes its clock
    if {[string match *_SEQ_* [file tail $library]]} {
        set handle [open $library]
        set text [read $handle]
        close $handle
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set library $mended_dir/[file tail $library]
        set handle [open $library w]
        puts -nonewline $handle $text
        close $handle
    }
    read_liberty $library
}
read_liberty [need_file $sram_liberty]
if {$partition_view eq "liberty"} {
    read_liberty $partition_liberty
}
progress "[llength $corner_libraries] cell libraries at $timing_corner, $sram_name at typical (estimate)"

# Link the top, with every partition copy as the partition's own netlist or as its timing view
if {$partition_view eq "netlist"} {
    read_verilog $partition_netlist
    set sources "$top_netlist and $partition_netlist"
} else {
    set sources "$top_netlist and $partition_liberty"
}
read_verilog $top_netlist
if {![link_design lcp_top]} {
    give_up $check_name "lcp_top did not link"
}
foreach instance $partitions {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1 || [get_property $found ref_name] ne "lcp_cam"} {
        give_up $check_name "$instance is not an lcp_cam"
    }
}
progress "linked lcp_top from $sources"

# Read a SPEF with the divider that it declares, since one that names flat instances uses its own
proc read_parasitics {path args} {
    set handle [open $path]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "*D_NET*" $line]} break
    }
    close $handle
    sta::set_path_divider $divider
    set failed [catch {read_spef {*}$args $path} message]
    sta::set_path_divider /
    if {$failed} {
        give_up $::check_name "read_spef $path: $message"
    }
}

# Read the top's parasitics, then the partition's once for every copy
if {[setting PARASITICS] eq "none"} {
    progress "no parasitics read, so these figures are not sign-off figures"
} else {
    set spef_name [string toupper $timing_corner].spef
    set top_spef [need_file [setting TOP_PARASITICS build/signoff/lcp_top/parasitics]/$spef_name]
    read_parasitics $top_spef
    if {$partition_view eq "netlist"} {
        set partition_spef [need_file [setting CAM_PARASITICS build/signoff/lcp_cam/parasitics]/$spef_name]
        foreach instance $partitions {
            read_parasitics $partition_spef -path $instance
        }
        progress "parasitics from $top_spef, and $partition_spef for each partition copy"
    } else {
        progress "parasitics from $top_spef"
    }

    # Refuse a net left without parasitics. A driver whose output connects to nothing, such as a tree's load cell,
    # has no net to annotate.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set missing {}
    set unconnected 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
            continue
        }
        if {[regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set connected 0
            if {[llength $pin] == 1} {
                set others [$pin connected_pin_iterator]
                while {[$others has_next]} {
                    $others next
                    incr connected
                }
                $others finish
            }
            if {$section eq "unannotated" && $connected <= 1} {
                incr unconnected
            } else {
                lappend missing "$name ($section)"
            }
        } elseif {![regexp {^(  \S+)?$} $line]} {
            give_up $check_name "unread line of the annotation report: $line"
        }
    }
    progress "$unconnected drivers without a net, [llength $missing] nets without full parasitics"
    if {[llength $missing]} {
        foreach item [lrange $missing 0 9] {
            puts "  $item"
        }
        give_up $check_name "[llength $missing] drivers lack parasitics"
    }
}

# Set the analysis before the constraints, whose port budgets time the design once more for each clock
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the SRAM by 10% more, as the partition's own constraints do, because its view is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_name]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram_name]

# Count the port budgets from the top's register nearest the mean clock arrival of the top's registers alone, as
# sign-off measures it on the top with the partitions as blocks (constraints/lcp_top/ports.sdc). Over every register
# of both levels the mean lies later, since the partitions' registers sit below their own trees. On run 32 at SS it
# was 693.8 ps over all 82,859 registers against 623.2 ps over the top's 8,195, and setup from pt_tvalid read
# -175.4 ps here against sign-off's -103.2 ps.
proc flat_port_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        give_up $::check_name "no propagated arrival of $clock for the port budgets"
    }
    if {[dict size $means] != 1} {
        give_up $::check_name "the port budgets of $clock see [dict size $means] corners, not one"
    }
    set corner [lindex [dict keys $means] 0]
    set top {}
    dict for {pin corners} $pins {
        set pin_name [get_full_name $pin]
        if {![regexp {^u_cam[0-7]/} $pin_name]} {
            lappend top [list $pin_name $pin [dict get $corners $corner]]
        }
    }
    if {![llength $top]} {
        give_up $::check_name "no register of the top is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $top {lindex $item 2}]] / [llength $top]}]
    set best {}
    foreach item [lsort -index 0 $top] {
        set offset [expr {abs([lindex $item 2] - $mean)}]
        if {![llength $best] || $offset < [lindex $best 0]} {
            set best [list $offset {*}$item]
        }
    }
    lassign $best offset pin_name pin arrival
    progress [format "port budgets of %s count from %s at %.1f ps, the mean of the top's %d registers %.1f ps, of\
        all %d registers %.1f ps" $name $pin_name [expr {$arrival * 1e12}] [llength $top] [expr {$mean * 1e12}] \
        [dict size $pins] [expr {[dict get $means $corner] * 1e12}]]
    return [list -clock $name -reference_pin $pin]
}

# Read the mode's constraints from the root, with the clocks propagated through the built trees
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    give_up $check_name "read_sdc $sdc_file: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
progress "constraints from $sdc_file"
