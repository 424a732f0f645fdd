# Placed database checks

source [file dirname [info script]]/../$::env(FLOW_LEVEL)/setup.tcl
read_db $build_dir/place.odb
set_parasitics_model
set failures {}

# Check that every constraint names something
foreach message [read_constraints] {
    lappend failures "constraint matches nothing: $message"
}

# Check that every endpoint is constrained
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    lappend failures "unconstrained endpoints or unclocked registers, see the log"
}

# Check macros: fixed, inside the core, on the grid, apart and in an allowed orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni $macro_orientations} {
        lappend failures "macro $name has orientation [$macro getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare $name [$other getName]] < 0
            && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement is not legal: $message"
}

# Check that every supply pin is on a net and every net reaches its grid
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

# Report
puts "flow: [llength $macros] macros, [llength $failures] failures"
foreach failure [lrange $failures 0 49] {
    puts "flow: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flow: placed database checks passed"
