# Scan chain check

# Usage: openroad -threads 1 -no_init -exit checks/scan_chains.tcl from the project's root, with LEVEL (lcp_cam or
# lcp_top) and DATABASE set. CHAINS, PARTITION_CHAINS, PARTITION_LIBERTY and SDC override the level's build files.
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# Read one chain file into a dict of chains, each with its header and its elements in position order
proc read_chains {file} {
    if {![file readable $file]} {
        error "cannot read chain file $file"
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set chains [dict create]
    array set element_lists {}
    set number 0
    foreach line $lines {
        incr number
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {![llength $fields]} {
            continue
        }
        set where "$file:$number"
        switch -- [lindex $fields 0] {
            chain {
                lassign $fields - index scan_in scan_out flops latches
                if {[llength $fields] != 6 || ![string is digit -strict $index]
                    || ![string is digit -strict $flops] || ![string is digit -strict $latches]} {
                    error "$where: cannot read chain line '$line'"
                }
                if {[dict exists $chains $index header]} {
                    error "$where: chain $index is defined twice"
                }
                dict set chains $index header [list $scan_in $scan_out $flops $latches]
            }
            element {
                lassign $fields - index position kind name
                set ok [expr {[string is digit -strict $index] && [string is digit -strict $position]}]
                if {$kind in {flop latch}} {
                    lassign [lrange $fields 5 end] clock x y
                    set ok [expr {$ok && [llength $fields] == 8
                                  && [string is double -strict $x] && [string is double -strict $y]}]
                    set element [list $position $kind $name $clock $x $y]
                } elseif {$kind eq "partition"} {
                    set partition_chain [lindex $fields 5]
                    set ok [expr {$ok && [llength $fields] == 6 && [string is digit -strict $partition_chain]}]
                    set element [list $position $kind $name $partition_chain]
                } else {
                    set ok 0
                }
                if {!$ok} {
                    error "$where: cannot read element line '$line'"
                }
                lappend element_lists($index) $element
            }
            default {
                error "$where: cannot read line '$line'"
            }
        }
    }

    # Check that every chain has a header and positions that count up without a gap
    foreach index [array names element_lists] {
        dict set chains $index elements $element_lists($index)
    }
    dict for {index chain} $chains {
        if {![dict exists $chain header]} {
            error "$file: chain $index has elements but no chain line"
        }
        if {![dict exists $chain elements]} {
            error "$file: chain $index has no elements"
        }
        set elements [lsort -integer -index 0 [dict get $chain elements]]
        set first [lindex $elements 0 0]
        set expected $first
        foreach element $elements {
            if {[lindex $element 0] != $expected} {
                error "$file: chain $index has position [lindex $element 0] where $expected was expected"
            }
            incr expected
        }
        if {$first > 1} {
            error "$file: chain $index starts at position $first"
        }
        dict set chains $index elements $elements
    }
    return $chains
}

# Count the flops of one chain's elements
proc count_kind {elements kind} {
    set count 0
    foreach element $elements {
        if {[lindex $element 1] eq $kind} {
            incr count
        }
    }
    return $count
}

# Walk back from a net through single-input buffers and inverters to the pin or port that drives it. Returns the
# source ({port NAME}, {pin INSTANCE PIN}, none or several), the number of inversions and the cells passed.
proc trace_driver {net} {
    set inversions 0
    set cells {}
    set visited [dict create]
    while {1} {
        if {$net eq "NULL"} {
            return [list none $inversions $cells]
        }
        if {[dict exists $visited [$net getName]]} {
            error "buffers and inverters form a loop through net [$net getName]"
        }
        dict set visited [$net getName] 1
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                lappend drivers [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] in {OUTPUT INOUT}} {
                lappend drivers [list pin $iterm]
            }
        }
        if {[llength $drivers] == 0} {
            return [list none $inversions $cells]
        }
        if {[llength $drivers] > 1} {
            return [list several $inversions $cells]
        }
        lassign [lindex $drivers 0] type object
        if {$type eq "port"} {
            return [list [list port $object] $inversions $cells]
        }
        set inst [$object getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
                lappend inputs $pin
            }
        }
        if {$cell ne "" && [llength $inputs] == 1 && ([$cell is_buffer] || [$cell is_inverter])} {
            if {[$cell is_inverter]} {
                incr inversions
            }
            lappend cells [$inst getName]
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return [list [list pin [$inst getName] [[$object getMTerm] getName]] $inversions $cells]
    }
}

