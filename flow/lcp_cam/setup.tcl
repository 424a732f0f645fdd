# Partition setup

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/setup.tcl

# Allow the SRAM pairs' orientations
set macro_orientations {R0 MY}

# Route signals up to M6, leaving M7 and above to the top
set top_signal_layer M6

# Leave hold margin for the flat timing of both levels
set hold_margin_ps 15
set hold_buffer_percent 30
