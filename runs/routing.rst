First routed partition
======================

The partition was taken from the clock-tree stage (``runs/clock_tree.rst``) through global routing, detailed
routing, fill, extraction and GDS (``make final-cam gds-cam abstract-cam``), then judged by ``signoff run`` in two
parts with their own output folders: the function checks (``--only lock,design,bench,coverage,mutants,gatesim``,
``build/signoff/lcp_cam_function``) and every other check (``build/signoff/lcp_cam_layout``). Together they are the
full set of checks, but each part reports PARTIAL, so this is not a sign-off run.

Global routing
--------------

Global routing met its capacity on every layer with no overflow, and timing on its parasitics was close:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              380055        147683           38.86%             0 /  0 /  0
   M3              726557        269433           37.08%             0 /  0 /  0
   M4              611352         77592           12.69%             0 /  0 /  0
   M5              649605         75019           11.55%             0 /  0 /  0
   M6              523957         19951            3.81%             0 /  0 /  0
   flow: groute worst setup slack at ss -5.8 ps, tns -20.7 ps, worst hold slack at ff 12.0 ps

Detailed routing
----------------

Detailed routing converged from 13,374 violations after the first pass to 1,264, 623 and then 0. It ran twice. The
first run was killed by the kernel's out-of-memory handler, with the router at 13 GB while simulations filled the
rest of the machine's 48 GB; routing runs now take a lower OOM score than the simulators. The second run converged,
but filler placement in the same session found no filler for the RVT rows:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

That session wrote no database, so routing ran a third time. The routing stage now saves its database before
anything else, and the final stage places the fillers of all three flavours. The third run's log was overwritten by a
later run of the same stage that was stopped at its start, so its iteration count is not kept. Its violation count
followed the same sequence down to 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die
     - 148.392 x 192.510 um (28,566.9 um2)
     - ``make check-utilization``
   * - core
     - 147.312 x 191.430 um (28,199.9 um2)
     - same
   * - standard cells
     - 60,380 (9,015.5 um2), without taps and fill
     - same, ``checks/slvt_share.tcl``
   * - utilization
     - 51.9%, against 53%
     - same
   * - SLVT share
     - 8.4%, against 35%
     - ``checks/slvt_share.tcl``
   * - setup slack
     - met in every mode at SS, TT and FF
     - signoff ``slack``
   * - hold and removal
     - 14 of 90 items miss, all in the scan modes but one
     - signoff ``slack``
   * - routing violations
     - 0 from the router
     - route stage

At 53% the partition's cells and macros (14,633.4 um2) need a core of 27,610 um2, about 145.7 x 189.5 um at the
current aspect, or a die of about 146.8 x 190.6 um with the same 0.54 um margin.

What sign-off found
-------------------

The layout part passed ``size``, ``equiv``, ``placement``, ``grid``, ``macros``, ``power``, ``parasitics`` and
``corners``, and the function part passed every check, with the mutant bar met. These failed:

- ``structure``: the lockup latch was not listed (now listed under ``[[allow]]``), and ``scan_out[0]`` to
  ``scan_out[3]`` have a second driver. Synthesis buffered the tied scan outputs, and the stitching script removed only
  a tie cell, so a buffer kept a net named like the port. The script now removes the buffers back to the tie cell.
- ``lvs``: 11 M2 shapes of the database are missing from the GDS. The final stage extracted parasitics before it
  wrote the DEF and the database, which drops the router's patches. It now writes them first.
- ``crossings``: no ``[[crossing]]`` entries existed. They are now written in ``signoff/lcp_cam.toml`` and not yet
  run.
- ``electrical``: 15 ring and test input ports meet logic without a buffer. Placement now runs ``buffer_ports``.
- ``slack``: in ``shift`` and ``capture`` the ring handshake's crossings into ``clk`` miss hold by up to 150 ps,
  because ``ring_clk`` reaches its registers about 270 ps before ``clk`` reaches its own, and ``rst_n`` misses
  removal at ``u_reset_sync.stage2`` by 93 ps for the same reason. The flow times these paths as asynchronous, so it
  never repaired them. In ``func`` one scan input misses hold by 2.3 ps.

- ``routing`` and ``drc``: about 3,200 corner-spacing markers on M2 to M6 and the deck's M2.S.6 and M3.S.6 rules,
  the same shapes that the router's patches cover. Extraction ran before the database was saved, so the saved
  database lost its patches too. The final stage's new order fixes this with the ``lvs`` failure.
- ``ir``: 0.48% on VDD and 0.49% on VSS against the partition's 0.4% share, worst near (19, 43) um beside the
  south-west SRAMs.

The layout part passed ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` as well. The project's own checks on
the routed partition gave: scan chains FAIL (the 32.2 um hop), scan shift PASS on all four chains, reset four-state
PASS (0 of 7 partition and 0 of 110 top control outputs unknown, with the top's synthesized netlist), MBIST PASS with
seven planted faults (15,010 cycles, top synthesized netlist), latency 21 cycles.

These fixes change the stitching, placement and final stages, so none of them is in the routed database above. The
next partition run takes them all.
