# TDO budget reading

set check_name tdo_reading

# Time the top with its partition views, since the path to tdo stays in the top, unless told to read it flat
set partition_view liberty
if {[info exists ::env(PARTITIONS)] && $::env(PARTITIONS) ne ""} {
    set partition_view $::env(PARTITIONS)
}
source [file dirname [info script]]/flat_load.tcl
set report_dir $work_dir/$mode\_$timing_corner
file mkdir $report_dir
set period_ps 20000.0
set budget_ps 10000.0
set failures 0

proc fault {message} {
    global failures
    puts "  FAIL  $message"
    incr failures
}

progress "timing tdo"
foreach side {max min} check {setup hold} {
    set report_file $report_dir/tdo_$check.rpt
    report_checks -to [get_ports tdo] -path_delay $side -format full_clock_expanded -digits 1 > $report_file

    # Refuse an unconstrained or missing path before reading the report
    set path_ends [find_timing_paths -to [get_ports tdo] -path_delay $side -unconstrained]
    if {[llength $path_ends] != 1} {
        give_up $check_name "$check: [llength $path_ends] paths to tdo"
    }
    set path_end [lindex $path_ends 0]
    if {[$path_end is_unconstrained] || ![$path_end is_output_delay]} {
        give_up $check_name "$check: tdo has no output delay in $mode"
    }

    # Take the launch and capture edges from the report, with the external delay and slack
    set handle [open $report_file]
    set lines [split [read $handle] \n]
    close $handle
    set clock_lines {}
    set excerpt {}
    set external_ps ""
    set slack_ps ""
    array unset seen
    foreach line $lines {
        if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
            lappend clock_lines [list $time $clock $edge]
            lappend excerpt $line
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $line -> delay]} {
            set external_ps [expr {$delay == 0.0 ? 0.0 : -$delay}]
            lappend excerpt $line
        } elseif {[regexp {^\s*Startpoint:} $line]} {
            lappend excerpt $line
        } elseif {[regexp {data (arrival|required) time$} $line -> which] && ![info exists seen($which)]} {
            set seen($which) 1
            lappend excerpt $line
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack_ps]} {
            lappend excerpt $line
        }
    }
    if {[llength $clock_lines] != 2 || $external_ps eq "" || $slack_ps eq ""} {
        give_up $check_name "$check: cannot read the edges, external delay and slack in $report_file"
    }
    puts "tdo_reading: $mode $timing_corner $check"
    foreach line $excerpt {
        puts "  | [string trimright $line]"
    }
    lassign [lindex $clock_lines 0] launch_ps launch_clock launch_edge
    lassign [lindex $clock_lines 1] capture_ps capture_clock capture_edge
    set edge_words {rise rising fall falling}

    # Hold the path to the reading of the interface document
    if {$launch_clock ne "tck" || $launch_edge ne "fall"} {
        fault "$check: launched by $launch_clock $launch_edge, not by the falling edge of tck"
    }
    if {$capture_clock ne "tck" || $capture_edge ne "fall"} {
        fault "$check: captured against $capture_clock $capture_edge, not against the falling edge of tck"
    }
    if {$check eq "setup"} {
        set wanted_capture [expr {$launch_ps + $period_ps}]
        set wanted_external $budget_ps
    } else {
        set wanted_capture $launch_ps
        set wanted_external 0.0
    }
    if {abs($capture_ps - $wanted_capture) > 0.5} {
        fault [format "%s: capture edge at %.1f ps, wanted %.1f ps" $check $capture_ps $wanted_capture]
    }
    if {abs($external_ps - $wanted_external) > 0.5} {
        fault [format "%s: external delay %.1f ps, wanted %.1f ps" $check $external_ps $wanted_external]
    }
    if {$slack_ps < 0.0} {
        fault [format "%s: slack %.1f ps" $check $slack_ps]
    }
    if {$check eq "setup"} {
        puts [format "  launched on the %s edge at %.1f ns, captured against the %s edge at %.1f ns less %.1f ns outside,\
so the TAP has until %.1f ns" [dict get $edge_words $launch_edge] [expr {$launch_ps / 1000.0}] \
            [dict get $edge_words $capture_edge] [expr {$capture_ps / 1000.0}] \
            [expr {$external_ps / 1000.0}] [expr {($capture_ps - $external_ps) / 1000.0}]]
    } else {
        puts [format "  launched on the %s edge at %.1f ns, held against the %s edge at %.1f ns with %.1f ns outside" \
            [dict get $edge_words $launch_edge] [expr {$launch_ps / 1000.0}] [dict get $edge_words $capture_edge] \
            [expr {$capture_ps / 1000.0}] \
            [expr {$external_ps / 1000.0}]]
    }
}

if {$failures} {
    puts "tdo_reading: $mode $timing_corner FAIL"
    puts "TDO_READING FAIL"
    exit 1
}
puts "tdo_reading: $mode $timing_corner PASS"
puts "TDO_READING PASS"
