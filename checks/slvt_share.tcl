# Threshold flavour mix

proc give_up {message} {
    puts "slvt_share: $message"
    puts "SLVT_SHARE FAIL"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    give_up "no readable database in DATABASE"
}
set database $::env(DATABASE)
set limit_pct 35.0

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
puts "slvt_share: [$block getName] from $database"

# Count standard cells that hold logic, by the flavour suffix of their master. Fillers, decaps, taps and end caps
# carry no logic and stay out, and so do the macros and partitions.
array set count {L 0 R 0 SL 0}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr skipped
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        incr count($flavour)
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {[llength $unknown]} {
    give_up "[llength $unknown] cells of no known flavour, first [lrange $unknown 0 4]"
}
if {$total == 0} {
    give_up "no standard cells found"
}

# Print the mix
puts [format "  %-8s %8s %7s" flavour cells share]
foreach flavour {L R SL} name {LVT RVT SLVT} {
    puts [format "  %-8s %8d %6.1f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "  %-8s %8d" total $total]
puts "  $skipped physical cells and macros not counted"

set share [expr {100.0 * $count(SL) / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit_pct} {
    puts [format "slvt_share: %.1f%% of cells are SLVT, above %.0f%%" $share $limit_pct]
    puts "SLVT_SHARE FAIL"
    exit 1
}
puts [format "slvt_share: %.1f%% of cells are SLVT, within %.0f%%" $share $limit_pct]
puts "SLVT_SHARE PASS"
