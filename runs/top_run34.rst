Top on the sixth partition pass, runs 33 and 34
================================================

Run 32 (``runs/top_run32.rst``) missed sign-off on setup, hold, clock slew and slew. Each miss was traced on its
databases before the flow was changed, the changes were tried on run 33, a top on the fifth partition pass's views
(kept in ``build/lcp_cam/views_p5``, 6 threads, beside the sixth partition pass), and run 34 laid the top out on the
sixth pass's views, the partition's final ones. Timing figures of both levels rest on the SRAM's typical-only view and
are estimates.

Causes on run 32
----------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause, as read on run 32's databases
   * - setup -103.2 ps at SS, ``pt_tvalid`` into ``u_ingress.skid_word``
     - The change order's start read no miss on that path. Its hold repair put ``hold20203`` before the AND of
       ``pt_tvalid`` and ``hold20204`` (BUFx2) after it, driving 23 loads. Hold repair times the nets that it makes with
       their pins' load alone, since the session's parasitics are the extracted ones; routed, the net read 24.1 fF
       and 189.3 ps of slew, and the BUFx2 103.6 ps of delay.
   * - hold -9.0 ps at FF, 43 scan hops in merge node 3
     - The change order split 20 of merge node 3's entry gates on the extracted wires (55.0 to 61.6 ps at TT), so the
       registers behind the second gates were first clocked through routed wires after hold repair.
   * - clock slew 65.1 ps at TT, ``g_buffer[0].g_entry[0]...word[27]``
     - Behind one of those second gates.
   * - 18 slew overruns at SS
     - The net under ``clkbuf_1_1__f_clk_tap_3_regs`` fed 30 leaf buffers over 138 um of column 3's east strip. The
       tree stage read 346.7 ps at their inputs, and the change order's strongest driver (BUFx24, SL) left it 123.7 ps
       over the limit of 320 ps.
   * - flat timing, setup -175.4 ps at SS
     - The flat session counted the top's port budgets from the mean clock arrival of all 82,859 registers of both
       levels (693.8 ps at SS), while sign-off times the top with the partitions as blocks and counts from the top's
       8,195 (623.2 ps). With the top's own reference the flat check read run 32 as sign-off did: setup -103.2 ps,
       hold -9.0 ps.
   * - scan shift probe, 4,096 flops one position late
     - A model fault, not a netlist one: the flops were those behind the line buffer's 64 clock gates in ``u_cam0`` and
       ``u_cam4``. The partition is built as a separate Verilator block whose first evaluation can see a random value
       on its own ``clk`` port, so a gated clock inside rose at time 0 and the flops behind it counted an extra edge.
       Which partitions are hit changes with the seed (seed 2: none). No shift edge comes before 5 ns.

Changes
-------

- The tree stage times TT too, cuts each clock gate whose registers spread over 40 um at the widest gap between them,
  strengthens or splits the gates whose registers read over 45 ps at TT on estimated wires, and splits each clock net
  above the leaves whose sinks read over 250 ps at SS (``flow/lcp_top/cts.tcl``).
- The change order follows each round of hold repair with the wire estimate of its new nets and, while setup misses
  its 10 ps margin at SS, with setup repair by sizing, for at most three rounds; it sizes up or splits every clock
  buffer whose clock pins read over 50 ps at TT (``flow/lcp_top/eco.tcl``).
- Global placement takes a max_phi_coef of 1.02: at 1.03 it diverged on the sixth pass's views (GPL-0307 at iteration
  440, the bus2 region at an overflow of 0.070).
- The flat timing check counts the top's port budgets from the top's own registers (``checks/flat_load.tcl``), and the
  scan shift model ignores a clock edge at time 0 (``checks/scan_shift/cells_seq.v``).

Run 33, on the fifth pass's views
---------------------------------

