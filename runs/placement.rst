First placement of both levels
==============================

Both levels were synthesized, scan-swapped, floorplanned, gridded and placed with ``make place-cam`` and the
top's stages, at SS with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty, clocks still ideal. Every
figure rests on the SRAM's typical-only view and is an estimate.

Partition
---------

The partition placed at 148.4 x 192.5 um and 49% utilization, 52,974 cells with 9.0% SLVT. The flow's closing
line::

    flow: place worst setup slack at ss -11.7 ps, tns -160.9 ps, worst hold slack at ff -12.6 ps

The worst paths are the same-pixel insert loop: SRAM read data (240 ps with the 10% derate), the bank select, the
16-bit depth compare as a ripple of MAJ cells, the layer select and the collar's write data flop, 953 ps in all. This
meets the aim of -50 ps at placement. Comparing the depth against each bank's read data ahead of the bank select
would take about 75 ps off this loop, if the tree and wires later need it. Two runs from the same inputs gave the same
figures.

Top
---

The first top placement read a worst setup slack of -3,496 ps. The paths ended at the partitions' ``mbist_run``
pins, and the report showed::

    -4043.7 -3073.7   macro clock tree delay

The partition's timing view had been written from the placed block, whose clock net is still unbuffered, so 4 ns
of clock delay went into every arc. The views are now written after a clock tree is built in the view session
(latency 345 to 490 ps at SS), with a sharp input edge in place of the SDC's driving cell. The top then placed at
664.6 x 405.3 um with 39,837 cells, 24.0% of them SLVT::

    flow: place worst setup slack at ss -95.4 ps, tns -129.9 ps, worst hold slack at ff -90.5 ps

Only three endpoints miss, all in the ingress half-plane products, from the input word register to the second
partial-product stage. The path is dominated by wires: about 600 ps of its 1,030 ps are net delay between buffers,
because the ingress's 14,000 cells spread along the 405 um west strip. A second ``repair_timing`` pass on the placed
database gave -79.7 ps, so the fix belongs in the RTL or the floorplan: a copy of the input word register for each
row of cameras, or a region that keeps the ingress near the west edge's center. It is listed in ``signoff/pending``.
Hold is not judged until the clock trees are built.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - first views (unbuffered clock)
     - lcp_top
     - -3,496
     - -1,738,328
     - 25.2%
   * - views with a clock tree
     - lcp_top
     - -95.4
     - -129.9
     - 24.0%
   * - second repair pass
     - lcp_top
     - -79.7
     - -113.9
     - not measured

Ingress copies
--------------

The ingress now keeps one copy of the point position for each camera (``point_copy``, 224 flops), so that each copy
drives the two adder trees of its camera. Synthesis keeps registers named ``*_copy`` apart, which it would otherwise
merge. The top was placed on the partition's clock-tree views (``make place-top CAM_VIEWS=cts``), so the figures
rest on the partition's estimated parasitics.

With the copies loaded under the same enable as the input word, the worst path moved to the enable itself:

.. code-block:: text

   u_ingress.point_copy[138]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.81 1010.99  -65.18 (VIOLATED)
   Startpoint: pt_tvalid (input port clocked by clk)

``pt_tvalid`` arrives 450 ps into the cycle and its enable had to reach 288 flops along the strip. Stage 2 takes the
copies' products only with ``input_valid``, so the copies now load whenever stage 1 is free, without ``pt_tvalid``.
The scan ports in ``func`` were budgeted at the tester's 4 ns in the first of these runs, which the chains' last flops
cannot meet at 1 GHz, and are now budgeted within the core period.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - copies under the input word's enable
     - lcp_top
     - -65.2
     - not recorded
     - not recorded
   * - copies loaded whenever stage 1 is free
     - lcp_top
     - +109.0
     - 0
     - 27.7%

The last run has 39,042 placed cells of the top's own.
