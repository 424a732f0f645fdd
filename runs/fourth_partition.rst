Fourth routed partition
=======================

The partition was rebuilt from synthesis (``make final-cam gds-cam abstract-cam``, 8 threads) on the RTL of commit
b9d4e81, which repairs the window and memory test faults: ``m_last`` moves only forward, a run bit of 0 after a
March cancels its result, and the front discards every word that reaches its head from the test start until the run
bit falls, and the words in its FIFO when the run bit falls that its drain did not admit. Timing figures rest on the
SRAM's typical-only view and are estimates.

Change order and slew
---------------------

The first attempt routed clean, but its change order found one net over the slew limit and one input hold miss
under the ports' extra 10 ps::

    flow: eco_start worst setup slack at ss 0.9 ps, tns 0.0 ps, worst hold slack at ff -1.7 ps
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [ERROR DRT-1231] Pin u_retire.u_line_buffer.stage\[1802\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_retire.u_line_buffer.stage\[1898\]$_DFF_P_/SI does not have access point

The net was ``net3305`` (``place3305``, a BUFx10 with 93 loads), 323 ps at SS on the global route and 370 ps after
detailed routing against the 320 ps limit. The two new buffers sent the block back through detailed routing, which
stopped on pins without access point on untouched line buffer flops three times, each after a pass over the whole
block, so the run was stopped. The change order can only swap thresholds without routing again (third routed
partition, run 6), so the global route stage now leaves it nothing else:

- It repairs slew and capacitance with a 15% margin (``groute_slew_margin_pct`` in ``flow/lcp_cam/groute.tcl``).
  With the margin alone the net stayed at 323 ps, and so it did with a second repair after setup repair. A
  ``repair_design`` on the saved database found it, so the final global route had taken the net along a longer path
  than the repair saw. The stage therefore repairs once more on the final global route.
- It repairs hold with the change order's 10 ps extra at the inputs timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - This run
   * - slew overruns on the global route, at SS
     - 8 pins of ``net3305``, worst 323.2 ps
     - none
   * - change order start (flow's extraction)
     - setup +0.9 ps, hold -1.7 ps at FF with the ports' extra
     - setup +0.5 ps, hold +6.5 ps
   * - change order
     - 1 slew buffer, 1 hold buffer, 2 threshold swaps, stopped in detailed routing
     - 1 threshold swap, wiring kept

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's own timing, setup at SS, hold at FF)
   * - synthesis
     - 54,430 cells (third pass: 53,971)
   * - placement
     - setup +2.1 ps, hold -12.3 ps, 50% placed utilization
   * - scan
     - 4 chains of 2,343 flops, 1 lockup latch
   * - clock tree
     - setup +3.9 ps, hold +6.6 ps after 4,216 hold buffers
   * - global route
     - overflow 0, setup -22.5 ps, hold +12.4 ps after 285 hold buffers, no slew overrun
   * - detailed route
     - 14,885, 1,672, 1,069, 20 and 0 violations, 28 minutes, peak 22.0 GB
   * - change order and final stage
     - 1 threshold swap; final setup +10.7 ps, hold +6.5 ps

The project's checks on the final database: ``check-scan-chains`` (2,343 flops in each of the four chains, worst hop
14.9 um, one lockup latch), ``check-utilization`` (52.7%) and ``check-slvt-share`` (12.1%), all PASS. The partition
half of ``check-scan-shift`` on the final netlist and the chain definitions that ``make handoff-cam`` traced from it
probed 9,372 flops, none misplaced (SCAN SHIFT PASS). ``make check-reset-x`` found 0 of the partition's 7 control
outputs unknown after reset, and failed as a whole because the top has no final netlist. ``make check-latency`` on the
RTL: 22 cycles (top 8, partition 14) against 24, PASS.

Top at its scan stage
---------------------

The top of the same RTL (commit 1582405) was taken through its clock tree and global route on the partition's
clock-tree views (``CAM_VIEWS=cts``), to see the flow through with the new memory test control. Its chains hold 2,599
or 2,600 flops (2,343 in the partition and 256 or 257 at the top), with 33 lockup latches at the top. The clock tree
stage read setup +3.4 ps at SS and hold -22.0 ps at FF before the global route's hold repair, and the global route
setup -185.2 ps at SS on ``scan_out`` under the flow's 400 ps budget (sign-off's modes give these ports 4 ns in the
scan modes and 0.05 ns in the function modes) and hold +1.8 ps at FF.

On the fourth pass's final views (``make groute-top``, 6 threads) the clock tree stage read setup +1.1 ps and hold
-2.3 ps, and the global route left an overflow of 791 (run 26: 886, which detailed routing resolved) and, after the
hold session's 808 buffers, setup -200.2 ps at SS (TNS -2,954.3 ps, the worst again ``scan_out`` under the flow's
budget) and hold +1.4 ps at FF. The top was not routed: the global route still overflows, and the stages after it
(detailed routing, the change order and its routing) were not run.

Sign-off
--------

``signoff run signoff/lcp_cam.toml -j 6 --record`` on the final database (17 minutes, figures in
``runs/signoff.csv``) passed every check but ``ir``::

    FAIL  ir           0 of 2 items passed, 656 s
            fail drop/VDD: 0.50171 % (at most 0.4), 3.51 mV at clkbuf_5_9__f_clk_regs (81.108, 38.07)
            fail drop/VSS: 0.558 % (at most 0.4), 3.91 mV at clkbuf_5_9__f_clk_regs (81.108, 37.8)
    SIGNOFF FAIL lcp_cam (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (RTL of 2e2b0c5)
     - Fourth pass
   * - setup, worst mode at SS
     - +12.4 ps
     - +10.7 ps (``func``)
   * - hold, worst mode and corner
     - +5.1 ps
     - +6.5 ps (FF)
   * - clock port skew and clock slew
     - 32.3 ps, 23.7 ps at TT
     - 23.4 ps, 22.8 ps
   * - IR drop
     - VDD 0.33%, VSS 0.32%
     - VDD 0.50%, VSS 0.56% (limit 0.4%)
   * - power at TT
     - 50.58 mW
     - 50.69 mW
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - ``drc``
     - pass
     - pass (60 of the die's 300 windows as the command draws them)

The average drop is 0.14 mV. The worst node is the supply pin of ``clkbuf_5_9__f_clk_regs``, a BUFx16f clock buffer
at x 80.5 to 81.7 um and y 37.8 um, and the drop falls off along its row: 0.6965 V at the buffer and 0.6974 V at x 80.3
um. The row ends at x 81.8 um at the halo of SRAM bank 2 (x from 82.8 um). The M5 straps run at x 79.3 um and
82.0 um, so the second one lies past the row's end and the rail's last M2 to M5 via is likely the one at 79.3 um.
The third pass had no clock buffer at such a row end. Not tried: a placement keep-out for clock buffers beside the
SRAM halos, or a strap at each halo edge, which both change the layout from placement on. The timing figures rest on
the SRAM's typical-only view and are estimates.
