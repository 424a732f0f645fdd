# Broken floorplan for the floorplan check

# Flip the first SRAM and move it into the south band, so the check must fail on rows, pairs and keep-outs
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation [lindex [$inst getLocation] 0] [[$block getCoreArea] yMin]
        $inst setPlacementStatus FIRM
        puts "floorplan_bad: moved [$inst getName]"
        break
    }
}
write_db $::env(BAD_DATABASE)
