# Top resets

if {$reset_mode eq "async"} {
    # Bound the core and ring resets into their two-flop synchronizers, so only the wire length matters
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    # Drop hold on the same resets, which are released through synchronizers
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} elseif {$reset_mode eq "flow"} {
    # Time the resets from the core clock at both edges, so that removal at the synchronizers is repaired too
    set outside [port_reference clk]
    set_input_delay {*}$outside -max 500 [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}$outside -min 0 [get_ports {rst_n ring_rst_n}]
} else {
    set outside [port_reference clk]
    set_input_delay {*}$outside -max 4000 [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}$outside -min 0 [get_ports {rst_n ring_rst_n}]
}
