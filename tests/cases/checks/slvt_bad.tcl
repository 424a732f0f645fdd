# Database with too many SLVT cells

# Swap every RVT cell for its SLVT twin, so that well over 35% of cells are SLVT and the check must fail
read_db $::env(DATABASE)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "slvt_bad: swapped $swapped cells to SLVT"
write_db $::env(BAD_DATABASE)
