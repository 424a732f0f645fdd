Sixth routed partition
======================

The partition was laid out again from synthesis (``make abstract-cam gds-cam``, 8 threads) on the RTL of commit
3af567c, which takes a word that reaches the partition on the edge after the one that samples its run bit low
(bench run ``fall_edge``), with the flow of commit 1f344ec. Timing figures rest on the SRAM's typical-only view and
are estimates.

Change order
------------

The routed database read setup +19.4 ps and hold +5.5 ps at the change order's start, and one net over the cell
libraries' slew limit at SS: eight loads of ``place4163`` (BUFx10) at up to 323.1 ps against 320 ps. Its first
attempt put a buffer on that net, and detailed routing of the changed nets stopped on pins without access point at
flops that the change did not touch (DRT-1231), at ``u_insert.write_result[4]/SE`` and then, with that scan enable
net taken up, at ``u_retire.u_output.entry[305]/SE``, as on the fifth pass. It was stopped in its third attempt.
The change order (``flow/lcp_cam/eco.tcl``) now swaps the driver of such a net to a faster flavour first, which keeps
the wiring, and routes every net again from the guides once a cell is new::

    flow: place4163 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL, worst slew +19.1 -> +17.2 ps about the limit less the margin
    flow: 1 drivers swapped to faster flavours for slew
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    flow: wires of all 58614 routed nets taken up, to route the level again

The swap alone did not bring the net under the limit less the 5% margin, so the buffer stayed, and every net was
routed again: 14,767, 1,767, 968, 28, 1, 1 and 0 violations in 28.3 minutes, peak 23.6 GB.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass
     - Sixth pass (flow's own timing, setup at SS, hold at FF)
   * - synthesis
     - not run (RTL of b9d4e81)
     - 54,156 cells
   * - placement
     - setup -2.6 ps, hold -11.8 ps
     - setup +4.7 ps, hold -11.7 ps
   * - clock tree
     - setup +3.8 ps, hold +11.2 ps after 4,286 hold buffers
     - setup -1.6 ps, hold +8.1 ps after 4,173 hold buffers
   * - global route
     - overflow 0, setup -7.0 ps, hold +5.5 ps after 242 hold buffers
     - overflow 0, setup -17.8 ps, hold +2.9 ps after 386 hold buffers
   * - detailed route
     - 15,241 to 0 violations in 7 rounds, 27.7 minutes, peak 22.1 GB
     - 14,819, 1,770, 1,045, 36 and 0 violations, 25.4 minutes, peak 22.0 GB
   * - change order and final stage
     - 7 threshold swaps; final setup +12.5 ps, hold +2.6 ps
     - 1 slew swap and 1 buffer, every net routed again; final setup +17.9 ps, hold +7.2 ps

Sign-off
--------

``signoff run signoff/lcp_cam.toml -j 3 --record`` on the final database (figures in ``runs/signoff.csv``), beside
the top's placement: SIGNOFF PASS, 28 checks, in 29.7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Sixth pass
   * - setup slack, worst mode at SS (estimate)
     - +12.5 ps
     - +17.9 ps
   * - hold slack, worst mode and corner (estimate)
     - +2.6 ps
     - +5.0 ps
   * - port skew of ``clk`` at SS
     - 40.4 ps
     - 25.5 ps (limit 50)
   * - worst clock slew at TT
     - 25.4 ps
     - 24.3 ps
   * - IR drop
     - VDD 0.22%, VSS 0.24%
     - VDD 0.25%, VSS 0.22% (limit 0.4%)
   * - power
     - 50.72 mW
     - 50.64 mW
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - cells at synthesis, placed
     - 54,422, 58,751
     - 54,148, 58,644
   * - utilization (sign-off's count)
     - 52.7%
     - 52.6%

``make handoff-cam`` then wrote the partition's hand-off files from this pass. The project's checks of the partition
alone on its final database: ``check-utilization`` 52.6% (within 53%), ``check-slvt-share`` 10.2% SLVT, and
``check-scan-chains`` 4 chains with the worst hop 21.9 um (chain 0, position 373; limit 25 um), all PASS.
