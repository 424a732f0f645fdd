Top regions, trunks and global routing
======================================

The top was placed again with each of its functions fenced into a region of the strip or channel that its data flow
passes through, as planned in the specification (Top floorplan and clocking). Runs 1 to 3 and clock runs 1 and 2
used the partition views of the second routed pass (``CAM_VIEWS=s3``, 148.4 x 192.5 um), so the die was 681.5 x
405.0 um (276,000 um2). Runs 4 to 11 use the restated partition's views (``CAM_VIEWS=s4``, 146.232 x 190.080 um,
written from the routed third pass), and the die is 672.894 x 400.140 um (269,252 um2), within the goal of 270,000
um2. Runs 12 to 17 use the views of the signed-off partition, one corner a session (``build/lcp_cam``, copied to
``CAM_VIEWS=signed`` in their build folders), at 6 to 12 threads. Runs 4 to 11 used 4 threads, and the peak
memory is the largest resident size of the stage's session (``/usr/bin/time -v``). Logs are in the build folder
under ``lcp_top/logs``, one per run where a stage ran again (``place_r5.log``, ``cts_r9.log`` and so on).

Floorplan
---------

The floorplan script reads the partition's LEF for the channel edges and for the reach of its point and depth pins
(31.94 and 27.62 um from its south edge), gives each register its function by its hierarchical name, and gives every
other cell the function of the nearest registers that it feeds. It first removes the 3,122 buffers of the synthesized
netlist, since a buffer of the reset or enable trees serves loads in several regions and would tie them together.

.. code-block:: text

   flow: region    cells cells um2  area um2   fill
   flow: ingress   22282    2917.0    7925.3  36.8%
   flow: ring        769      96.1    1553.4   6.2%
   flow: control     395      62.1    1032.5   6.0%
   flow: bus1        154      31.6     456.1   6.9%
   flow: bus2        146      29.8     461.0   6.5%
   flow: bus3        202      30.8     456.1   6.8%
   flow: merge0     2324     586.0    2120.8  27.6%
   flow: merge1     3073     725.2    2113.7  34.3%
   flow: merge2     3094     726.9    2113.7  34.4%
   flow: merge3     3207     729.3    2411.8  30.2%
   flow: egress     1049     180.7     949.5  19.0%
   flow: 0 cells belong to no region

Placement
---------

Run 1 placed globally inside the regions (``global_placement`` takes each region as a fence) and then stopped in
legalization::

   [ERROR DPL-0017] cannot place instance g_merge\[0\].u_merge.g_buffer\[1\].g_entry\[4\].g_used.word\[34\]$_DFF_P_.

The legalizer places a region's cells one by one, and once one of them finds no site near its global position, it
packs the whole region into the corners of its boxes and fails there. Global placement had left part of each merge
node over the partition corners beside the channel mouth (about 20 um into the partition), because a region's
fence in global placement is only a density penalty, and the merge nodes' depth pins pull their cells to the mouth.
The fences are therefore lifted after global placement, and each cell's region is written to ``regions.txt`` for
the pictures. Legalization then moves cells by 3.1 um on average and 75.7 um at most, into the channel beside them.

Run 1, continued from its global placement without fences, met setup after repair except on one kind of path,
which missed by 369.4 ps: the core reset from its synchronizer to the ingress's counters through 12 buffers, five of
them wire buffers of 100 ps each. The synthesized reset tree's buffers had each been given the region of the first
register that they reach, so that one buffer stood in a merge node and drove loads in the ingress. Removing the
synthesized buffers at the floorplan (above) and giving each broad net a trunk fixed it.

Run 2 built a balanced trunk, like the clock's, for every net whose loads spread over more than two columns. Before
repair the worst path missed by 1,279 ps, since the reset passed two such trunks in a row (the synchronizer's net
and an inverted copy), each out to the middle of the die and back:

.. code-block:: text

     2   25.0   26.5   60.2  635.3 ^ _14015__tap_buffer0/Y (BUFx16f_ASAP7_75t_L)
   ...
     2   14.2   19.5   61.6 1562.9 v _14017__tap_buffer0/Y (BUFx16f_ASAP7_75t_L)
   ...
                              -1279.3   slack (VIOLATED)

Run 3 runs the trunk of every net other than a clock straight from its driver, and branches to a tap in each strip
and column as it passes. Eleven nets got a trunk, among them ``scan_en`` (1,694 sinks in the west strip, 1,293, 1,638,
1,634 and 1,175 in the columns, 797 in the east strip), ``test_mode``, ``rst_n``, ``ring_rst_n``, ``trst_n``, the
TAP's test data register controls, ``mbist_run`` and the two nets of the core reset. Before repair the worst path
missed by 411.0 ps, and repair met setup:

.. code-block:: text

   flow: place worst setup slack at ss 0.5 ps, tns 0.0 ps, worst hold slack at ff 14.5 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS at SS after repair (ps)
     - Legalization, mean / max (um)
     - Wall time, peak memory
   * - 1
     - regions in global placement and legalization
     - stopped, DPL-0017
     -
     - 27 min to the stop
   * - 1, continued
     - fences lifted after global placement
     - -369.4 / -3,689.8
     - 3.2 / 75.3
     - about 12 min after global placement
   * - 2
     - buffers removed, balanced trunks on broad nets
     - -1,279.3 before repair, stopped
     - 3.1 / 75.7
     -
   * - 3
     - straight trunks on broad nets
     - +0.5 / 0.0
     - 3.1 / 75.7
     - 12.0 min, 1.9 GB

Run 3's placed cells showed each merge node packed into the crossing at its mouth. The picture now committed is run
11's (see Restated partition below).

Clock trees
-----------

