# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Leave flops of the TAP clock outside the chains, as they are tested through the TAP
set skip_clocks [expr {[info exists scan_skip_clocks] ? $scan_skip_clocks : {}}]
set skip_patterns [expr {[info exists scan_skip_patterns] ? $scan_skip_patterns : {}}]

# Choose the flops to swap before any edit, so the clock query runs on one timing graph
array set kept {}
set chosen {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
        continue
    }

    # Keep flops without a scan twin, such as asynchronous-reset ones
    if {![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        incr kept($master_name)
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    foreach clock [get_property [sta::find_pin $name/CLK] clocks] {
        if {[get_name $clock] in $skip_clocks} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept($master_name)
        continue
    }
    lappend chosen $inst SDF${edge}${drive}_ASAP7_75t_$vt
}

# Replace each chosen flop by its twin under the same name
foreach {inst twin_name} $chosen {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Loop SI back to the flop's own output until the chains are stitched
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [dict get $nets D]
    }
    [$scan_flop findITerm SI] connect $output
}

puts "scan swap: [expr {[llength $chosen] / 2}] flops replaced by scan flops"
foreach master [lsort [array names kept]] {
    puts "scan swap: kept $kept($master) $master"
}
if {[llength [array names kept DFFHQx4*]] || [llength [array names kept DFFLQx4*]]} {
    error "scan swap: flops without a scan twin were mapped"
}
