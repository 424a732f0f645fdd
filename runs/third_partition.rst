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
  reported done only after a March that ran to its end in the same pass (row V3, top bench ``+test=drain_rerun``).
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
   * - 6
     - ``flow: 8 cells swapped to masters of the same shapes, 0 cells new or resized``
     - threshold swaps first, wiring kept; 5.4 minutes with its extraction, peak 2.6 GB; sign-off ``lvs`` then
       found 20 opens on the swapped cells' nets
   * - 7
     - ``flow: wrote build/lcp_cam/eco.odb with 8 swaps and the routed wiring``
     - swaps applied to a copy of the routed database read apart from the repair session

The repairs themselves were the same in runs 1 to 5: 7 cells resized (1 up, 6 threshold swaps) and a pin swap gave
+12.2 ps of setup in the flow's extraction, which read -13.5 ps exactly as sign-off did, and 2 hold buffers met the
6 ps hold margin and the ports' extra 10 ps. Each routing attempt walked the whole block, 15 to 19 minutes a pass at
22 to 24 GB, and none produced a database.

Run 6 repairs setup by threshold swaps first (``repair_timing -sequence vt_swap``), and sizes only if that leaves a
negative slack. A swap between flavours of one cell keeps every pin and every obstruction on the routing and cut
layers (only the threshold implants differ, in the LEF and in the GDS), so the stage compares the shapes of the old
and new master and keeps the wiring when no cell was added, moved or changed in shape. Hold is repaired only where
it fails, since one hold buffer would send the block back through detailed routing::

    flow: eco_start worst setup slack at ss -13.5 ps, tns -78.9 ps, worst hold slack at ff 2.6 ps
    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    flow: 8 cells swapped to masters of the same shapes, 0 cells new or resized

The final stage read +12.8 ps of setup at SS and +10.8 ps of hold at FF, but sign-off's ``lvs`` found 20 open nets,
every one on a swapped cell::

    fail opens: 20 of 59133 nets open: net4382 (place4380/A on M1 at 90.693 105.110 um does not reach
    place4377/A), u_banks.g_bank[5].u_sram.func_read_data[42] (_57022_/A1 on M1 ...) and 18 more

The swap inside the repair session had taken up the wires of each net on the swapped cell (``net4382`` has 96 lines
of routing in the DEF before the change order and none after), while ``swapMaster`` on a database read on its own
keeps them. Run 7 therefore records the swaps in the repair session and applies them to a copy of ``route.odb`` read
apart from the session, checks that every net of a swapped cell still has its wires, and writes that copy as
``eco.odb``.

The eight swaps (six LVT buffers, one LVT and one RVT AO22, all to SLVT) are on the ``insert_slot`` paths into the
SRAM write data registers. The two hold endpoints that the 6 ps margin had buffered stay at +2.6 ps with the ports'
extra 10 ps, and sign-off read 5.1 ps of hold at worst on the database before the swaps. Flat timing can read hold
inside a block a few picoseconds worse than the block alone, so these endpoints are the partition's smallest hold
reserve for the top.

Sign-off after the change order
-------------------------------

``signoff run signoff/lcp_cam.toml -j 6 --record`` on the change order's database (run 7, through ``make final-cam
gds-cam abstract-cam``) gave SIGNOFF PASS in 44 minutes at a peak of 9.6 GB. A first run on the same database failed
only ``slack``, because the pending row ``lcp_cam:slack`` had nothing left to cover, so the row was removed and the run
repeated::

    PASS  slack        90 of 90 items passed, 1430 s
    PASS  lvs          7 of 7 items passed, 510 s
    PASS  drc          3 of 3 items passed, 2313 s
    SIGNOFF PASS lcp_cam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change order
     - After (recorded in ``runs/signoff.csv``)
   * - setup, worst mode at SS
     - -13.5 ps in ``func``, 15 endpoints
     - +12.4 ps
   * - hold, worst mode and corner
     - +5.1 ps
     - +5.1 ps
   * - clock port skew, ``clk`` at SS
     -
     - 32.3 ps (limit 50), clock slew 23.7 ps at TT (limit 60)
   * - IR drop
     -
     - VDD 0.33%, VSS 0.32% (limit 0.4%)
   * - mutants
     -
     - 27 of 30, and 17 of 20 on control
   * - power at TT
     - 50.58 mW
     - 50.58 mW

The timing figures rest on the SRAM's typical-only view and are estimates. The project's own checks ran on the same
database: ``check-scan-chains`` (2,342 to 2,343 flops a chain, worst hop 20.9 um), the partition half of
``check-scan-shift`` (9,370 flops probed, on chain definitions traced from this database), ``check-utilization``
(52.7%) and ``check-slvt-share`` (8.9%), all PASS. ``make handoff-cam`` wrote the partition's 16 hand-off files from it.
The picture ``runs/lcp_cam_final.png`` is this database.

``signoff run signoff/lcp_cam.toml -j 3 --release`` on the same database, at commit ``cd191fc``, applied the release
bars and compared its figures with the recorded row (67 minutes, 9.6 GB)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lcp_cam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the partition's release verdict on the database in the build folder. A release run of ``make signoff`` from a
clean checkout, which rebuilds both levels, has not been made, since the top is not signed off.