# Name the clocks that reach a cell's clock pin in shift mode, sorted and joined by '+'
proc clock_of {name} {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "" || $pin eq "NULL"} {
        return unknown
    }
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    if {![llength $names]} {
        return none
    }
    return [join [lsort -unique $names] +]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[catch {
    # Read the settings
    foreach name {LEVEL DATABASE} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set level $::env(LEVEL)
    if {$level ni {lcp_cam lcp_top}} {
        error "unknown level $level"
    }
    set database $::env(DATABASE)
    set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/$level/scan_chains.txt"}]
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/shift.sdc"}]
    set partition_file build/lcp_cam/scan_chains.txt
    if {[info exists ::env(PARTITION_CHAINS)]} {
        set partition_file $::env(PARTITION_CHAINS)
    }
    set wanted_chains [expr {$level eq "lcp_cam" ? 4 : 32}]
    set hop_limit 25.0
    puts "scan chains: $level, database $database, chains $chain_file"
    foreach file [list $database $sdc] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # Read the chain definitions
    set chains [read_chains $chain_file]
    set partition_flops [dict create]
    set partition_clock [dict create]
    if {$level eq "lcp_top"} {
        puts "scan chains: partition chains $partition_file"
        dict for {index chain} [read_chains $partition_file] {
            dict set partition_flops $index [count_kind [dict get $chain elements] flop]
            dict set partition_clock $index [lindex [dict get $chain elements] end 3]
        }
    }

    # Load the cells' timing views, the database and the shift constraints
    source flow/common/libraries.tcl
    foreach lib $liberty(SS) {
        read_liberty $lib
    }
    read_liberty $sram_liberty
    if {$level eq "lcp_top"} {
        if {[info exists ::env(PARTITION_LIBERTY)]} {
            read_liberty $::env(PARTITION_LIBERTY)
        } elseif {[file readable build/lcp_cam/lcp_cam_ss.lib]} {
            read_liberty build/lcp_cam/lcp_cam_ss.lib
        } else {
            puts "scan chains: note, no partition Liberty, so the partitions are black boxes to timing"
        }
    }
    read_db $database
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        error "the database holds [$block getName], not $level"
    }
    read_sdc $sdc
    puts "scan chains: read [llength [$block getInsts]] instances and the shift constraints"

    # Check the chain count and numbering
    set indices [lsort -integer [dict keys $chains]]
    set numbering {}
    for {set index 0} {$index < $wanted_chains} {incr index} {
        lappend numbering $index
    }
    if {$indices ne $numbering} {
        fail "chains are numbered [lrange $indices 0 5]..., wanted 0 to [expr {$wanted_chains - 1}]"
    }

    # Follow every chain from its scan-in port to its scan-out port
    set chained [dict create]
    set enable_source [dict create]
    set rows {}
    set worst_hop 0.0
    set worst_hop_at ""
    set largest_offset 0.0
    set unplaced {}
    set lengths {}
    foreach index $indices {
        lassign [dict get $chains $index header] scan_in_port scan_out_port header_flops header_latches
        set elements [dict get $chains $index elements]
        set where "chain $index"
        if {$scan_in_port ne "scan_in\[$index\]" || $scan_out_port ne "scan_out\[$index\]"} {
            fail "$where: ports $scan_in_port and $scan_out_port, wanted scan_in\[$index\] and scan_out\[$index\]"
        }
        foreach port [list $scan_in_port $scan_out_port] {
            if {[$block findBTerm $port] eq "NULL"} {
                fail "$where: no port $port in the database"
            }
        }

        set previous ""
        set flops 0
        set latches 0
        set path_cells 0
        set inversions 0
        set chain_hop 0.0
        set partition_length 0
        set first_position [lindex $elements 0 0]
        foreach element $elements {
            lassign $element position kind name
            set at "$where position $position ($name)"
            set key [expr {$kind eq "partition" ? "$name/[lindex $element 3]" : $name}]
            if {[dict exists $chained $key]} {
                fail "$at: already in chain [dict get $chained $key]"
            }
            dict set chained $key $index
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "$at: no such instance"
                set previous [list $kind $name (missing) unknown ""]
                continue
            }
            set master [[$inst getMaster] getName]

            # Check the kind, and find the scan input and output pins
            switch -- $kind {
                flop {
                    incr flops
                    set input SI
                    set output QN
                    set kind_ok [regexp {^SDFHx[0-9]+_ASAP7_75t_} $master]
                }
                latch {
                    incr latches
                    set input D
                    set output Q
                    set kind_ok [regexp {^DLLx[0-9]+_ASAP7_75t_} $master]
                }
                partition {
                    set partition_chain [lindex $element 3]
                    set input "scan_in\[$partition_chain\]"
                    set output "scan_out\[$partition_chain\]"
                    set kind_ok [expr {$level eq "lcp_top" && $master eq "lcp_cam"}]
                    set wanted_name "u_cam[expr {$index / 4}]"
                    if {$name ne $wanted_name || $partition_chain != $index % 4} {
                        fail "$at: partition chain $name $partition_chain, wanted $wanted_name [expr {$index % 4}]"
                    }
                    if {$position != $first_position} {
                        fail "$at: the partition is not the first element"
                    }
                    if {[dict exists $partition_flops $partition_chain]} {
                        set partition_length [dict get $partition_flops $partition_chain]
                    } else {
                        fail "$at: the partition's chain file has no chain $partition_chain"
                    }
                }
            }
            if {!$kind_ok} {
                fail "$at: a $master is no $kind"
            }

            # Check that the scan input is driven by the previous element or by the scan-in port
            set pin [$inst findITerm $input]
            if {$pin eq "NULL"} {
                fail "$at: $master has no pin $input"
                set previous [list $kind $name $output unknown $inst]
                continue
            }
            lassign [trace_driver [$pin getNet]] source hop_inversions cells
            if {$previous eq ""} {
                set wanted [list port $scan_in_port]
            } else {
                set wanted [list pin [lindex $previous 1] [lindex $previous 2]]
            }
            if {$source ne $wanted} {
                fail "$at: $input is driven by [join $source], wanted [join $wanted]"
            }
            incr path_cells [llength $cells]
            incr inversions $hop_inversions

            # Find the sequential cell or partition chain that actually drives the scan input, and its clock. A
            # partition chain's clock is that of its last flops.
            set driver_kind ""
            set driver_clock ""
            if {[lindex $source 0] eq "pin"} {
                lassign $source - driver_name driver_pin
                set driver_master [[[$block findInst $driver_name] getMaster] getName]
                if {[regexp {^(SDF|DFF)} $driver_master]} {
                    set driver_kind flop
                    set driver_clock [clock_of $driver_name]
                } elseif {[regexp {^(DLL|DHL)} $driver_master]} {
                    set driver_kind latch
                    set driver_clock [clock_of $driver_name]
                } elseif {$driver_master eq "lcp_cam"} {
                    set driver_kind partition
                    set driver_clock unknown
                    if {[regexp {^scan_out\[([0-9]+)\]$} $driver_pin - driver_chain]
                        && [dict exists $partition_clock $driver_chain]} {
                        set driver_clock [dict get $partition_clock $driver_chain]
                    }
                }
            }

            # Let a partition's scan output enter the top only through a lockup latch
            if {$driver_kind eq "partition" && $kind ne "latch"} {
                fail "$at: $input is driven by $driver_name's scan output without a lockup latch"
            }

            # Check the clock, and the lockup latches where the clock changes
            if {$kind eq "partition"} {
                set clock partition
            } else {
                set clock [clock_of $name]
                if {$clock ne [lindex $element 3]} {
                    fail "$at: clocked by $clock in shift, the file says [lindex $element 3]"
                }
                if {$clock in {none unknown} || [string match *+* $clock]} {
                    fail "$at: clock pin reached by '$clock'"
                }
                if {$kind eq "latch"} {
                    if {$driver_kind eq ""} {
                        fail "$at: a lockup latch not driven by a flop, latch or partition"
                    } elseif {$clock ne $driver_clock} {
                        fail "$at: latch clocked by $clock, the cell driving it by $driver_clock"
                    }
                } elseif {$driver_kind eq "flop" && $clock ne $driver_clock} {
                    fail "$at: clock changes from $driver_clock to $clock without a lockup latch"
                }
                set previous_kind [lindex $previous 0]

                # Check that SE follows scan_en
                if {$kind eq "flop"} {
                    set enable_net [[$inst findITerm SE] getNet]
                    set key [expr {$enable_net eq "NULL" ? "NULL" : [$enable_net getName]}]
                    if {![dict exists $enable_source $key]} {
                        dict set enable_source $key [lrange [trace_driver $enable_net] 0 1]
                    }
                    lassign [dict get $enable_source $key] enable enable_inversions
                    if {$enable ne [list port scan_en] || $enable_inversions % 2} {
                        fail "$at: SE is driven by [join $enable] with $enable_inversions inversions, not by scan_en"
                    }
                }

                # Measure the hop from the element before, and the offset from the file's location
                lassign [center $inst] x y
                if {$previous_kind in {flop latch} && [lindex $previous 4] ne ""} {
                    lassign [center [lindex $previous 4]] previous_x previous_y
                    set hop [ord::dbu_to_microns [expr {round(abs($x - $previous_x) + abs($y - $previous_y))}]]
                    if {$hop > $chain_hop} {
                        set chain_hop $hop
                    }
                    if {$hop > $worst_hop} {
                        set worst_hop $hop
                        set worst_hop_at "$where position $position"
                    }
                    if {$level eq "lcp_cam" && $hop > $hop_limit} {
                        fail [format "%s: hop of %.1f um from %s, over %.0f um" \
                            $at $hop [lindex $previous 1] $hop_limit]
                    }
                }
                if {![$inst isPlaced]} {
                    lappend unplaced $name
                }
                set offset [expr {abs([ord::dbu_to_microns [expr {round($x)}]] - [lindex $element 4])
                                  + abs([ord::dbu_to_microns [expr {round($y)}]] - [lindex $element 5])}]
                if {$offset > $largest_offset} {
                    set largest_offset $offset
                }
            }
            set previous [list $kind $name $output $clock $inst]
        }

        # Check that the last element drives the scan-out port
        set out_term [$block findBTerm $scan_out_port]
        if {$out_term ne "NULL" && $previous ne ""} {
            lassign [trace_driver [$out_term getNet]] source hop_inversions cells
            set wanted [list pin [lindex $previous 1] [lindex $previous 2]]
            if {$source ne $wanted} {
                fail "$where: $scan_out_port is driven by [join $source], wanted [join $wanted]"
            }
            incr path_cells [llength $cells]
            incr inversions $hop_inversions
        }

        # Check the header counts and the inversion parity that the flops alone give
        if {$latches != $header_latches} {
            fail "$where: $latches latches, the chain line says $header_latches"
        }
        set length [expr {$flops + $partition_length}]
        if {$header_flops != $flops && $header_flops != $length} {
            fail "$where: $flops flops, the chain line says $header_flops"
        }
        if {$inversions % 2} {
            fail "$where: $inversions inverters on the scan path, so the chain does not invert as its flop count says"
        }
        if {$level eq "lcp_top" && [lindex $elements 0 1] ne "partition"} {
            fail "$where: does not start with a partition chain"
        }
        lappend lengths $length
        lappend rows [list $index $flops $partition_length $length $latches $path_cells $inversions $chain_hop]
    }

    if {[llength $unplaced]} {
        fail "[llength $unplaced] chain elements are not placed, such as [lindex $unplaced 0]"
    }

    # Check the balance: partition chains within one flop, top chains within 1%
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$level eq "lcp_cam"} {
        set balanced [expr {$longest - $shortest <= 1}]
        set balance_rule "within one flop"
    } else {
        set balanced [expr {$longest <= 1.01 * $shortest}]
        set balance_rule "within 1%"
    }
    if {!$balanced} {
        fail "chain lengths $shortest to $longest flops, not $balance_rule"
    }

    # Find sequential cells outside the chains: only TCK flops and asynchronous-reset flops may stay out
    set outside_tck 0
    set outside_async 0
    set strays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $chained $name] || ![regexp {^(SDF|DFF|DLL|DHL)} $master]} {
            continue
        }
        set clock [clock_of $name]
        if {[string match DFFASR* $master]} {
            incr outside_async
        } elseif {[regexp {^(SDF|DFF)} $master] && $clock eq "tck"} {
            incr outside_tck
        } else {
            lappend strays "$name ($master, $clock)"
        }
    }
    foreach stray [lrange $strays 0 19] {
        fail "outside every chain: $stray"
    }
    if {[llength $strays] > 20} {
        fail "[expr {[llength $strays] - 20}] more sequential cells outside every chain"
    }

    # Report
    puts ""
    if {$level eq "lcp_cam"} {
        puts [format "%5s %6s %7s %10s %10s %9s" chain flops latches "path cells" inversions "worst hop"]
        foreach row $rows {
            lassign $row index flops - length latches cells inversions hop
            puts [format "%5d %6d %7d %10d %10d %6.1f um" $index $flops $latches $cells $inversions $hop]
        }
    } else {
        puts [format "%5s %6s %9s %6s %7s %10s %10s %9s" \
            chain top partition total latches "path cells" inversions "worst hop"]
        foreach row $rows {
            lassign $row index flops partition length latches cells inversions hop
            puts [format "%5d %6d %9d %6d %7d %10d %10d %6.1f um" \
                $index $flops $partition $length $latches $cells $inversions $hop]
        }
    }
    set total_latches 0
    foreach row $rows {
        incr total_latches [lindex $row 4]
    }
    puts ""
    puts [format "%-32s %s" "level" $level]
    puts [format "%-32s %d" "chains" [llength $rows]]
    puts [format "%-32s %d to %d flops (%s)" "length" $shortest $longest $balance_rule]
    puts [format "%-32s %.1f um at %s%s" "worst hop (Manhattan, centers)" $worst_hop $worst_hop_at \
        [expr {$level eq "lcp_cam" ? ", limit $hop_limit um" : ", not limited at the top"}]]
    puts [format "%-32s %d" "lockup latches" $total_latches]
    puts [format "%-32s %d TCK flops, %d asynchronous-reset flops, %d others" "outside the chains" \
        $outside_tck $outside_async [llength $strays]]
    puts [format "%-32s %.2f um" "largest move since stitching" $largest_offset]
} message]} {
    fail "check stopped: $message"
}

puts ""
foreach failure [lrange $failures 0 49] {
    puts "scan chains: FAIL $failure"
}
if {[llength $failures] > 50} {
    puts "scan chains: [expr {[llength $failures] - 50}] more failures"
}
if {[llength $failures]} {
    puts "SCAN CHAINS FAIL"
    exit 1
}
puts "SCAN CHAINS PASS"
exit 0
