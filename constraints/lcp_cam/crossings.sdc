# Partition clock crossings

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

# Memory test results into the segment
# Bound core to TAP: done flag and the results it qualifies
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
