Runs
====

Each row is a run that decided something. Slack is at SS, hold at FF, with ideal clocks before the clock tree.
Routed figures are signoff's, from its worst mode; the partition's rest on the SRAM's typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - lcp_cam
     - synthesis
     -
     -
     -
     -
     -
     - 13,078 um2 with SRAMs, 56,586 cells
     - synthesis.rst
   * - first placement
     - lcp_cam
     - placement
     - -11.7
     - -160.9
     - -12.6
     - not routed
     - not routed
     - 148.4 x 192.5 um die, 49%
     - placement.rst
   * - first placement, unbuffered views
     - lcp_top
     - placement
     - -3,496
     - -1,738,328
     - -4,011
     - not routed
     - not routed
     - 664.6 x 405.3 um die
     - placement.rst
   * - placement with clock-tree views
     - lcp_top
     - placement
     - -95.4
     - -129.9
     - -90.5
     - not routed
     - not routed
     - 664.6 x 405.3 um die
     - placement.rst
   * - clock tree on clock-tree views
     - lcp_top
     - clock tree
     - -547.6
     -
     - -184.3
     - not converged after 28 of 50 rounds
     - not routed
     - 664.6 x 405.3 um die
     - top_clock_tree.rst
   * - first routed partition
     - lcp_cam
     - GDS, signoff
     - met
     -
     - -150
     - 0
     - 3,200 routing markers, 870 deck markers (patches lost)
     - 51.9%, 60,380 cells
     - routing.rst
   * - second routed partition
     - lcp_cam
     - GDS, signoff
     - -8.0
     - -31.5
     - -4.9
     - 0
     - 0
     - 51.4%, 63,973 cells
     - second_partition.rst
   * - top routed on the partition's abstract
     - lcp_top
     - detailed routing, one round
     - -231.5 (after the tree)
     - -8,006.8
     - -108.5
     - 38,229
     - 104,193 router violations
     - 664.5 x 405.0 um die, 51,254 cells
     - top_route.rst
   * - port registers and scan order, top rebuilt to the scan stage
     - lcp_top
     - scan stitching
     - -250.5
     - -1,570.7
     - 11.3
     - not routed
     - not routed
     - 664.5 x 405.0 um die, 54,692 instances
     - top_scan_order.rst
   * - regions, trunks and clock trunk
     - lcp_top
     - clock tree, global route of two rounds
     - -260.5 (after the tree)
     - -20,209.2
     - -158.7, 3,695 hold buffers
     - 468,792 after two rounds
     - not routed
     - 681.5 x 405.0 um die
     - top_regions.rst
   * - run 4: one box per region, uniform density
     - lcp_top
     - global placement, stopped (GPL-0307)
     -
     -
     -
     - not routed
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 5: merge cores in the center channel, buffers in the column channels
     - lcp_top
     - clock tree, global route of two rounds
     - 0.0 (after the tree)
     - 0.0
     - -13.4, 8,857 hold buffers
     - 53,166 after two rounds
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 6: as 5, uniform density
     - lcp_top
     - placement, global route of two rounds
     - +2.2
     - 0.0
     - 14.8
     - 132,560 after two rounds, placed
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 7: merge cores in the column channels
     - lcp_top
     - global placement, stopped (GPL-0307)
     -
     -
     -
     - not routed
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 8: as 7, bus stages unfenced
     - lcp_top
     - global placement, stopped (GPL-0307)
     -
     -
     -
     - not routed
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 9: as 7, bus stages with the merge nodes, registers behind leaf buffers
     - lcp_top
     - clock tree
     - -148.7 (after the tree)
     - -22,595.5
     - 11.9, 10,489 hold buffers
     - 98,344 after two rounds, placed
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 10: as 9, uniform density
     - lcp_top
     - placement, global route of two rounds
     - -237.0
     - -49,762.4
     - 14.8
     - 101,642 after two rounds, placed
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 11: as 5, gates in snake order
     - lcp_top
     - clock tree, global route of two rounds
     - 0.0 (after the tree)
     - 0.0
     - 11.9, 8,298 hold buffers
     - 53,309 after two rounds
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - third partition, die area goal, sign-off before the change order
     - lcp_cam
     - detailed routing, full sign-off
     - -13.5
     - -78.9
     - met
     - 0
     - 0 router violations, signoff ``drc`` and ``lvs`` pass
     - 146.232 x 190.080 um die, 52.7%
     - third_partition.rst
   * - third partition after its change order (8 threshold swaps, wiring kept)
     - lcp_cam
     - full sign-off, SIGNOFF PASS
     - +12.4
     - 0
     - +5.1
     - 0
     - signoff ``drc`` and ``lvs`` pass
     - 146.232 x 190.080 um die, 52.7%
     - third_partition.rst
   * - run 14: as 12 (scan ports by each column, trunks, no M7 over the partitions), merge select per input
     - lcp_top
     - clock tree, global route of two rounds
     - -4.1 (after the tree)
     - -5.2
     - -0.7, 3,763 hold buffers
     - 39,411 after two rounds
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 17: as 14, tie cell removed, global placement at max_phi_coef 1.03
     - lcp_top
     - detailed routing (stopped; 17 M6 shorts after 45 rounds when routed again)
     - +3.8 (after the tree); -59.9 on the global route
     - 0.0; -4,035.1
     - -1.1, 2,624 hold buffers; -52.3 on the global route
     - 3,510 after two rounds, 2,076 after 30
     - 17 router violations
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 19: trunks off the crossings, repair off the clock networks, gates of crowded leaves on their own
       buffers, a tenth of M6 held back
     - lcp_top
     - detailed routing, final stage without the change order, sign-off in three parts (not whole)
     - -14.6
     - signoff's worst mode: 4 endpoints, -43.2 in all
     - -45.8 (630 endpoints)
     - 2,333 after two rounds, 2,220 after 30
     - 0 router violations; signoff ``lvs``, ``routing`` and ``drc`` pass
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 19's change order (not in the final path)
     - lcp_top
     - change order on the routed database, final stage
     - -130.4 (flow's own)
     - -3,140.3
     - -9.8, 574 hold buffers
     - kept (incremental)
     - 0 router violations
     - 672.9 x 400.1 um die
     - top_regions.rst

   * - run 19's change order with run 21's neighbour rule (trial)
     - lcp_top
     - change order on the routed database, final stage
     - -166.5 (flow's own)
     - -4,011.3
     - -8.7, 574 hold buffers
     - kept (incremental)
     - 0 router violations
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 21: meshes at a third of M8 and M9, channel edge rails reached, split gates' enables repaired, point
       registers behind delay chains sized on estimated wires
     - lcp_top
     - detailed routing, final stage without the change order, sign-off ``--only timing,layout``
     - -105.9
     - signoff's worst mode: 124 endpoints, -2,588 in all
     - -23.8 (385 endpoints)
     - 1,074 after 30 rounds
     - 0 router violations; signoff ``routing`` passes
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 22: point registers balanced on the global route
     - lcp_top
     - global routing
     - -107.9 on the global route
     - -10,372.6
     - -51.3 on the global route
     - 1,599 after 30 rounds
     - not routed
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 23: every clk port register balanced on the global route, scan segments ending on ungated flops, M7
       straps between those over the partitions, nets over 40 loads split at the tree, hold repaired on the global
       route
     - lcp_top
     - detailed routing, final stage without the change order, sign-off ``--only timing`` and ``--only ir``
     - -110.2
     - signoff's worst mode: 144 endpoints, -6,050 in all
     - -33.4 (255 endpoints)
     - 1,607 after 30 rounds
     - 26 router violations (M6 shorts) after 64 rounds
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 24: the clk data ports' hold left to the global route, port registers balanced as sign-off measures them
     - lcp_top
     - detailed routing, final stage without the change order, sign-off ``--only timing``
     - -70.0
     - signoff's worst mode: 120 endpoints, -3,167 in all
     - -6.5 (40 endpoints)
     - 1,357 after 30 rounds
     - 20 router violations (M6 shorts)
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 25: run 24 with the tree's nets split to at most 60 um
     - lcp_top
     - detailed routing, final stage without the change order, sign-off ``--only timing``
     - -58.9
     - signoff's worst mode: 80 endpoints, -1,312 in all
     - -30.3 (290 endpoints)
     - 2,161 after 30 rounds
     - 25 router violations (M6 shorts)
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 26: global route keeping 15% of M4 and M5 and none of M6, only leaf clock nets split
     - lcp_top
     - detailed routing, final stage without the change order, sign-off ``--only timing,layout`` and ``--only
       drc,lvs``
     - -48.3
     - signoff's worst mode: 72 endpoints, -676 in all
     - -18.1 (156 endpoints)
     - 886 after 30 rounds
     - 0 router violations after 12 rounds; signoff ``routing`` and ``lvs`` pass
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 27: run 26 with M3 kept at 20% and M4, M5 and M7 at 10% in global routing
     - lcp_top
     - detailed routing, final stage, sign-off ``--only timing``
     - -42.2
     - signoff's worst mode: 85 endpoints, -964 in all
     - -17.9 (119 endpoints)
     - 838 after 30 rounds
     - 0 router violations after 22 rounds
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 28: run 26's routed database through the change order (port registers' clock delays, gates to SL or
       ICGx5, ``repair_design``, every net routed again)
     - lcp_top
     - change order and detailed routing, final stage, sign-off ``--only timing``
     - -35.1
     - signoff's worst mode: 5 endpoints, -75 in all
     - -17.9 (13 endpoints)
     - (run 26's)
     - 0 router violations after 12 rounds
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 29: run 28's change order with driver sizing, repeaters along routes and split gates in place of
       ``repair_design`` and ``ICGx5``
     - lcp_top
     - change order and detailed routing, final stage, sign-off ``--only timing``, ``--only layout``, ``--only lvs``
     - met
     - signoff's worst mode: 0 endpoints
     - -3.9 (82 endpoints)
     - (run 26's)
     - 0 router violations after 5 rounds; signoff ``routing`` and ``lvs`` pass
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 30: run 29's change order with new nets' estimated wire, slew at every corner and at drivers, 15% slew
       and 10 ps hold margins, registers' far loads isolated
     - lcp_top
     - change order and detailed routing, final stage, sign-off ``--only timing``, ``--only layout``
     - -16.9
     - signoff's worst mode: 6 endpoints, -43 in all
     - -29.6 (12 endpoints)
     - (run 26's)
     - 0 router violations after 18 rounds; signoff ``routing`` passes
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - run 31: run 30 with the register's near loads on a new net, hold repair kept off the setup margin, delayed
       registers given the boundary's hold uncertainty
     - lcp_top
     - change order and detailed routing, final stage, sign-off ``--only timing``, ``--only lvs``, logic group
     - met
     - signoff's worst mode: 0 endpoints
     - -2.1 (3 endpoints)
     - (run 26's)
     - 0 router violations after 8 rounds; signoff ``lvs`` passes
     - 672.9 x 400.1 um die
     - top_regions.rst
   * - fourth partition, RTL of b9d4e81, first attempt
     - lcp_cam
     - detailed routing; change order stopped in detailed routing (DRT-1231, three times)
     - +0.9 (flow's extraction)
     - 0
     - -1.7 with the ports' extra 10 ps
     - 0
     - 0 router violations before the change order
     - 146.232 x 190.080 um die
     - fourth_partition.rst
   * - fourth partition, slew repaired with a 15% margin on the final global route (1 threshold swap)
     - lcp_cam
     - full sign-off, 27 checks pass, ``ir`` fails
     - +10.7
     - 0
     - +6.5
     - 0
     - signoff ``drc`` and ``lvs`` pass
     - 146.232 x 190.080 um die, 52.7%
     - fourth_partition.rst
   * - top of the RTL of 1582405 on the partition's clock-tree views
     - lcp_top
     - global route
     - -185.2 (``scan_out`` under the flow's budget)
     - -2,039.7
     - +1.8
     - not read
     - not routed
     - 672.9 x 400.1 um die
     - fourth_partition.rst
   * - top of the RTL of 1582405 on the fourth partition's final views
     - lcp_top
     - global route and its hold session (808 hold buffers)
     - -200.2 (``scan_out`` under the flow's budget)
     - -2,954.3
     - +1.4
     - 791
     - not routed
     - 672.9 x 400.1 um die
     - fourth_partition.rst
   * - fifth partition, rail-end keep-outs beside the SRAMs, hold mended by threshold swaps (7 swaps)
     - lcp_cam
     - full sign-off, SIGNOFF PASS
     - +12.5
     - 0
     - +2.6
     - 0
     - signoff ``drc`` and ``lvs`` pass
     - 146.232 x 190.080 um die, 52.7%
     - fifth_partition.rst
   * - run 32, top of the RTL of 1582405 on the fourth partition's views, change order and its routing
     - lcp_top
     - final and GDS, sign-off in parts
     - -103.2 (``pt_tvalid`` through the change order's hold buffers)
     - -2,125 (47 endpoints, sign-off's sum)
     - -9.0
     - 791 on the global route, resolved by detailed routing
     - 0 router violations, signoff ``drc`` and ``lvs`` pass
     - 672.9 x 400.1 um die
     - top_run32.rst
   * - sixth partition, RTL of 3af567c (word on the edge after the run bit falls), every net routed again by the
       change order
     - lcp_cam
     - full sign-off, SIGNOFF PASS
     - +17.9
     - 0
     - +5.0
     - 0
     - signoff ``drc`` and ``lvs`` pass
     - 146.232 x 190.080 um die, 52.6%
     - sixth_partition.rst
   * - run 33, top on the fifth partition's views, tree-stage gate splits and change order rounds
     - lcp_top
     - final, sign-off ``--only timing``
     - setup met
     - 0
     - -4.3
     - not read
     - 0 router violations
     - 672.9 x 400.1 um die
     - top_run34.rst
   * - run 34, top on the sixth partition's views, gap cut of clock gates, clock buffer pass of the change order
     - lcp_top
     - final and GDS, one whole sign-off run, SIGNOFF OPEN (``slack``)
     - -4.8
     - -49.6 (20 endpoints)
     - -39.9
     - 1,020 on the global route, resolved by detailed routing
     - 0 router violations, signoff ``drc`` and ``lvs`` pass
     - 672.9 x 400.1 um die
     - top_run34.rst

   * - run 35, top on the sixth partition's views, cut gates on their nearest register's leaf, estimates of changed
       nets in the change order, trim on the change order's extraction
     - lcp_top
     - final and GDS, one whole sign-off run, SIGNOFF PASS
     - +13.4
     - 0
     - +3.6
     - 1,506 on the global route, resolved by detailed routing
     - 0 router violations, signoff ``drc`` and ``lvs`` pass
     - 672.9 x 400.1 um die
     - top_run35.rst

The protocol models are recorded in models.rst. The layout pictures are ``lcp_cam_place.png``,
``lcp_top_place.png`` and ``lcp_top_final.png`` (run 35's routed top), copied by ``make runs-pictures``, and
``lcp_cam_final.png`` (the sixth partition pass).
