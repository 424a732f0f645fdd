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
     - 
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
