# Partition clocks

# Take the core period from the mode file
if {![info exists core_period]} { set core_period 1000 }

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10% more, because its Liberty has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