Each clock gets a balanced trunk of ``BUFx16f`` along the center channel: a root buffer at the port, a repeater every
80 um to the middle of the die, a branch point between each pair of columns, and a tap at each column between its
two partitions' clock pins. Only the leaves below the taps are left to the tree builder (``-clk_nets``), which
balanced each tap's registers against the partitions' insertion delay and found nothing to add
(``CTS-0036 inserted 0 delay buffers``).

Clock run 1 put the west strip's registers on the tap of column 0. A session that stopped after the tree (before
repair, gated registers left out) read these arrivals at SS::

   partition clock pins          506 to 525 ps
   registers in columns 1 to 3   605 to 642 ps
   registers in the west strip   668 to 909 ps (median 695, 90% below 806)

The partitions add 155 to 265 ps at SS from their pins (their SS view), so their registers are clocked at about 660
to 790 ps, close to the top's registers in the columns. The west strip's 1,038 registers hung on a tree that reached
from column 0's tap across 100 um and up to 115 um north and south. Hold repair found 9,922 endpoints, the worst
-222.3 ps on scan shift paths, and the run was stopped.

Clock run 2 gives the west strip a tap of its own at the strip's middle, fed through a loop east along the channel
and back of the column taps' length and depth, since the port beside the strip would clock it hundreds of
picoseconds early. ``ring_clk`` and ``tck`` clock almost only the west strip (53 and 77 sinks there, two partition
pins at each column tap).

.. code-block:: text

   flow: clk trunk, balanced, sinks by tap: 0 234, 1 334, 2 335, 3 442, west 910
   [INFO RSZ-0046] Found 9574 endpoints with hold violations.
       final |       0 |    3695 |            0 |    +0.6% | -171.490 | -60230.727 | g_merge[3]...word[15]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3695 hold buffers.
   flow: cts worst setup slack at ss -260.5 ps, tns -20209.2 ps, worst hold slack at ff -158.7 ps

