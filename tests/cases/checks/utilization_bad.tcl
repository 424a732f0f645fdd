# Overfilled partition

# Add buffers until cells and macros cover 60% of the core, so that the check must fail
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set count [expr {int(ceil((0.60 * $core_area - $used) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer extra_buffer_$index
}
puts "utilization_bad: added $count buffers"
write_db $::env(BAD_DATABASE)
