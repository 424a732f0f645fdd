Top sign-off run and flat timing
================================

The top's final database and GDS from its first detailed routing round (``runs/top_route.rst``) were judged by one
full ``signoff run signoff/lcp_top.toml -j 6 --record``, with the partition's views and GDS of its second routed pass
(``-D cam_views=build/lcp_cam/views_s3 -D cam_gds=build/lcp_cam/views_s3/final.gds``). ``drc`` alone
took 9,772 s. The run's figures are in ``runs/signoff.csv``.

Verdict
-------

``SIGNOFF FAIL lcp_top``: 17 checks pass, 11 fail, ``mutants`` is open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, gatesim, grid, placement, macros, parasitics, corners, power,
       exceptions, constrained, sdc, goals
     - pass
   * - slack
     - setup -170.5 ps at SS (``pt_tdata[25]`` to ``u_ingress.point_copy[53]``, 378 endpoints), hold -72.1 ps at SS
       (``u_cam2/dep_data[2]`` to ``g_merge[2].u_merge.north_capture[2]``) and -133.0 ps at FF, pulse width -4.7 ps at
       ``scan_lockup_19_1``
   * - clocks
     - clock slew up to 423 ps (limit 60) on 5,566 of 8,259 pins, port skew 118 ps (limit 50) on 136 of 457 port
       registers
   * - electrical
     - 308 pins over the slew limit at SS, worst 2.64 ns
   * - routing, drc, lvs
     - 42 of 46 rule items, 31 of 34 deck rules and 605 shorts (VDD to VSS among them), from the route's 104,193
       open violations
   * - ir
     - VDD 2.62% and VSS 11.33% against 2%
   * - crossings
     - 29 unlisted crossings in func and mbist: the resets into each partition's own synchronizers, and lockup
       latches on ``clk`` into partition segments that shift on ``ring_clk``
   * - equiv, rtl
     - error: ``[[inserted]]`` takes only top ports, so the 32 partition scan inputs that stitching rewires can't be
       listed (``u_cam*/scan_in*`` matches no port). The earlier run of this pass, before the listing, failed on
       exactly those 32 inputs and, in rtl, on 32 stage-2 ingress flops that synthesis removes.
   * - levels
     - lcp_cam has no passing run
   * - mutants
     - 25 of 30 (bar 26), open

The first top run of this pass failed ``gatesim`` in every run and start: the partitions' RTL assertions judged the
random start state, because the bench held its resets low from time 0 and a simulator acts on an asynchronous reset
only at an edge. The bench now lowers the resets at time 0 from a high start, and ``gatesim`` passes 14 of 14. That
first run was stopped after ``rtl``, when it held 33 GB and the partition's change order was killed for memory.

Flat timing
-----------

``checks/flat_run.sh checks/flat_timing.tcl`` with the top's final netlist and the partition's, signoff's SPEF of
each level (the partition's read once per copy), every mode at SS and FF, one session of 4 threads at a time, about
9 minutes a session. Every session fails.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - func
     - -180.9 (449 endpoints)
     - -90.4 (642)
     - +54.3
     - -133.0 (3,668)
   * - shift
     - +641.3
     - -90.4 (749)
     - +798.5
     - -133.0 (3,841)
   * - capture
     - +641.3
     - -90.4 (749)
     - +798.5
     - -133.0 (3,841)
   * - mbist
     - -180.9 (449)
     - -90.4 (642)
     - +54.3
     - -133.0 (3,668)

The worst hold path at SS runs from a partition's output register into a merge node::

   255.2  255.2 ^ clk (in)
  ...
   0.6  671.6 ^ u_cam2/u_retire.u_output.dep_data[2]$_DFF_P_/CLK
  ...
 234.0  889.9 ^ clkbuf_leaf_86_clk_regs/Y (BUFx16f_ASAP7_75t_L)
  20.5  910.4 ^ g_merge[2].u_merge.north_capture[2]$_DFF_P_/CLK
        -90.4   slack (VIOLATED)

The partition's branch sees 255 ps on the port net ahead of the top's root buffer, and the merge node's leaf buffer
234 ps, both on wires of the unfinished route. Flat timing and the top's tree must be judged again on a clean route.

Scan
----

``checks/scan_chains.tcl`` on the top's final database stopped at first, because repair has strung ``scan_en``
through up to 104 BUFx16f cells in a row, beyond the check's 64-step walk, and because one lockup latch had been sized
up to DLLx3. The walk now ends at a port or pin and fails only on a loop, and any DLL drive is a latch. Then::

   chains                           32
   length                           2595 to 2596 flops (within 1%)
   worst hop (Manhattan, centers)   216.8 um at chain 19 position 256, not limited at the top
   lockup latches                   36
   SCAN CHAINS PASS

``checks/scan_shift/run.py --level lcp_top`` with the partition's netlist of its second routed pass shifted every
chain at its length and parity in 18 s (``SCAN SHIFT PASS``).

Partition change order
----------------------

A change order stage for the routed partition (``flow/lcp_cam/eco.tcl``) extracts the routed wires with the
platform's via resistances in a session of its own, then buffers the ports that meet logic directly, repairs slew,
setup and hold, legalizes only new and resized cells, and routes again the nets that they touch. Its timing on the
extracted wires matched signoff's: setup -8.0 ps and TNS -31.5 ps before repair. One VT swap then gave +12.1 ps, four
ports were buffered (``scan_en``, ``scan_in[1]``, ``scan_in[3]``, ``test_mode``), and a hold margin of 15 ps added 323
buffers on 278 endpoints. Detailed routing took 20 minutes a round (740, then 358 violations) at 6 threads and 22 GB,
and was stopped after its third round to free memory for the top's sign-off run. The stage now asks for 6 ps of hold
margin. It has not finished a run, so the recorded partition predates it.

Not done
--------

- A routed top without overflow; every layout and timing failure above rests on the dirty route.
- A partition sign-off run after the change order.
- Analysis of the unlisted crossings and of the VSS drop.