Hold repair added 3,695 buffers, against 11,094 in the last top run, but stopped with -171.5 ps left on scan shift
paths into the merge nodes' gated entry registers, so the tree is still not balanced where gated and free registers
meet in a chain. Setup before repair missed by 243.6 ps at ``u_cam3/ring_rst_n`` (the ring reset into the partition,
timed against the partition's ring clock) and after repair by 146.0 ps at ``u_mbist.fail_captured[3]``, which
captures a partition's fail flag from column 3 in the west strip in one core cycle.

The clock arrivals at the top's registers beside the partition ports and at the top's own ports are to be written
by ``flow/lcp_top/clock_report.tcl`` to ``reports/cts_port_clocks.rpt``. It has not produced a report: its first run
stopped on a script error, and two runs on the clock-tree database were ended by their time-outs of 25 and 20
minutes, the second after its walk had been kept off the broad nets. The port skew and the clock slew of this tree
are therefore not measured, and the arrivals above are the only ones read.

Global routing
--------------

The global routing stage (30 congestion rounds, repair on the global route's parasitics) was stopped after 14 of its
30 extra rounds, at 40 minutes, since it would not have ended within the pass, and it prints no overflow until it
ends. A session with two rounds on the clock-tree database gave the overflow and the congestion map
(``FLOW_STAGE=cts CONGESTION_ROUNDS=2`` with ``flow/lcp_top/congestion_picture.tcl``; 5.9 min, 3.3 GB):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              858473        328463           38.26%            17 /  3 / 126876
   M3             1523849        488590           32.06%             2 / 24 / 141335
   M4             1276978        299559           23.46%            12 /  2 / 80039
   M5             1222998        245512           20.07%             2 / 15 / 51694
   M6              905960        170395           18.81%             8 /  2 / 52070
   M7              882238         87528            9.92%             1 /  9 / 16778
   Total          6670496       1620047           24.29%            42 / 55 / 468792

The overflow is worse than the last top run's 38,229, and it no longer lies over the partitions.
The map of that run (since replaced by run 11's) showed it in the channel mouths, where legalization packed each merge node
into the crossing and the channel beside it, and along the east end of each column's center channel. The west strip
is busy but below its capacity, and the column channels away from the center are nearly empty. The merge nodes
take 2,100 to 2,400 um2 of region each, but global placement left them over the partition corners at the mouth and
legalization put them into the nearest rows, at several times the planned density. The next step is to hold the
merge nodes to their whole region: spread their entry registers along the center channel of their column and up
the column channels, for example with a region per merge input buffer, and lower the target density there.

Restated partition
------------------

Regions of one box
~~~~~~~~~~~~~~~~~~

The cause of the packed mouths was found in the placer's log. Global placement gives each fenced region the bounding
box of its boxes, and a merge node's region was a T of the center channel and the column channel, so its box took
in the four partition corners around the mouth (20,393 um2 for 2,114 um2 of channel). The sites under the
partitions are not rows, but the region's own placement adds no dummy cells there::

   [INFO GPL-0014] Region name: merge0.
   [INFO GPL-0015] Region area:                 20393.163 um^2
   [INFO GPL-0009] Dummy instances:                     0

Every region is therefore one box. Each merge node is split by input buffer: the registers of the north and south
partitions' buffers and captures, with every gate that only one side's registers feed (the mux's first levels), go
to a box in the column channel north or south of the mouth, as tall as its cells need at 45%. The node's core (the
west buffer, the last mux levels, the arbiter and the output register) stays in the center channel of its column.
The memory test's done and fail captures were moved into the merge node of their column (see Setup below). With
the fences lifted after global placement, legalization moved cells by 0.3 um on average, against 3.1 um before.

.. code-block:: text

   flow: region         cells cells um2  area um2   fill
   flow: merge1          1129     211.7    1440.8  14.7%
   flow: merge1_north    1078     264.7     660.8  40.1%
   flow: merge1_south     929     254.4     628.5  40.5%

Congestion runs
~~~~~~~~~~~~~~~

Each run below was judged by a global route of two congestion rounds (``flow/lcp_top/congestion_picture.tcl`` with
``CONGESTION_ROUNDS=2``) on the placed database, and where the tree was built, on the clock-tree database as well.
Overflow is per layer, as printed by the router.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 4
     - one box per region, merge nodes split, each bus stage in its crossing, ``-density uniform``
     - stopped in global placement, GPL-0307 (divergence) in ``bus1``
   * - 5
     - as 4, density 0.6
     - placed, setup +30.0 ps; overflow 49,363 placed, 53,166 after the tree
   * - 6
     - as 4, bus stages in the crossing and 40 um of the next channel
     - placed, setup +2.2 ps; overflow 132,560 placed
   * - 7
     - merge cores into the north column channel, density 0.6
     - stopped in global placement, GPL-0307 in ``bus1``
   * - 8
     - as 7, bus stages without a fence
     - stopped in global placement, GPL-0307 in the top level that held them
   * - 9
     - as 7, each bus stage in the north box of the mouth west of its column
     - placed, setup -162.1 ps; overflow 98,344 placed
   * - 10
     - as 9, ``-density uniform``, core reset synchronizer with the ingress
     - placed, setup -237.0 ps; overflow 101,642 placed
   * - 11
     - as 5, core reset synchronizer with the ingress, clock gates in snake order
     - placed, setup +6.8 ps; overflow 48,891 placed, 53,309 after the tree

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 5, placed
     - Run 5, tree
     - Run 6, placed
     - Run 9, placed
     - Run 10, placed
     - Run 11, tree
   * - M2
     - 12,693
     - 13,428
     - 57,875
     - 46,758
     - 50,408
     - 13,498
   * - M3
     - 16,648
     - 17,557
     - 33,411
     - 19,187
     - 17,581
     - 17,999
   * - M4
     - 10,738
     - 11,877
     - 27,955
     - 22,941
     - 27,071
     - 12,150
   * - M5
     - 1,709
     - 2,165
     - 1,239
     - 3,805
     - 2,608
     - 1,886
   * - M6
     - 7,488
     - 8,039
     - 12,032
     - 4,917
     - 3,239
     - 7,699
   * - M7
     - 87
     - 100
     - 48
     - 736
     - 735
     - 77
   * - total
     - 49,363
     - 53,166
     - 132,560
     - 98,344
     - 101,642
     - 53,309

Run 5 cut the overflow after the tree from 468,792 to 53,166. Its congestion map shows what is left: the east end of
each column's center channel, where the merge node's core is packed at the placement density of 0.6 beside the
crossing, and the crossing itself. Spreading each region evenly (``-density uniform``, run 6) drew the core along
the whole channel, and the overflow rose to 132,560, since the core's own wires then share the channel with the
point bus and the merge chain along its length. Moving the core into the column channel (runs 9 and 10) put the
same packing into the mouth's column channel instead, where both partitions' point and depth pins are, and M2 and
M4 overflowed there (46,758 and 22,941 on run 9). Run 5's arrangement therefore stays, and run 11 repeats it with
the fixes to timing and to the clock gates below.

The small regions made global placement unstable. A bus stage alone in the 97 um2 crossing diverged under a uniform
density (run 4), a bus stage in a larger box diverged at 0.6 (run 7), and so did the unfenced top level that held
the three stages (run 8)::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the
   HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The placer keeps no snapshot to go back to until the average overflow is below 0.25, and the ingress is far from
that when a small region diverges. Run 5 converged with the crossing boxes at 0.6, but the same boxes diverged under
a uniform density, so the crossing boxes remain a risk of the flow.

Setup
~~~~~

The two worst paths of the last record were fixed at their cause. ``u_cam3/ring_rst_n`` missed because the flow's
constraints gave ``rst_n`` and ``ring_rst_n`` 500 ps of outside delay against ``clk`` and timed ``ring_clk`` against
``clk``, so the trunk to column 3 had half a period. The function mode bounds both resets at one core period from
the pin, so ``constraints/lcp_top/flow.sdc`` now gives them no outside delay, with that reason written beside it.
``u_mbist.fail_captured[3]`` captured column 3's flag in the west strip within a cycle; the done and fail captures
now stand in the merge node of their column, and only register-to-register paths cross the die. On run 5, before
repair after the tree, 43 endpoints missed by 34.9 ps at most (``u_ingress.input_word[1]``, the point input), against
243.6 ps before, and repair met setup (0.0 ps).

Runs 9 and 10 showed a path that run 5 did not: the core reset from ``u_core_reset_sync.stage2`` to ``pt_tready``
and to the merge nodes' arbiters, through the synchronizer's trunk, an inverter at the west tap and the inverted
copy's trunk, missed by 162.1 ps after placement repair on run 9. The synchronizer stood in the test control region
at the north end of the west strip, 130 um from the trunk's root. It was moved to the ingress for run 10, which
still missed by 237.0 ps, since the even spreading stretched the reset's other nets. Both trunks in series remain
the cause: the inverted copy's trunk starts where the first one taps the west strip.

Clock tree
~~~~~~~~~~

``flow/lcp_top/clock_report.tcl`` now finds the port registers from the cones of the top's ports and of the
partitions' point and depth pins, and no longer walks every register. It ran in 1:38 (1.3 GB). On run 5's tree, at
SS (latest arrival) and FF (earliest):

.. code-block:: text

   group                          clock      count  SS mean   SS min   SS max  FF mean   FF min   FF max
   pt_* ports                     clk          133    588.3    582.8    599.8    357.4    352.6    364.5
   dep_* ports                    clk           72    630.5    613.7    638.4    386.3    374.6    392.0
   column 0, to partitions        clk           68    588.4    562.8    592.4    357.2    338.9    359.5
   column 3, from partitions      clk          134    637.9    601.1    652.7    391.9    366.0    399.9
   u_cam0 registers               clk                 718.6    663.8    773.4    452.2    411.7    492.7
   u_cam3 registers               clk                 724.2    669.4    779.0    456.2    415.7    496.8
   partition insertion from its views: SS 163.6 to 273.2 ps, FF 105.9 to 186.9 ps
   clk port registers: SS mean 603.1 ps, 35.3 ps from it at most, FF mean 367.5 ps, 24.5 ps
   ring_clk port registers: SS mean 689.5 ps, 26.4 ps from it at most, FF mean 397.6 ps, 15.1 ps
   tck port registers: SS mean 677.4 ps, 1.7 ps from it at most, FF mean 430.9 ps, 1.2 ps
   worst clock slew at SS 348.7 ps at u_ingress.partial2[148]$_DFF_P_/CLK

The column taps reach the partitions' clock pins within 6 ps of each other (about 510 ps at SS), and the west loop
now has the column trunk's length and number of repeaters and ends a branch's length from its tap. The port
registers of ``clk`` lie within 35.3 ps of their mean at SS and 24.5 ps at FF, inside the 50 ps bar. The partitions'
registers are clocked 60 to 180 ps after the top's registers beside their ports, since the leaf trees below a tap
are not delayed to the partitions' insertion.

The same report on the last record's tree showed a clock slew of 777 ps at clock gates that had been hung one buffer
above the leaf: that net spans a tap's whole tree, and up to 53 gates hung on it. The gates now hang on their
nearest register's leaf net. The 348.7 ps left on run 5 came from the gate split: groups of 32 registers were cut
from strips taken south to north, so a group that ended one strip began at the south end of the next and spanned
216 um. Odd strips now run north to south. Run 9's tree, with that order, had a worst slew of 165.5 ps, at a merge
node's west entry.

Hold repair is the open part. With the gates on the leaf nets, the gated registers are clocked a gate's delay after
the free registers beside them, and run 5 inserted 8,857 hold buffers, against 3,695 in the last record, with
-13.4 ps left. Most serve the merge nodes: 3,490 at scan inputs and 2,730 at data inputs, where a free capture
register feeds the gated entries. Putting every free register behind a buffer of its own on its leaf net (run 9) was
meant to clock it as late as the gated registers, but hold repair then inserted 10,489 buffers, and setup missed by
148.7 ps on the core reset above, so that step was taken out again.

Run 11
~~~~~~

Run 11 repeats run 5's regions with the core reset synchronizer in the ingress and the clock gates' registers taken
in snake order, and ran through the tree. Global placement converged, and placement repair met setup (+6.8 ps).
After the tree, 119 endpoints missed setup by 64.2 ps at most (``u_ingress.input_word[63]``, the point input) and
repair met it. Hold repair inserted 8,298 buffers and left 11.9 ps at FF. The overflow after the tree is the same as
run 5's (53,309 against 53,166), in the same places.

.. code-block:: text

   flow: cts worst setup slack at ss 0.0 ps, tns 0.0 ps, worst hold slack at ff 11.9 ps
   clk port registers: SS mean 599.4 ps, 31.1 ps from it at most, FF mean 365.6 ps, 20.9 ps
   ring_clk port registers: SS mean 690.6 ps, 26.1 ps from it at most, FF mean 451.0 ps, 14.8 ps
   worst clock slew at SS 102.6 ps at g_merge[3].u_merge.g_buffer[2].g_entry[3].g_used.word[52]$_DFF_P_/CLK

The port registers meet the 50 ps bar at both corners. The worst clock slew fell to 102.6 ps at SS, still over the
60 ps bar (which sign-off reads at typical), at a merge node's entry behind a gate of up to 32 registers spread along
the column channel. The partitions' registers (666 to 779 ps at SS) are still clocked after the top's registers
beside their ports (571 to 638 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS / TNS at SS after the tree (ps)
     - Hold at FF (ps), hold buffers
     - Port skew of clk, SS / FF (ps)
     - Worst clock slew at SS (ps)
     - Overflow after the tree
     - Wall time, peak memory
   * - clock run 2 (s3 views)
     - -260.5 / -20,209.2
     - -158.7, 3,695
     - 233.6 / 151.3
     - 777.0
     - 468,792
     -
   * - 5
     - 0.0 / 0.0
     - -13.4, 8,857
     - 35.3 / 24.5
     - 348.7
     - 53,166
     - place 6.5 min, 1.9 GB; scan and tree 21.5 min, 2.0 GB
   * - 9
     - -148.7 / -22,595.5
     - 11.9, 10,489
     - 57.7 / 34.2
     - 165.5
     - not mapped
     - place 20.5 min, 2.6 GB; scan and tree 36.7 min, 2.1 GB
   * - 11
     - 0.0 / 0.0
     - 11.9, 8,298
     - 31.1 / 20.9
     - 102.6
     - 53,309
     - floorplan to tree 27.3 min, 2.6 GB
   * - 12
     - 0.0 / 0.0 (+3.4 ps)
     - -2.8, 2,968
     - 34.0 / 21.6
     - 96.4
     - 40,748
     - floorplan to tree 15 min at 8 threads
   * - 13
     - 0.0 / 0.0 (+5.4 ps)
     - -1.5, 5,177
     - 32.4 / 22.0
     - 204.3
     - 48,693
     - floorplan to tree at 6 threads
   * - 14
     - -4.1 / -5.2
     - -0.7, 3,763
     - 49.8 / 32.8
     - 178.9
     - 39,411
     - synthesis to tree at 8 threads
   * - 16
     - -83.8 / -4,550.2
     - -1.1, 2,631
     - 42.9 / 27.7
     - 104.3
     - 2,986
     - floorplan to tree at 8 threads
   * - 17
     - 0.0 / 0.0 (+3.8 ps)
     - -1.1, 2,624
     - 42.9 / 27.7
     - 104.3
     - 3,510; 2,076 after 30 rounds
     - floorplan to tree at 7 threads

``runs/top_regions_place.png`` shows run 17's placed cells coloured by region (ingress green, ring node and
test control yellow, bus stages cyan, merge nodes 0 to 3 with their north and south boxes magenta, red, dark green
and purple, egress blue), written by ``flow/lcp_top/regions_picture.tcl``. ``runs/top_regions_congestion.png`` is
the congestion map of run 17 after the tree and two rounds. Both were reduced with ``convert -resize 640x -colors 64``.

Run 12
~~~~~~

Run 11's congestion report lists 20,000 gcells (the report's limit), and 31,908 of their 42,340 overflow lie over the
partitions, where only M7 is free. Global routing of run 11's tree (``flow/lcp_top/cts.odb``) was read net by net
(guides of each net, by layer), which showed two causes:

- The 32 ``scan_in`` nets ran from their input buffers at the north and south edges straight across their
  partitions on M3 (``scan_in[0]``: M3 from 205.2 to 399.6 um over ``u_cam0``). With the buffer taken out and the
  port moved to M7, the route still went down on M5. The global router's layer assignment does not put these runs
  on M7, although M7 is free there; the CUGR router (``global_route -use_cugr``) did put them on M7, but left 97,708
  overflow overall against 32,850 for the stock router without congestion rounds, so it was not taken up.
- Twelve nets of the memory test's flags (``u_mbist.done_captured`` and ``fail_captured`` of columns 1 to 3, in the
  merge nodes) reached the test control region at the north end of the west strip through repeater chains that
  repair had laid along the straight line: ``fail_captured[7]`` at (510, 203) ran through repeaters at (484, 203),
  (341, 248), (192, 267), (183, 296) and on to (34, 305), a leg of 144 um across ``u_cam0`` on M2.

Run 12 fixes both. The scan ports stand above or below the channel west of their column (the west strip for column
0), every net whose pins spread over more than one and a half columns, or that leaves the west strip away from the
center channel for a pin east of it, gets a trunk along the center channel (47 nets, among them the flags), and the
global router is given no M7 over the partitions (``block_m7_over_partitions`` in ``flow/lcp_top/setup.tcl``).

Hold repair was the other change. At the tree of run 11, 8,654 endpoints missed the 15 ps margin, with a total of
-62,470.7 ps, so their mean slack before repair was +7.8 ps: the margin, not the tree, called for most of the 8,298
buffers. The margin was for flat timing across both levels, which can read a few picoseconds worse only where a
path enters or leaves a partition. Run 12 repairs to 2 ps above the constraints' 8 ps of uncertainty inside the top,
and gives the hold checks at the partitions' clock pins and at the 585 registers fed from partition outputs an
uncertainty of 18 ps (``before_hold_repair``). Clock gates now take 16 registers each, since at 32 a gate spread its
registers over up to 61 um of a column channel box, where run 11 read its worst clock slew.

.. code-block:: text

   flow: 47 nets get a trunk along the center channel
   flow: place worst setup slack at ss 2.2 ps, tns 0.0 ps, worst hold slack at ff 14.4 ps
   flow: hold uncertainty 18 ps at 24 partition clock pins and 585 registers fed from partition outputs
   [INFO RSZ-0046] Found 3694 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2968 hold buffers.
   flow: cts worst setup slack at ss 3.4 ps, tns 0.0 ps, worst hold slack at ff -2.8 ps
   clk port registers: SS mean 600.8 ps, 34.0 ps from it at most, FF mean 366.2 ps, 21.6 ps
   worst clock slew at SS 96.4 ps at g_merge[2].u_merge.g_buffer[2].g_entry[4].g_used.u_entry_gate.u_cell_split3/CLK

The overflow after the tree and two rounds fell from 53,309 to 40,748 (M2 10,667, M3 8,602, M4 11,693, M5 1,673, M6
8,039, M7 74), and the report now lists all 12,570 overflowing gcells. None of them lies deeper than 26 um into a
partition: the 22,121 overflow over the partitions is spill from the channels beside them, within a few gcells of
the edges that face the center channel and the column channels. Column 0 holds the most (10,571), column 3 the
least (1,267). The worst clock slew moved from the gates' outputs to the leaf nets they hang on (up to 28 gates on a
leaf of 20 registers), and the setup slack after the tree was met (+3.4 ps); hold read -2.8 ps at FF after
legalization.

