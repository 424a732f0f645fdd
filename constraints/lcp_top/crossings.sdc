# Top clock crossings

# Every crossing below passes a two-flop synchronizer, or is data held stable behind a synchronized flag, so its
# bound of one core period only keeps the wire short, and hold has no meaning across it.

# Ring requests into the core
if {"ring_clk" ni $related_clocks} {
    # Bound ring to core: request, address and write data behind the synchronized request
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # No hold between asynchronous clocks
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # Bound core to ring: acknowledge, read data and the core-ready flag
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # No hold between asynchronous clocks
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# Memory test control and status
# Bound TAP to core: the run bit of MBIST_CTRL
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Bound core to TAP: status flags of the memory test
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
