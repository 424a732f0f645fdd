# Broken scan chain for the chain check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find a flop whose SI another scan flop drives, some way into the design
set victim NULL
set seen 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [string match SDFH* [[[$pin getInst] getMaster] getName]]
            && [incr seen] == 200} {
            set victim $inst
        }
    }
    if {$victim ne "NULL"} {
        break
    }
}
if {$victim eq "NULL"} {
    error "break chain: no flop-to-flop scan connection found"
}

# Cut its SI and loop it back to the flop's own output
set si [$victim findITerm SI]
$si disconnect
$si connect [[$victim findITerm QN] getNet]
puts "break chain: cut SI of [$victim getName]"

# Remove the first lockup latch and join its input to its loads
set latch NULL
foreach inst [$block getInsts] {
    if {[string match DLLx1_* [[$inst getMaster] getName]]} {
        set latch $inst
        break
    }
}
if {$latch eq "NULL"} {
    error "break chain: the design has no lockup latch"
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach pin [$output getITerms] {
    if {[$pin getInst] ne $latch} {
        $pin disconnect
        $pin connect $input
    }
}
foreach port [$output getBTerms] {
    $port disconnect
    $port connect $input
}
puts "break chain: removed latch [$latch getName]"
odb::dbInst_destroy $latch

write_db $::env(BAD_DATABASE)