The guides of a two-round global route on run 12's tree were counted across vertical cuts of the center channel
(horizontal layers only):

.. code-block:: text

   cut (um)   M2   M4   M6  total  the merge core's own nets
      140     51   98   85   234     3
      170    194  211  153   558   234
      178    239  281  193   713   412
      260     90  122   83   295     4
      335    196  232  160   588   315
      420     67  115   92   274    28
      492    216  225  175   616   326
      660    179  208  146   533   391

Between the cores the channel carries 234 to 295 wires against the 459 free tracks of the specification's count
(through traffic: point bus, ring, test, trunks and repair nets). Within 12 um of each mouth the merge core's own
nets add 234 to 412, so the demand reaches 533 to 713: the core, not the through traffic, overflows the channel
there. Spreading the core along the whole channel (run 6) made the hot zone longer, since the core's inputs arrive
at the mouth and at the west end.

Run 13
~~~~~~

Run 13 tried two changes on run 12, and both are taken out again. Each merge node's west input buffer
(``g_buffer[0]``, with the mux levels that only it feeds) got a box of its own at the west end of its column's center
channel, where its words arrive, and the core started east of it (merge 1 core 758 cells against 1,137). And each
leaf net took at most eight hung clock gates, a gate going to the nearest of its 40 nearest registers whose leaf had
room.

