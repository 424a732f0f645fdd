# Partition setup

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/setup.tcl

# Allow the SRAM pairs' orientations
set macro_orientations {R0 MY}
