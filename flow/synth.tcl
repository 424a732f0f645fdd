# Synthesis

yosys -import
source [file dirname [info script]]/common/libraries.tcl

set top $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set period_ps $::env(FLOW_PERIOD_PS)
file mkdir $out_dir/reports

# Read cells and the SRAM as black boxes
foreach lib [concat $liberty(SS) [list $sram_liberty]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with its black boxes
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(FLOW_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# Keep register copies apart: a register named *_copy (or *_copy[N]) repeats another one so that placement can put each copy beside
# its own loads, and merging equal registers would undo that
yosys proc
setattr -set keep 1 c:*_copy*

# Elaborate and flatten
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches and flops
techmap -map $platform_dir/yoSys/cells_latch_$primary_vt.v
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core period
set liberty_args {}
foreach lib $liberty(SS) {
    lappend liberty_args -liberty $lib
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $out_dir/abc.constr -D $period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf {*}$buffer_cell A Y

# Report and write
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Drop the parameter lists that the frontend writes on black-box instances, since OpenROAD's reader takes none.
# Each black box is hardened at its defaults, so its instances must not override them.
if {[llength $::env(FLOW_BLACKBOXES)]} {
    set netlist_file [open $out_dir/synth.v]
    set netlist [read $netlist_file]
    close $netlist_file
    foreach module $::env(FLOW_BLACKBOXES) {
        foreach {match parameters} [regexp -all -inline "\\n  $module #\\((.*?)\\n  \\)" $netlist] {
            puts "synth: black-box $module written with parameters [string trim $parameters]"
        }
        regsub -all "\\n  $module #\\(.*?\\n  \\) " $netlist "\n  $module " netlist
    }
    set netlist_file [open $out_dir/synth.v w]
    puts -nonewline $netlist_file $netlist
    close $netlist_file
}