.. code-block:: text

   [INFO RSZ-0032] Inserted 5177 hold buffers.
   flow: cts worst setup slack at ss 5.4 ps, tns 0.0 ps, worst hold slack at ff -1.5 ps
   clk port registers: SS mean 601.4 ps, 32.4 ps from it at most, FF mean 365.9 ps, 22.0 ps
   worst clock slew at SS 204.3 ps at g_merge[2].u_merge.g_buffer[1].g_entry[1].g_used.u_entry_gate.u_cell_split0/CLK

The overflow after the tree and two rounds rose to 48,693 (M2 12,576, M3 9,162, M4 13,671, M6 11,363). The cut counts
did not fall at the mouths (606, 596 and 494 wires at 335, 492 and 660 um, against 588, 616 and 533) and rose at the
west ends (461, 417 and 431 at 215, 375 and 535 um), so the core's nets at the mouth are not the west buffer's. The
gates hung on farther leaves lengthened the leaf nets (clock slew 204.3 ps) and spread the gated registers' clock
arrival, and the merge nodes' scan-shift hold buffers rose from 1,738 to 3,026 (merge 0, which has no west buffer,
from 213 to 413).

Run 14
~~~~~~

Run 12's cut at 178 um, read by the regions of each net's pins, carried 204 nets from the north and south buffers'
entry registers straight into merge node 0's core (123 north, 81 south), besides 64 point bus nets and the repeaters
that split them. The select of the head was one flat AND-OR over all twenty entries, and synthesis had mixed the
three inputs' entries from its first levels, so the floorplan's rule that gates fed by one side alone stand in that
side's box left nearly all of the select in the core. The RTL now selects each input's head apart and keeps the
three heads as nets (``source_head``, ``keep``), which read_slang passes and ABC keeps as boundaries; the top bench
passed all ten runs on it. Merge node 0's core fell from 705 to 319 cells, and each north and south box now holds
about 1,025.

