# Utilization of the routed partition

proc give_up {message} {
    puts "utilization: $message"
    puts "UTILIZATION FAIL"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    give_up "no readable database in DATABASE"
}
set database $::env(DATABASE)
set require_routing [expr {![info exists ::env(REQUIRE_ROUTING)] || $::env(REQUIRE_ROUTING) ne "0"}]
set limit_pct 53.0

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
puts "utilization: [$block getName] from $database"

proc area_um2 {box} {
    return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Refuse a database without routing, since the target is set on the routed partition
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    if {$require_routing} {
        give_up "$database holds no routed net"
    }
    puts "utilization: $database holds no routed net, so this is not the routed figure"
}

# Sum cells, taps included, and macros. Fillers and decaps are spacers and stay out.
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
array set count {cells 0 macros 0 spacers 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr count(macros)
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set spacer_area [expr {$spacer_area + $area}]
        incr count(spacers)
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr count(cells)
    }
}
if {$count(cells) == 0} {
    give_up "no standard cells found"
}

set die_area [area_um2 [$block getDieArea]]
set core_area [area_um2 [$block getCoreArea]]
if {$core_area <= 0.0} {
    give_up "the core area is empty"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Print the sums
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "  die              %8.1f um2  (%.3f x %.3f um)" $die_area \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "  core             %8.1f um2  (%.3f x %.3f um)" $core_area \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "  standard cells   %8.1f um2  (%d cells)" $cell_area $count(cells)]
puts [format "  macros           %8.1f um2  (%d)" $macro_area $count(macros)]
puts [format "  fillers, decaps  %8.1f um2  (%d, not counted)" $spacer_area $count(spacers)]
puts [format "FIGURE utilization_pct %.2f" $utilization]

if {$utilization > $limit_pct} {
    puts [format "utilization: %.1f%% above %.0f%%" $utilization $limit_pct]
    puts "UTILIZATION FAIL"
    exit 1
}
puts [format "utilization: %.1f%% within %.0f%%" $utilization $limit_pct]
puts "UTILIZATION PASS"
