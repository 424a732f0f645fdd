# Widened column channel

# Move u_cam1 6 um east, so that the channel west of it exceeds 12 um and the check must fail
read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst u_cam1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y
$inst setPlacementStatus FIRM
puts "channels_bad: moved u_cam1 by 6 um"
write_db $::env(BAD_DATABASE)