.. code-block:: text

   flow: place worst setup slack at ss -35.1 ps, tns -35.1 ps, worst hold slack at ff 15.0 ps
   [INFO RSZ-0032] Inserted 3763 hold buffers.
   flow: cts worst setup slack at ss -4.1 ps, tns -5.2 ps, worst hold slack at ff -0.7 ps
   clk port registers: SS mean 606.3 ps, 49.8 ps from it at most, FF mean 369.3 ps, 32.8 ps
   worst clock slew at SS 178.9 ps at g_merge[1].u_merge.g_buffer[0].g_entry[1].g_used.u_entry_gate.u_cell/CLK

The center channel came clear: the cut counts fell at every mouth (178 um: 713 to 365; 335: 588 to 468; 492: 616 to
423; 660: 533 to 175), and M2 and M4 overflow fell to 5,327 and 3,768. The total after the tree and two rounds was
still 39,411, because the ingress was placed badly: its nets' half-perimeter at global placement rose from 114,183
um to 477,377 um with the same ingress logic, global placement of its region took 590 iterations against 490, and the
west strip overflowed over most of its height (M3 15,220, M5 5,966, M7 2,697). Besides the merge nodes' netlist,
the placer's set-up differed in one region of its own, for a single tie cell that belonged to no function: merge node
0's kept west head is a constant net with no loads. The floorplan now removes tie cells that drive nothing. The
setup miss after placement (-35.1 ps) was the core reset into ``pt_tready`` through two trunks in a row, each
passing a root and a tap buffer for sinks beside the driver in the west strip; runs 15 and 16 left those sinks on the
driver's net, and run 17 took that back (below).

Runs 15 to 17
~~~~~~~~~~~~~

Run 15 removed the tie cell and kept the trunk change, and global placement diverged at iteration 250, just as the
``bus2`` region finished, before the placer had kept a snapshot to return to::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the
   HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Run 16 gave ``global_placement`` the smaller ``-max_phi_coef 1.03`` (default 1.05) that the message asks for. It
converged, with the ingress's nets at 110,199 um at global placement (run 12: 114,183; run 14: 477,377) and a
legalized half-perimeter of 356,076 um (run 12: 453,968; run 14: 808,343). A diagnostic placement without
``-timing_driven``, run outside ``make`` on the same floorplan, converged as well (355,489 um) and was not taken
further. The trunk change was wrong: with the west strip's 285 sinks of the core reset left on the driver's net,
repair strung nine buffers in a row on it, and setup missed by 62.8 ps after placement and 83.8 ps after the tree
(``pt_tready``). Run 17 is run 16 with the trunks as before.

.. code-block:: text

   run 16, after the tree and two rounds: overflow 2,986 (M2 117, M3 30, M4 82, M5 5, M6 2,752, M7 0)
   run 17:
   flow: 50 nets get a trunk along the center channel
   flow: place worst setup slack at ss 1.9 ps, tns 0.0 ps, worst hold slack at ff 14.4 ps
   [INFO RSZ-0032] Inserted 2624 hold buffers.
   flow: cts worst setup slack at ss 3.8 ps, tns 0.0 ps, worst hold slack at ff -1.1 ps
   clk port registers: SS mean 603.7 ps, 42.9 ps from it at most, FF mean 368.0 ps, 27.7 ps
   worst clock slew at SS 104.3 ps at g_merge[3].u_merge.g_buffer[0].g_entry[2].g_used.u_entry_gate.u_cell_split1/CLK
   overflow after the tree and two rounds: 3,510 (M2 116, M3 27, M4 79, M5 5, M6 3,278, M7 5)

