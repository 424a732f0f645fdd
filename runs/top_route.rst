Top clock tree and routing
==========================

The top was rebuilt from its floorplan on the views of the routed partition of the previous pass (its abstract is
byte-identical to this pass's partition abstract, and only the timing views differ), with the changes below, and
taken through global and detailed routing. Global routing still overflows, so the routed top is not clean.

Floorplan
---------

Each partition's position is now snapped down to the 0.054 um site grid and the 0.27 um row grid. The channel check
(``checks/channels.tcl`` on the clock-tree database) reads 11.976 um for the six column channels and 11.880 um for the
four row channels, against at most 12 um. The die is 664.524 x 405.000 um.

Scan
----

The earlier stitching gave each partition an equal share of the top's flops by distance to its first scan input, so
the last flops to choose went to far partitions. Chain 1's lockup latch stood at x = 338.7 um, at the midpoint
between its last flop and the middle of ``u_cam0``, and its 318 um wire to ``u_cam0/scan_in[1]`` crossed two
partitions (224 overflowing gcells on that one net). The share of each partition now comes from its own column: the
flops are cut by x into four columns of equal count, and each column by y into its upper and lower partition. A
segment that enters a partition ends at its flop nearest the partition's pin, and the lockup latch stands at the pin,
since the latch's half-cycle path into the partition is the short one.

Clock tree
----------

The register tree's clock arrival at SS spread from 700 to 1,030 ps, because the top's registers lie sparse along
the channels and the builder left branches of up to 150 fF unbuffered. Trials of the tree alone, without repair, on
the previous pass's stitched database gave, for the registers on ``clk`` (8,094 of them):

.. list-table::
   :header-rows: 1

   * - Trial
     - Builder settings
     - Arrival at SS, min / median / max (ps)
   * - A
     - leaves of 12 within 20 um, a buffer every 50 um
     - 699 / 840 / 1,012
   * - B
     - leaves of 20 within 40 um, a buffer every 50 um, levels balanced
     - 742 / 850 / 975
   * - C
     - leaves of 12 within 20 um, a buffer every 30 um and at branch points
     - 823 / 934 / 1,095
   * - D
     - leaves of 30 within 50 um, a buffer every 50 um, levels balanced
     - 747 / 901 / 1,209
   * - E
     - leaves of 20 within 40 um, levels balanced
     - 767 / 876 / 998

The flow takes B. In trial B the partition clock pins arrive at about 650 ps, and the partition's views add 180 to
326 ps for its own tree.
Clock gates of the top now split their registers in strips 20 um wide instead of bands across the die, since a band
put registers of one gate in every column. Hold repair added 11,094 buffers and stopped at its 20% limit with
-108 ps left, most of it on scan shift paths between registers far apart on the tree.

Global routing
--------------

Two short runs on the clock-tree database, with the overflow allowed, were read gcell by gcell:

.. code-block:: text

   run                            overflow   in the center channel   on gcells over the partitions
   first placement, 5 rounds        37,868                   1,783                          35,962
   this placement, 2 rounds         38,842                   1,328                          35,598

Over the partitions the capacity is 0 on M2 to M6, so every overflow there is a net that global routing laid across a
partition instead of around it. About 260 nets did so, each over 100 gcells or more: repair buffer chains placed in
different channels (a driver in the south edge band with loads in the west strip and in a column channel), clock
nets of the ingress's split gates, ``test_mode`` and the scan nets above. The channels themselves overflow little.
The flow run with 50 rounds had not converged after 30 rounds (70 minutes), so global routing now stops after three
rounds with its overflow left to detailed routing, which stops after its first round. That round took 31 minutes at
12 threads and left 104,193 violations. A second round was 10% through after 5 minutes with 95,033 violations, and
was stopped so that the final stage and the GDS could follow within the pass. The final stage (fill, extraction)
reports, on its own extraction with the flow's constraints, setup -301.1 ps at SS (TNS -22,331.4 ps) and hold
-187.1 ps at FF. The GDS was streamed from the final DEF with ``flow/common/stream.sh`` and the partition's GDS. No
sign-off run of the top was made in this pass.

A target density of 0.35, routability-driven placement and three sites of padding a side were each tried to thin
the center channel, and each diverged in global placement (GPL-0305, or a wirelength that grew 40 times), so the
placement keeps a density of 0.6 and one site of padding.
