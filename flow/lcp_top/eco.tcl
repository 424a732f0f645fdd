# Top change order on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_split.tcl
load_stage route

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
block_m7_over_partitions
set eco_spef $build_dir/eco_route.spef

# Ask setup to a margin for sign-off's extraction, and hold only where it fails, with the boundary's uncertainty at
# the partitions' clock pins and the registers fed from partition outputs (before_hold_repair in setup.tcl). A hold
# buffer sends its nets back through detailed routing.
set eco_setup_margin_ps 5
set eco_slew_margin_pct 5
set eco_hold_margin_ps 0

# Split each clock leaf net that spans more than leaf_span_limit um (half-perimeter of its pins' cells) in two along
# its longer side, the far half going to a new buffer of the leaf's master, fed beside the leaf's buffer and placed
# among its sinks. The tree builder's clusters in the west strip, narrow and tall, reached 109 um on run 19, and the
# 4 clock pins over 60 ps at TT on that run's estimated wires were all on that leaf.
set leaf_span_limit 60.0
proc before_eco_repair {} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $::leaf_span_limit]
    set split 0
    foreach net [$block getNets] {
        set half [far_half_of_clock_net $net 1 {apply {{inst} {$inst isDoNotTouch}}}]
        if {![llength $half] || [lindex $half 0] <= $limit} {
            continue
        }
        lassign $half span items sink_count
        set leaf [[$net getFirstOutput] getInst]
        set name [$leaf getName]_far
        [sibling_buffer $leaf $name $items] setDoNotTouch 1

        # Take up the leaf's wiring, which still reaches the moved sinks, so that the change order routes it again
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr split
        puts "flow: clock leaf [$net getName] ([format %.1f [ord::dbu_to_microns $span]] um) split, [llength $items] of\
            $sink_count sinks to $name"
    }
    puts "flow: $split clock leaves split"
}

# Let incremental global routing keep the overflow that the mouths of the center channel already had (run 19: 2,220
# after 30 rounds). Without this it spent 45 minutes in maze routing on 13,510 nets and was stopped; the detailed
# router resolved that overflow on the full route.
set eco_groute_options {-allow_congestion -congestion_iterations 5}

# Take in only the flops and clock gates that share a changed cell's row, within 1 um of it
set eco_neighbour_reach 1.0
set eco_neighbour_rows 0
set eco_neighbour_masters {^(SDF|DFF|ICG|DLL|DHL)}

# Route on a fixed thread count, so that the change order repeats exactly
set_thread_count 8
source $flow_dir/common/eco_steps.tcl