Run 17, global and detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global routing stage went on with the 2,076 overflow left after 30 rounds (``-allow_congestion``). Its repair on
the global route's parasitics had not finished the first pass of ``repair_design`` over 45,555 nets after 35
minutes, so the stage now runs without repair (``groute_repair 0``). On the global route's parasitics the top then
read setup -59.9 ps (TNS -4,035.1 ps) at SS and hold -52.3 ps at FF, against +3.8 and -1.1 ps on the placement's
estimates after the tree: the repair that the global route calls for is still to be done, by the change order stage
on the routed database.

Detailed routing ran at 12 threads (peak 14.8 GB). Its first round left 16,881 violations, against 104,193 on the
last routed top, and rounds 2 to 13 left 2,356, 1,465, 335, 238, 232, 206, 206, 204, 187, 147, 143 and 130 (about
80 minutes in all):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16881.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    734     58    502     38    226     59    260     60    546     32     61
   eolKeepOut           0   3408      0    391      0    417      0    358      0    285      0    132
   [INFO DRT-0267] cpu time = 03:21:11, elapsed time = 00:20:40, memory = 10864.38 (MB), peak = 13770.98 (MB)
   [INFO DRT-0199]   Number of violations = 2356.
   Short                0     95      5     87     10     56     10     57     10    126      2     11
   [INFO DRT-0267] cpu time = 03:58:38, elapsed time = 00:24:21, memory = 11626.70 (MB), peak = 14757.16 (MB)
   [INFO DRT-0199]   Number of violations = 130.
   Viol/Layer          M2     M3     V3     M4     V4     M5     M6     V6     M7
   CutSpcTbl            0      0      1      0      1      0      0      4      0
   Metal Spacing        0      0      0      2      0      0      0      0      2
   Short               14     14      0     14      0     14     50      0      4
   eolKeepOut           0      0      0      0      0      3      7      0      0

The run was stopped in its fourteenth round at the end of the working session, so no routed database, GDS, views or
sign-off run of the top came from it. The router was still taking violations away, more slowly from round 5 on.

Run 17's global route was routed again at 8 threads, outside ``make`` (``build-t17r``, peak 13.9 GB). The router
repeated the first rounds exactly (16,881, 2,356, 1,465) and went on to 99 after round 17, 84 after round 20, and 17
from round 33 on, all of them shorts on M6, through its rounds on stubborn and guided tiles to round 45, where it was
stopped to give its threads to runs 19 and 20. After round 20 the report put 59 of its 84 violations at one spot,
340 um and 182 um, inside ``u_cam5`` beside the crossing, on nets whose global-route guides went into the partition
(``ring_link_data``, ``tck_trunk_middle_5_out``, ``_00502__trunk_root_out``). Run 17's global route has 127 guides
of 35 nets on M2 to M6 inside the partitions, more than 0.6 um from their edges.

Runs 18 and 19
~~~~~~~~~~~~~~

Run 17's congestion report named trunk nets among those that overflowed most (``_00502__trunk_root_out`` 31 gcells,
``clk_trunk_middle_4_out`` and ``_5_out`` 23 and 22), and a query of its tree found 18 to 20 trunk buffers inside
each crossing of a column channel and the center channel: a straight trunk's repeater 80 um before a column tap
lands 8.8 um west of the column, and the balanced clock trunks branch at the crossings' centers. Run 18 moved every
trunk buffer that falls between 30 um west of a column channel and 8 um east of it to 10 um east of the channel, and
shifted the balanced trunks' column taps, and with them their branch points, 16 um east, which keeps every tap at one
depth (``flow/lcp_top/trunks.tcl``). The overflow after 30 rounds barely moved (2,035 against 2,076, M6 1,543), and
its congestion report after the tree put the rest in the last 2 to 4 um of the center channel west of each crossing
(338 to 340 um, 496 to 498 um and 180 um), over the channel's whole height, on the merge core's own nets
(``source_head``), the point bus and the depth inputs that turn in from the column channel. A picture of the
floorplan there (pdn and cells, 326 to 356 um) shows no blockage at those x positions. The clk port registers came
within 25.1 ps of their mean at SS (run 17: 42.9 ps).

Hold repair on run 18 stopped after 62 buffers at -69.3 ps, on the ring node's crossings from ``clk`` to
``ring_clk``: setup repair had cloned ``ring_clk``'s west tap buffer, and the clone stood far from its sinks
(193 ps of delay at SS, mostly wire, so nearly as much at FF), which clocked the ring node's ``ring_clk`` registers
late. Run 19 keeps repair off every buffer and inverter of the three clock networks (``before_repair`` in
``flow/lcp_top/setup.tcl``, 330 cells), holds back a tenth of M6 from global routing instead of a fifth (the top's M6
carries only through wires and vias to M7), and moves the clock gates hung on a leaf net of more than 24 sinks to
buffers of their own, fed beside the leaf's buffer (354 gates, 27 buffers; ``after_gates_hung`` in
``flow/lcp_top/cts.tcl``). A trial of that last step on run 18's tree, outside ``make``, left 4 clock pins over 60 ps at TT
on estimated wires, at 75.6 ps, all on one leaf of 20 registers in the west strip, against 491 pins over 50 ps and
96.4 ps at worst before; a limit of 16 or 20 gave the same 4 pins.