The flow of commit 2209cb5 (tree stage and change order rounds, before the gap cut and the clock buffer pass):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 33 (flow's own timing, setup at SS, hold at FF)
   * - placement
     - setup +42.2 ps, hold +14.6 ps
   * - clock tree
     - 20 entry gates of merge node 3 split (50.2 to 56.2 ps at TT before), the column 3 net split (327.9 ps at SS,
       150.7 um); setup -1.6 ps, hold -1.4 ps after 3,098 hold buffers; no clk pin over the slew limit
   * - global route
     - setup -166.2 ps (scan outputs, repeated by the change order), hold +2.0 ps after 605 hold buffers
   * - detailed route
     - 13,431 to 0 violations in 7 rounds, 39 minutes, peak 15.5 GB
   * - change order
     - start: setup -29.0 ps, hold -31.8 ps; 4 gates split again (50.9 to 77.8 ps at TT); hold round 1: 1,287 hold
       buffers, setup -1.8 ps, hold +10.0 ps; round 2 after sizing: setup +13.8 ps; every net routed again, 57 minutes
       (one violation for 41 rounds, then 0)
   * - final stage
     - setup -0.8 ps (``dep_tready``), hold -4.3 ps

``signoff run signoff/lcp_top.toml --only timing`` with ``-D cam_views=build/lcp_cam/views_p5``: setup met in every
mode at every corner; hold -4.3 ps at FF on 4 scan hops of merge node 3's buffer 0, behind the gates that the change
order split again; clock slew 72.2 ps at TT at ``g_merge[3].u_merge.write_pointer[0]/CLK``, on the leaf where the
change order had hung those second gates; no pin over the slew limit. Those gates had 8 registers over 90 um (one
register 75 um east of the rest), which the tree stage's halving by count had left, and which led to the gap cut and
the clock buffer pass above.

Run 34, on the sixth pass's views
---------------------------------

The flow of commit 5951246, in a separate build folder (6 threads, beside the partition's sign-off and CI):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 34 (flow's own timing, setup at SS, hold at FF)
   * - placement
     - max_phi_coef 1.02 (1.03 diverged, above); setup +21.3 ps, hold +14.8 ps
   * - clock tree
     - 35 gates cut at the widest gap between their registers, none over 45 ps at TT after it, the column 3 net split
       (310.8 ps at SS, 149.6 um); setup +5.4 ps, hold -1.7 ps after 2,896 hold buffers
   * - global route
     - overflow 1,020 after 30 rounds; setup -120.1 ps (scan outputs, repeated by the change order), hold +2.0 ps
       after 511 hold buffers
   * - detailed route
     - 14,078, 1,597, 866, 79, 4, 3, 3 and 0 violations, 40 minutes, peak 15.4 GB
   * - change order
     - start: setup -42.4 ps, hold -36.4 ps; 26 clock delay buffers before port registers, no gate over 50 ps at TT,
       4 clock buffers sized up and split for slew at TT (``clkbuf_leaf_1_clk_tap_3_regs`` at 169.7 ps), 161 drivers
       sized for slew, 19 repeaters; hold round 1: 2,961 hold buffers, setup +14.1 ps, hold +10.0 ps; every net routed
       again, 14,475 to 0 violations in 8 rounds, 34 minutes, peak 18.0 GB
   * - final stage
     - setup -4.8 ps (the core reset synchronizer into merge entries), hold -39.9 ps (scan hops of merge node 3's
       buffer 0)

The hold misses sit between entry registers of merge node 3's buffer 0 whose gates hang on the two halves of the
split leaf: on ``g_entry[2].word[33]`` to ``g_entry[1].word[62]`` the launch clock arrives at 378.2 ps at FF and the
capture clock at 492.3 ps. The tree stage's gap cut hangs each new gate on the leaf of the gate that it cuts, so that
leaf reached gates 88 um away (169.7 ps at TT on the routed wires). The change order then moved half its sinks to a
new buffer placed among them and fed from the leaf's own input net, which it extends by the way to that buffer. It
estimates only the nets that it makes, so hold repair did not see the later clock of the new buffer's registers.
Two mends follow, neither run: the gap cut should hang each new gate on the leaf of its nearest register, as the tree
stage hangs gates, and the change order should estimate every net whose pins it changes.

Sign-off and project checks
---------------------------

``signoff run signoff/lcp_top.toml -j 10 --record`` on run 34's final database, in the separate build folder, with
the sixth partition pass's sign-off run copied beside it for ``levels`` (62 minutes): SIGNOFF OPEN, 27 checks pass,
``slack`` open; ``lock`` was not applicable there (no locked limits beside that folder) and passes in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 32
     - Run 34
   * - setup at SS, ``func`` and ``mbist``
     - -103.2 ps, 47 endpoints (``pt_tvalid``)
     - -4.8 ps, 20 endpoints (``u_core_reset_sync.stage2`` into ``u_regs.coefficient``)
   * - hold, worst mode
     - -9.0 ps at FF, 43 endpoints; -0.7 ps at TT
     - -39.9 ps at FF, 271 endpoints; -27.5 ps at TT, 139; -7.4 ps at SS, 11
   * - ``clocks``
     - fails, 65.1 ps of clock slew at TT
     - passes: 40.9 ps at TT, ``clk`` port skew 38.8 ps at SS
   * - ``electrical``
     - fails, 18 pins at SS
     - passes, worst slew 0.264 ns at TT
   * - ``ir``
     - VDD 0.82%, VSS 0.67%
     - VDD 1.63%, VSS 1.46% (limit 2%)
   * - ``drc``, ``lvs``, ``routing``, ``gatesim``, logic group
     - pass
     - pass
   * - mutants
     - 26 of 30, 18 of 20 (CI)
     - 26 of 30, 18 of 20

The project's checks on the final databases and netlists of run 34 and the sixth pass (``make scan-definitions
check-scan-chains check-scan-shift check-reset-x check-mbist-sim handoff``, then ``make -k checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-chains``
     - PASS; 32 chains of 2,598 to 2,600 flops, 33 lockup latches at the top, 1 in the partition
   * - ``check-scan-shift``
     - PASS at both levels; 83,179 flops probed at the top and 9,371 in the partition, none out of place
   * - ``check-reset-x``, ``check-mbist-sim``
     - PASS; the memory test takes 15,010 cycles, every planted fault found where planted
   * - ``check-flat-timing``
     - FAIL in 8 of 8 sessions, on the paths of ``slack``: setup -4.8 ps at SS, hold -39.9 ps at FF and -7.4 ps at SS
   * - ``check-views``
     - PASS at both levels and every corner: each hand-off view equals the view written again without a driver
   * - ``check-latency``, ``check-slvt-share`` (top 18.2%), ``check-utilization``, ``check-channels``,
       ``check-tdo-reading``, ``check-status-lead``
     - PASS
   * - ``check-views-selftest``
     - PASS after a fix of its own target (its first run could not read the bad view and was refused for that)

Not run: a change order on run 34 for its hold and setup misses, and the two mends named above; the top is not
signed off. The layout picture is ``runs/lcp_top_final.png``.
