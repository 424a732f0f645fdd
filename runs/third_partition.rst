Third routed partition
======================

The partition was rebuilt from synthesis (``make final-cam``, 8 threads) with the RTL fixes of design review rows T2
and V3, the outline that the die area goal gives, the new ring-flop order in stitching and the scan ports buffered
after stitching. Its routed database was judged by a full ``signoff run`` before the change order stage
(``runs/signoff.csv`` keeps the recorded run's figures). Only one item failed: setup in ``func`` at SS by 13.5 ps.
Timing figures rest on the SRAM's typical-only view and are estimates.

Changes
-------

- RTL: the front counts the words in its FIFO when a drain starts and admits only those during the drain, and a drain
  that ends without a test discards what is left of them (row T2, top bench ``+test=drain_abort``). A test is
  reported done only after a March that ran to its end in the same pass (row V3, no bench run yet).
- Floorplan: the die is the largest within 27,800 um2 at about 1.3 times as tall as wide, 146.232 x 190.080 um, and
  the script checks that its core holds the second routed partition's area at 53%.
- Scan: ring flops are cut into groups within the hop goal, and each group after the first is spliced into the core
  order where it adds least wire, with lockup latches at the clock changes. The ports are buffered again after
  stitching, clocks left out.
- Detailed routing runs on 8 threads whatever make is given, so that it repeats.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's own timing, setup at SS, hold at FF)
   * - placement
     - setup +3.5 ps, hold -12.1 ps, 50% placed utilization, 30 minutes
   * - scan
     - 4 chains of 2,342 to 2,343 flops, 3 lockup latches, worst hop 20.9 um, 10 ports buffered
   * - clock tree
     - setup -0.4 ps, hold +12.0 ps after 4,077 hold buffers
   * - global route
     - overflow 0, setup -20.0 ps, hold +7.9 ps, 335 more hold buffers
   * - detailed route
     - 14,809, 1,824, 813, 21 and 0 violations, 72 minutes, peak 22.2 GB
   * - extraction for the change order
     - setup -13.5 ps (TNS -78.9 ps) on 93 endpoints, hold +2.6 ps with the ports' extra 10 ps

The flow's extraction read the same worst setup slack as sign-off, -13.5 ps on
``u_insert.insert_slot[0]`` into ``u_banks.g_bank[5].u_sram.macro_write_data[10]``. The launch flop's clock arrives
about 60 ps after the SRAM write data register's, so the loop through the insert engine loses that much of its period.

Sign-off of the routed database
-------------------------------

``signoff run`` on a copy of the routed database taken through the final stage without the change order (the
``final.tcl`` script on ``route.odb``, streamed with ``flow/common/stream.sh``), with a copy of
``signoff/lcp_cam.toml`` that points at it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed pass
     - This run
   * - die
     - 148.392 x 192.510 um (28,566.9 um2)
     - 146.232 x 190.080 um (27,795.8 um2)
   * - utilization (``make check-utilization``)
     - 51.4%
     - 52.7% (8,850.0 um2 of cells and 5,617.9 um2 of SRAMs on a core of 27,433.7 um2)
   * - setup, every mode at SS
     - -8.0 ps in ``func``
     - -13.5 ps in ``func``, 15 of 19,485 endpoints, TNS -78.9 ps; met in the other modes
   * - hold and removal
     - -4.9 ps at ``scan_in[3]`` and -2.8 ps at ``pt_data[59]``
     - met in every mode and corner
   * - ``electrical``
     - 2 scan inputs unbuffered, 27 pins over the FF slew limit
     - pass
   * - scan chains (own check)
     - worst hop 28.0 um
     - 2,342 to 2,343 flops a chain, worst hop 20.9 um, PASS
   * - SLVT share
     - 9.5%
     - 8.9%

The run (``signoff run`` with 4 jobs, 59 minutes) ended::

    FAIL  slack        89 of 90 items passed, 1814 s
            fail setup/func/SS: -0.013461 ns (at least 0), u_insert.insert_slot[0]$_DFF_P_/QN to
            u_banks.g_bank[5].u_sram.macro_write_data[10]$_DFF_P_/D; 15 of 19485 endpoints miss, by 0.0789 ns in all
    SIGNOFF FAIL lcp_cam_noeco (not signed off): 27 passed; failed: slack, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every other check passed, ``drc``, ``lvs``, ``ir``, ``clocks``, ``electrical``, ``equiv``, ``rtl``, ``gatesim`` and
``mutants`` among them. ``record`` failed because the copied configuration has no row in ``runs/signoff.csv``, which
only ``--record`` on ``signoff/lcp_cam.toml`` writes. The project's chain check, utilization and SLVT share were run
on the same database (figures above).

Change order
------------

The stage extracts the routed database in a session of its own, repairs on that extraction and routes again only the
nets whose cells changed. Three faults of the stage showed on this database, and each has its fix in
``flow/common/eco_steps.tcl``:

.. list-table::
   :header-rows: 1

   * - Run
     - Tool's lines
     - Fix
   * - 1
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4350/Y' and net 'net4350' ...:
       found route to 1 pins, expected 11``, in the first setup repair move; a fresh global route before the
       incremental session gave the same
     - setup repair by sizing and threshold swaps only (``-skip_buffering -skip_buffer_removal
       -skip_gate_cloning``), sequential masters held
   * - 2 to 4
     - ``[ERROR DRT-1231] Pin u_front.marker_fields\[0\]\[60\]$_DFF_P_/SE does not have access point``, ten
       percent into the first routing pass, on a net that the change did not touch; rerouting the neighbours' nets
       and the placement padding did not change it
     - the routing step takes up the named pin's net and routes again, up to four times
   * - 5
     - first attempt as above; the second routed to 1,723 and then 409 violations and stopped with DRT-1231 on
       ``u_retire.u_line_buffer.stage\[165\]$_DFF_P_/SI``; the third attempt started from the first pass again
     - stopped at the end of the session; not finished

The repairs themselves are the same in every run: 7 cells resized (1 up, 6 threshold swaps) and a pin swap give
+12.2 ps of setup in the flow's extraction, which read -13.5 ps exactly as sign-off did, and 2 hold buffers meet the
6 ps hold margin and the ports' extra 10 ps. Each routing attempt walks the whole block, 15 to 19 minutes a pass at
22 to 24 GB. The stage has not produced a database, so the partition is not yet signed off. The next step is to keep
the router from losing pin access on untouched flops, for example by routing only the changed nets' region, rather
than retrying one pin at a time.
