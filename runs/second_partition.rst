Second routed partition
=======================

The partition was rebuilt from synthesis (``make gds-cam abstract-cam final-cam``, 8 threads) with the RTL fix of
design review row T1 and the flow fixes that the first routed run called for (``runs/routing.rst``), and judged by one
full ``signoff run signoff/lcp_cam.toml -j 6 --record`` (``runs/signoff.csv``). It failed only ``slack`` and
``electrical``, both by a few picoseconds or a few pins. Timing figures rest on the SRAM's typical-only view and are
estimates.

Changes
-------

- RTL: the MBIST drain ends behind a head word that waits for a replay or marker entry, and the words left in the
  input FIFO are discarded with their credits when the test starts (review row T1, top bench ``+test=drain``).
- Constraints of the flow: ``ring_clk`` is timed with ``clk``, and the resets are timed from ``clk`` at both edges,
  as in the scan modes, so that hold repair covers the ring crossings and the reset synchronizers' removal. The
  crossings keep their bound of one period, which the setup repair then also meets.
- Power grid: M5 straps every 2.7 um instead of 5.4 um.
- Scan: hops are measured as Manhattan distance, the core flops start next to the last ring flop, and a chain that
  enters a partition ends on a latch at its pin.
- Views: written from ``constraints/lcp_cam/views.sdc``, which leaves out the ports' driving cell.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - This run
   * - router violations after the last pass
     - 0
     - 0 (14,410 after the first pass, then 1,913, 965, 13, 1, 1 and 0, in 67 minutes)
   * - setup, every mode at SS
     - met
     - -8.0 ps in ``func`` at SS, 5 endpoints (``u_insert.insert_slot[0]`` to an SRAM write data register)
   * - hold and removal, shift and capture
     - -150 ps and -93 ps
     - -4.9 ps at ``scan_in[3]`` (SS) and -2.8 ps at ``pt_data[59]`` (FF), 4 endpoints in every mode
   * - IR drop, VDD and VSS
     - 0.48% and 0.49%
     - 0.22% and 0.22%
   * - ``structure``, ``lvs``, ``routing``, ``drc``, ``crossings``
     - fail
     - pass
   * - ``electrical``
     - 15 ports unbuffered
     - 2 ports unbuffered (``scan_in[1]`` and ``scan_in[3]``, which stitching connects after port buffering), 27
       pins at 332 ps slew against 320 ps at FF
   * - cells, without taps and fill
     - 60,380
     - 63,973 (4,173 of them hold buffers from the clock-tree stage)
   * - utilization
     - 51.9%
     - 51.4%
   * - SLVT share
     - 8.4%
     - 9.5%
   * - scan chains (own check)
     - worst hop 32.2 um
     - 2,341 flops each, worst hop 28.0 um inside the ring flops of chain 1 (``u_ring_node.out_sop`` to
       ``u_ring_node.packet_mode[1]``)

The other checks of the run passed: lock, size, design, coverage, bench, mutants, equiv, rtl, placement, grid,
macros, parasitics, corners, gatesim, power, ir, constrained, exceptions, clocks, sdc and goals. The own checks on
the routed netlist gave scan shift PASS on all four chains, MBIST simulation PASS with the top's synthesized netlist,
and the four-state reset simulation PASS (0 of 110 top control outputs unknown).

Left open
---------

The 2-opt pass of the stitcher cannot bridge the gap between the two groups of ring flops, which lie 28 um apart, and
a chain may hold only one run of ring flops between its lockup latches. The remaining slack and slew misses are small
enough for an ECO on the routed database, which was not run in this pass.

The routed database's stage hashes no longer match their inputs, because later edits to the common placement and
clock-tree scripts (which leave the partition's path unchanged) made a later ``make`` rerun placement and the tree.
That rerun was stopped, so ``make`` will route the partition again from its clock-tree stage. The GDS was streamed
from the routed run's DEF with ``flow/common/stream.sh`` directly.
