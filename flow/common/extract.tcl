# Extraction of the routed wires

# Give the cut layers the platform's via resistances (setRC.tcl, in kilohms), which the technology LEF leaves out
# and extraction would otherwise count as zero
proc set_cut_resistances {} {
    set found 0
    foreach line [split [exec cat $::platform_dir/setRC.tcl] "\n"] {
        if {[regexp {^set_layer_rc +-via +(V[0-9]+) +-resistance +(\S+)} $line -> name kohm]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} {
                error "set_cut_resistances: no layer $name in the technology"
            }
            $layer setResistance [expr {1000.0 * $kohm}]
            incr found
        }
    }
    if {$found == 0} {
        error "set_cut_resistances: no via resistance in $::platform_dir/setRC.tcl"
    }
    puts "flow: $found cut layers given the platform's via resistance"
}

# Extract the routed wires into a SPEF file; extraction drops the router's patches from the session's database, so
# write the database before this
proc extract_to {spef} {
    set_cut_resistances
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        error "extraction wrote no parasitics to $spef"
    }
}