.. code-block:: text

   run 18:
   flow: place worst setup slack at ss 0.7 ps, tns 0.0 ps, worst hold slack at ff 14.4 ps
   [INFO RSZ-0032] Inserted 62 hold buffers.
   flow: cts worst setup slack at ss 1.4 ps, tns 0.0 ps, worst hold slack at ff -67.2 ps
   clk port registers: SS mean 621.3 ps, 25.1 ps from it at most, FF mean 381.8 ps, 13.4 ps
   overflow after the tree and two rounds: 3,070 (M2 121, M3 23, M4 81, M5 5, M6 2,839, M7 1)
   overflow after 30 rounds: 2,035 (M2 97, M3 78, M4 129, M5 180, M6 1,543, M7 8)
   run 19:
   flow: 354 clock gates moved from crowded leaf nets to 27 buffers of their own
   flow: 330 clock buffers kept from repair
   [INFO RSZ-0032] Inserted 3397 hold buffers.
   flow: cts worst setup slack at ss 5.0 ps, tns 0.0 ps, worst hold slack at ff -0.5 ps
   clk port registers: SS mean 626.2 ps, 31.4 ps from it at most, FF mean 385.6 ps, 21.8 ps
   worst clock slew at SS 80.1 ps at u_regs.coefficient[30][0]$_SDFFCE_PN0P_/CLK
   overflow after the tree and two rounds: 2,333 (M2 48, M3 14, M4 51, M5 1, M6 2,219, M7 0)

Run 19, global and detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 19's global route left 2,220 overflow after 30 rounds (M2 19, M3 7, M4 32, M5 16, M6 2,145, M7 1; 9 min 21 s,
3.0 GB), all of it in the last gcell columns of the center channel west of each crossing (339.7 um above all). The
global router's own grid there reads M2, M4 and M6 used to their last track in the channel's middle row (M2 14 of 14,
M4 12 of 12, M6 11 of 9 at 339.2 um), so the channel's horizontal tracks, not a blockage, are what runs out at the
mouths. It has 13 guides of 5 nets on M2 to M6 inside the partitions (run 17: 127 of 35). On its parasitics the top
read setup -25.6 ps (TNS -61.6 ps) at SS and hold -36.3 ps at FF (run 17: -59.9 ps, -4,035.1 ps and -52.3 ps).

Detailed routing at 7 threads (peak 13.7 GB, 1 h 31 min, sharing the machine with runs 17 and 20) left 14,303
violations after its first round, then 1,549, 950, 33, 8, 8, 6, 6, 5, 5 and 5, one from round 12 to round 28, and
none after round 29. ``check_antennas`` found no violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14303.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    638     40    449      8    147     17    118     29    301      7      3
   [INFO ANT-0002] Found 0 net violations.
   flow: wrote /var/cache/lcp-build-t19/lcp_top/route.odb

``runs/lcp_top_final.png`` shows run 19's routed top after the final stage (signal wires up to M7, without supply
nets and bump layers), written by ``flow/lcp_top/routed_picture.tcl`` and reduced with ``convert -resize 640x
-colors 64``; that final stage ran on the routed database without the change order (below).

Run 20 took run 19's tree through global routing with none of M6 and a tenth of M4 held back (outside ``make``):
864 overflow after 30 rounds (M6 853) and no guide inside a partition. A trial of M6 alone at none, on the same tree
outside the flow, left 1,674 and one such guide. Run 20's detailed route was stopped after its first round (13,718
violations) once run 19's had finished clean, and the flow keeps run 19's settings.

Run 19, change order
~~~~~~~~~~~~~~~~~~~~

The top now has a change-order stage on its routed database, as the partition has (``flow/lcp_top/eco_extract.tcl``
and ``eco.tcl`` around ``flow/common/eco_steps.tcl``, ``make eco-top``), and its final stage starts from it. On run
19's extracted wires the routed top read setup +1.9 ps at SS and hold -61.4 ps at FF before the change order. The
stage first splits each clock leaf net longer than 60 um (half-perimeter of its sinks) in two, the far half on a new
buffer of the leaf's master: six leaves of the west strip, 60.5 to 115.9 um.

Its first session stopped in ``repair_design`` (``[ERROR RSZ-3006] Failed to insert buffer before loads for net
u_ingress.stage2_load``): the stage marked every sequential cell as untouchable to keep its master, and no buffer
may stand before such a cell's pin (a clock gate's enable). It now keeps repair from choosing any sequential master
instead, which keeps their masters as well. The second session repaired 148 slew and 1 capacitance violations (225
buffers in 145 nets) and hold at 724 endpoints (574 buffers), and then spent 45 minutes in the maze routing of
incremental global routing over the 13,510 nets to route again (the changed cells' and their neighbours') before it
was stopped; incremental global routing now keeps the overflow that the channel's mouths already had, after five
rounds (``-allow_congestion``).

The kept clock buffers (``before_repair``) reached the final stage with no supply net on their 660 supply pins,
since ``global_connect`` passes over cells that repair may not touch; sign-off's ``grid`` check found them. The
stages that keep them now give them back after repair (``after_repair``), and the final stage does so before fill.

Not done
--------

- A global route without overflow. Run 17 leaves 2,076 after 30 rounds (M6 1,628), at the east ends of the center
  channel's segments beside the crossings, where the balanced clock trunks branch (186, 344 and 503 um); the global
  routing stage now goes on with it (``-allow_congestion``) and leaves the verdict to the detailed router.
- A finished detailed route: run 17 went from 16,881 violations after its first round to 130 after its
  thirteenth and was stopped in the fourteenth. Timing repair on the global route's parasitics (setup -59.9 ps,
  hold -52.3 ps) is not done.
- The worst clock slew (104.3 ps at SS on run 17) stays over the 60 ps bar: it sits at clock gates hung on a leaf net
  with many others, and the one attempt to spread them (run 13) made it worse.
- The core reset's two trunks in series, which miss setup on some placements (runs 9, 10 and 14) and are repaired
  after the tree on others.
- The sign-off clocks check, which needs a routed top. The skew and slew above are the flow's own, at SS and FF with
  estimated parasitics.
