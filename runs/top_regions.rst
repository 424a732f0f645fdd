Top regions, trunks and global routing
======================================

The top was placed again with each of its functions fenced into a region of the strip or channel that its data flow
passes through, as planned in the specification (Top floorplan and clocking). Every run below used the partition
views of the second routed pass (``CAM_VIEWS=s3``, 148.4 x 192.5 um), so the die is 681.5 x 405.0 um (276,000 um2)
and over the goal of 270,000 um2 until the restated partition of 146.1 x 189.8 um is used. The restated views had not
appeared when this record was written. Runs used 4 threads, and the peak memory is the largest resident size of the
stage's session (``/usr/bin/time -v``). Logs are in the build folder under ``lcp_top/logs``.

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

``runs/top_regions_place.png`` shows run 3's placed cells coloured by region (ingress green, ring node and test
control yellow, bus stages cyan, merge nodes 0 to 3 magenta, red, dark green and purple, egress blue). It was written
by ``flow/lcp_top/regions_picture.tcl`` (``make build/lcp_top/reports/place_regions.png``) and reduced with
``convert -resize 640x -colors 64``.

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
``runs/top_regions_congestion.png`` shows it in the channel mouths, where legalization packed each merge node
into the crossing and the channel beside it, and along the east end of each column's center channel. The west strip
is busy but below its capacity, and the column channels away from the center are nearly empty. The merge nodes
take 2,100 to 2,400 um2 of region each, but global placement left them over the partition corners at the mouth and
legalization put them into the nearest rows, at several times the planned density. The next step is to hold the
merge nodes to their whole region: spread their entry registers along the center channel of their column and up
the column channels, for example with a region per merge input buffer, and lower the target density there.

Not done
--------

- A global route without overflow, and so no detailed routing (none was to be run in this pass).
- The restated partition's views, which had not appeared; the die stays at 681.5 x 405.0 um until they are used.
- Clock slew, port-register skew and the sign-off clocks check were not measured on this tree; the clock report
  script did not finish.
