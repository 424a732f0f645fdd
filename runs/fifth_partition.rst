Fifth routed partition
======================

The partition was laid out again from placement (``make final-cam gds-cam abstract-cam``, 8 threads) on the RTL of
commit b9d4e81, the same netlist as the fourth pass (``runs/fourth_partition.rst``), with the flow of commit 135ceef
(the next flow commit rewrites only comments of ``flow/lcp_cam/place.tcl`` and ``flow/lcp_cam/eco.tcl``, so a rebuild
runs the pass again from placement; it was not run again). Synthesis, floorplan and power grid were not run again:
their inputs' content is unchanged. Timing figures rest on
the SRAM's typical-only view and are estimates.

Rail-end keep-outs
------------------

The fourth pass failed ``ir`` at one BUFx16f clock buffer (``clkbuf_5_9__f_clk_regs``) at the east end of a row cut
by SRAM bank 2's halo. The power grid of that pass, read from its database:

- the rows beside an SRAM end at the halo, 1.0 um from the SRAM, and the M5 straps (VSS and VDD pairs every 2.7 um)
  that fall inside the halo meet no rail, so each row end overhangs its last M2 to M5 via;
- the overhangs beside the eight SRAM edges are 0.1 to 2.6 um (VSS) long; the longest are at the west edges of banks
  2 and 6 (last straps at x 79.08 to 79.39 um, rows end at x 81.81 um) and banks 3 and 7 (2.2 to 2.5 um);
- sign-off's drop fell off along that row, 3.5 mV at the buffer (x 81.1 um) and 2.6 mV at x 80.3 um; away from the
  SRAMs' west edges the worst cell read 1.57 mV, and the core's east edge (an overhang of 1.7 um) 0.68 mV.

A cell at the end of an overhang of length L drops as much as a cell midway between two straps 4L apart. Placement
(``flow/lcp_cam/place.tcl``) therefore blocks each row end beside an SRAM beyond 0.7 um past the outer edge of its
last VDD and VSS straps, leaving the fixed tap and end cells out: 12 blockages, 514.4 um2 (1.9% of the core). The
final stage lifts them before fillers. A probe of the placed, clock-tree and global-route databases found no cell
inside a keep-out. The core's own edges are not blocked.

Change order
------------

The change order's start read setup -3.1 ps and hold -2.6 ps at FF, the hold miss under the ports' 10 ps extra on
``mbist_run`` into ``u_mbist.run`` through an L-flavour input buffer. Its first attempt put in one hold buffer, and
detailed routing then stopped on pins without access point at untouched line buffer flops (DRT-1231), on
``stage[1358]`` and then ``stage[1768]``, each after a pass over the whole block, as on the fourth pass's first
attempt. It was stopped. The change order (``flow/lcp_cam/eco.tcl``) now first swaps the cells of each failing hold
path to the R flavour while every setup path through them keeps the 10 ps margin::

    flow: input4445 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R for hold at u_mbist.run$_SDFF_PN0_/D, setup through it 281.8 ps
    flow: hold at u_mbist.run$_SDFF_PN0_/D 1.4 ps after swaps
    flow: 1 threshold swaps for hold
    flow: 7 cells swapped to masters of the same shapes, 0 cells new or resized
    flow: wrote build/lcp_cam/eco.odb with 7 swaps and the routed wiring

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Fifth pass (flow's own timing, setup at SS, hold at FF)
   * - placement
     - setup +2.1 ps, hold -12.3 ps
     - setup -2.6 ps, hold -11.8 ps, 50% placed utilization
   * - scan
     - 4 chains of 2,343 flops, 1 lockup latch
     - 4 chains of 2,343 flops, 3 lockup latches (stitching's count on the new placement)
   * - clock tree
     - setup +3.9 ps, hold +6.6 ps after 4,216 hold buffers
     - setup +3.8 ps, hold +11.2 ps after 4,286 hold buffers
   * - global route
     - overflow 0, setup -22.5 ps, hold +12.4 ps after 285 hold buffers
     - overflow 0, setup -7.0 ps, hold +5.5 ps after 242 hold buffers, no slew overrun
   * - detailed route
     - 14,885, 1,672, 1,069, 20 and 0 violations, 28 minutes, peak 22.0 GB
     - 15,241, 1,894, 1,039, 25, 1, 1 and 0 violations, 27.7 minutes, peak 22.1 GB
   * - change order and final stage
     - 1 threshold swap; final setup +10.7 ps, hold +6.5 ps
     - 7 threshold swaps (6 for setup, 1 for hold); final setup +12.5 ps, hold +2.6 ps

From placement to the views the pass took 86 minutes at 8 threads, beside the top's routing at 6 threads, the stopped
first change order included.

Sign-off
--------

``signoff run signoff/lcp_cam.toml -j 8 --record`` on the final database (figures in ``runs/signoff.csv``):

    PASS  ir           2 of 2 items passed, 546 s
    PASS  slack        90 of 90 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 981 s
    SIGNOFF PASS lcp_cam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 13 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass
   * - setup, worst mode at SS
     - +10.7 ps
     - +12.5 ps (``func``)
   * - hold, worst mode and corner
     - +6.5 ps
     - +2.6 ps (FF)
   * - clock port skew and clock slew
     - 23.4 ps, 22.8 ps
     - 40.4 ps (limit 50), 25.4 ps
   * - IR drop
     - VDD 0.50%, VSS 0.56% (limit 0.4%)
     - VDD 0.22%, VSS 0.24%, 1.65 mV at ``clkbuf_5_25__f_clk_regs`` (x 90.8 um, y 117.2 um, away from the SRAMs)
   * - power at TT
     - 50.69 mW
     - 50.72 mW
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - ``drc``
     - pass
     - pass (60 of the die's 300 windows as the command draws them)

The first sign-off run of this pass read the same figures and failed ``ir`` only on its pending row: the row
``lcp_cam:ir`` was still in ``signoff/pending`` when the run started, and the command fails a row under which
nothing fails.

Project checks on the final database: ``check-scan-chains`` (2,343 flops in each of the four chains, worst hop
15.3 um, 3 lockup latches), ``check-utilization`` (52.7%) and ``check-slvt-share`` (12.1%), all PASS. ``make
handoff-cam`` wrote the 15 hand-off files from this pass. The partition half of ``check-scan-shift`` on the final
netlist and the chain definitions traced from it probed 9,372 flops, none misplaced. ``make check-reset-x`` found 0
of the partition's 7 control outputs unknown after reset, and ``make check-mbist-sim`` passed with eight copies of
this pass's netlist under run 32's top (``runs/top_run32.rst``).
