# Timing views with and without the ports' driving cell

source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl
load_stage final
read_spef $build_dir/final.spef
set corner [lindex $corners 0]
set out $::env(VIEWS_OUT)
file mkdir $out

# Write the view as the abstract stage does, with a sharp edge at every input. Time the design first, as that stage
# does: a model written from a session that had not been timed read up to 6.5 ps less on the partition's output arcs.
set_input_transition 10 [all_inputs]
report_clock_latency -clock clk
write_timing_model -scene $corner -library_name ${level}_$corner $out/plain_$corner.lib
puts "views: wrote $out/plain_$corner.lib"

# Write it again with the driving cell of the port budgets on every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
write_timing_model -scene $corner -library_name ${level}_$corner $out/driven_$corner.lib
puts "views: wrote $out/driven_$corner.lib"
