# Channels between the partitions

proc give_up {message} {
    puts "channels: $message"
    puts "CHANNELS FAIL"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    give_up "no readable database in DATABASE"
}
set database $::env(DATABASE)
set limit_um 12.0

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
puts "channels: [$block getName] from $database"

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Find the partition instances and sort them into rows by height, west to east
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "lcp_cam"} {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            give_up "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
}
if {[llength $partitions] != 8} {
    give_up "[llength $partitions] instances of lcp_cam, not 8"
}
set by_height [lsort -real -index 2 $partitions]
set lower [lsort -real -index 1 [lrange $by_height 0 3]]
set upper [lsort -real -index 1 [lrange $by_height 4 7]]
foreach row [list $lower $upper] name {lower upper} {
    set bottoms [lmap partition $row {lindex $partition 2}]
    if {[tcl::mathfunc::max {*}$bottoms] - [tcl::mathfunc::min {*}$bottoms] > 0.01} {
        give_up "the $name row is not level ([join [lmap partition $row {lindex $partition 0}] {, }])"
    }
    puts "  $name row, west to east: [join [lmap partition $row {lindex $partition 0}] {, }]"
}

# Measure every channel. A negative width is an overlap.
set failures 0
proc judge {what width} {
    global failures limit_um
    set ok [expr {$width >= 0.0 && $width <= $limit_um}]
    puts [format "  %-6s %-34s %7.3f um" [expr {$ok ? "pass" : "FAIL"}] $what $width]
    if {!$ok} {
        incr failures
    }
}

foreach row [list $upper $lower] {
    for {set column 0} {$column < 3} {incr column} {
        lassign [lindex $row $column] west_name - - west_right
        lassign [lindex $row [expr {$column + 1}]] east_name east_left
        judge "column channel $west_name to $east_name" [expr {$east_left - $west_right}]
    }
}
for {set column 0} {$column < 4} {incr column} {
    lassign [lindex $upper $column] upper_name upper_left upper_bottom upper_right
    lassign [lindex $lower $column] lower_name lower_left - lower_right lower_top
    if {abs($upper_left - $lower_left) > 0.01 || abs($upper_right - $lower_right) > 0.01} {
        puts [format "  FAIL   %s and %s are not one column (x %.3f and %.3f)" $upper_name $lower_name \
            $upper_left $lower_left]
        incr failures
    }
    judge "row channel $lower_name to $upper_name" [expr {$upper_bottom - $lower_top}]
}

if {$failures} {
    puts "channels: $failures faults, each channel must be 0 to $limit_um um wide"
    puts "CHANNELS FAIL"
    exit 1
}
puts "channels: every channel within $limit_um um"
puts "CHANNELS PASS"
