# Top region picture

source [file dirname [info script]]/../common/procs.tcl
read_db $::env(FLOW_OUT)/$::env(FLOW_STAGE).odb

# Read each cell's region as placement wrote it
set block [ord::get_db_block]
set region_file [open $::env(FLOW_OUT)/regions.txt]
while {[gets $region_file line] >= 0} {
    set split [string last " " $line]
    lappend members([string range $line [expr {$split + 1}] end]) [string range $line 0 [expr {$split - 1}]]
}
close $region_file

# Colour the cells of each region, the small regions of one kind together
set colour 0
set merge_nodes {}
for {set column 0} {$column < 4} {incr column} {
    lappend merge_nodes [list merge$column merge${column}_north merge${column}_south]
}
foreach functions [list ingress {ring control} {bus1 bus2 bus3} {*}$merge_nodes egress] {
    foreach function $functions {
        if {![info exists members($function)]} {
            error "no cell of region $function in $::env(FLOW_OUT)/regions.txt"
        }
        foreach name $members($function) {
            gui::highlight_inst $name $colour
        }
    }
    incr colour
}
save_layout_image $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE)_regions.png
