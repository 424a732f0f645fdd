# Flat timing across the hierarchy

set check_name flat_timing
set partition_view netlist
source [file dirname [info script]]/flat_load.tcl
set report_dir $work_dir/$mode\_$timing_corner
file mkdir $report_dir
set failures 0

# Turn a slack from the timer into picoseconds, or fail on a side that times no path
proc slack_ps {side} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e29} {
        give_up $::check_name "no path is timed for [expr {$side eq "max" ? "setup" : "hold"}] in $::mode at $::timing_corner"
    }
    return [expr {$slack * 1e12}]
}

# Keep the full reports beside the summary
progress "timing the design"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $report_dir/hold.rpt
progress "wrote the setup and hold reports"

foreach side {max min} check {setup hold} {
    set worst [slack_ps $side]
    set violators [sta::endpoint_violation_count $side]
    puts [format "%s: %s %s %s worst slack %.1f ps, %d violating endpoints" \
        $check_name $mode $timing_corner $check $worst $violators]
    set worst_ps($check) $worst
    if {$worst < 0.0 || $violators > 0} {
        incr failures
    }

    # Print the five worst paths of every group together
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
        lappend rows [list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] \
            [get_full_name [[[$path_end path] start_path] pin]]]
    }
    if {![llength $rows]} {
        give_up $check_name "the $check report of $mode at $timing_corner is empty"
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
        lassign $row slack endpoint startpoint
        puts [format "  %9.1f ps  %s <- %s" $slack $endpoint $startpoint]
    }
}

# Compare with the slack of the top timed alone, with each partition as its view
set levelled_report [setting LEVELLED_REPORT]
if {$levelled_report ne ""} {
    set handle [open [need_file $levelled_report]]
    set text [read $handle]
    close $handle
    foreach check {setup hold} {
        set figure ${check}_slack_${mode}_[string toupper $timing_corner]_ns
        if {![regexp "\"$figure\":\\s*(\[-+0-9.eE\]+)" $text -> levelled_ns]} {
            give_up $check_name "$levelled_report has no figure $figure"
        }
        puts [format "%s: %s %s %s flat %.1f ps, top alone %.1f ps, difference %.1f ps" $check_name $mode $timing_corner \
            $check $worst_ps($check) [expr {$levelled_ns * 1000.0}] [expr {$worst_ps($check) - $levelled_ns * 1000.0}]]
    }
}

puts "$check_name: reports in $report_dir"
if {$failures} {
    puts "$check_name: $mode $timing_corner FAIL"
    puts "FLAT_TIMING FAIL"
    exit 1
}
puts "$check_name: $mode $timing_corner PASS"
puts "FLAT_TIMING PASS"
