Ondesa-LCP specification
========================

Ondesa-LCP projects lidar points into the depth grids of eight surround cameras. Points arrive in azimuth order on a
64-bit AXI4-Stream at the west edge of the top, ``lcp_top``. The top sends each point to the camera partitions whose
view covers it. Each partition, ``lcp_cam``, projects the point through its camera's 3x4 matrix, culls it and inserts
its depth into a sorted list of the four nearest depths of its pixel, held in eight single-port SRAMs. When a column
is retired, the partition drops see-through points with a 3x3 foreground test, fills holes and sends the column east.
The top merges the columns of all eight partitions onto a 64-bit AXI4-Stream at its east edge.

The process is ASAP7 at 1.0 GHz. Every figure is at the slow corner (SS, 0.63 V, 100 C) unless it says otherwise.
Ports, registers, word formats and the exact arithmetic are given in the interface document (``interface.rst``),
which is part of this specification.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - camera partition, hardened once and placed eight times
     - ``lcp_cam``
     - ``u_cam0`` to ``u_cam7``
     - about 28,000 cells and eight ``fakeram_256x64``
   * - top
     - ``lcp_top``
     -
     - about 15,000 cells of its own

Instance ``u_camK`` serves camera ``K``. The upper row holds ``u_cam0`` to ``u_cam3`` from west to east in
orientation R0. The lower row holds ``u_cam4`` to ``u_cam7`` from west to east, mirrored about the x axis (MX), so the
south edges of both rows face the center channel. All counts are estimates until the first synthesis.

The SRAM is the platform's ``fakeram_256x64``: 256 words of 64 bits, one read/write port, 16.72 x 42.0 um, with its
pins on M4 along one vertical edge. It has a typical view only, so every figure that rests on it is an estimate, and
its delays are derated by 10% in timing.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 1.0 ns in ``func`` and ``mbist``, 10 ns in ``shift`` and ``capture``
     - datapath, memories, MBIST engines
   * - ring
     - ``ring_clk``
     - 10 ns
     - register ring nodes
   * - TAP
     - ``tck``
     - 20 ns
     - TAP controller and test data registers

The three clocks are asynchronous in ``func`` and ``mbist``. In ``shift`` and ``capture`` the tester drives ``clk``
and ``ring_clk`` in phase. Uncertainty is 30 ps for setup and 8 ps for hold in every mode, and OCV is 5% on cells and
nets. The same three clock ports exist at both levels.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - What is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the function at 1 GHz, with the collar select free, so its own switching and both sides of every collar mux
       are timed
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - the scan chains at 100 MHz
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - capture at 100 MHz
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, collar select = 1
     - collars, March engines and SRAMs at 1 GHz

Clock trees
~~~~~~~~~~~

Each level builds its own tree of LVT buffers (``BUFx12f`` and ``BUFx16f``), with clock wires estimated on M5. Two
kinds of clock gate get special handling in the partition, because the tree builder taps a clock gate early by the
depth of the tree below it.

- The SRAM's clock gate feeds a single macro pin. It is held off the tree while the tree is built and then hung four
  buffers above the leaf of its nearest register, and it is sized to ``ICGx4`` to drive the SRAM's clock pin. The
  SRAM is then clocked somewhat ahead of the registers, which favours its read paths, the longest in the partition.
- The line buffer's gate clocks 2,048 registers. It is split into 64 gates of 32 registers each, placed among their
  registers, so that its enable is not captured hundreds of picoseconds before the registers that drive it.

The top's tree is balanced against the partition's insertion delay, which the partition's timing views carry as
clock tree path attributes.

Resets
------

Each domain has its own reset port. ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a
two-flop synchronizer in each level, so a domain leaves reset on the second rising edge of its clock after the port
rises. Only the synchronizer flops have an asynchronous reset, because no ASAP7 scan flop has one. Every other core
and ring flop has a synchronous reset or none. The TAP controller, its instruction register and ``MBIST_CTRL`` are
reset directly by ``trst_n``, with their recovery and removal timed against ``tck``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 50 ns
     - five ``ring_clk`` periods, so every ring node samples its core's ready flag low at least once and ends an open
       access with an error
   * - ``ring_rst_n``
     - 50 ns
     - five ``ring_clk`` periods, enough for the synchronizer and one packet position
   * - ``trst_n``
     - 40 ns
     - two ``tck`` periods, although the flops clear at once

What each reset does alone, and the edge on which its domain accepts its first transfer, is given in the interface
document. A port whose logic is in reset accepts nothing: ``pt_tready`` and every credit stay low.

Data flow
---------

Word kinds are coded in ``pt_tdata[63:62]``: a point, a matrix word or a retire marker. The top registers each word at
its west edge and decodes it. For a point it evaluates two half-plane tests for each camera, the left and right edges
of the camera's view in the lidar's x-y plane, with coefficients from ring registers. The result is an 8-bit
destination mask. Matrix words and markers go to their camera only. A word leaves the ingress only when every
destination has a credit for its 16-entry input FIFO, so the point bus never stalls.

The point bus is a broadcast of the 64-bit word with a valid bit for each partition. It runs east along the center
channel with one register stage per partition column, and branches north and south to the west edge of each
partition.

In the partition a point passes a fixed-latency pipeline that never stalls: row products (three stages), reciprocal of
depth by table and one Newton step (four stages), perspective products (two stages), then cull and bank hash (one
stage). The input FIFO admits a point only when the replay queue has a free entry for every point already in the
pipeline and for this one, so no point is ever dropped for lack of space.

The insert engine issues one operation per cycle: a replay entry if one is ready, otherwise the new point. It reads
the pixel's word, inserts the depth into the sorted list of four and writes the word back. In each cycle a bank
serves an insert write first, then a retire access, then an insert read. A point whose read loses its bank, or whose
column slot is still held by an older column, joins the replay queue. An operation whose pixel has an update ahead of
it in the insert pipeline takes that update's result by forwarding and needs no read, and the update ahead drops its
write. Back-to-back updates to one pixel therefore proceed at one per cycle with a single write at the end.

Latency
~~~~~~~

A point commits when its depth is written to its bank or handed to a younger update of the same pixel.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - top: port register, point copies, half-plane products, mask and credit check, bus launch
     - 5
   * - top: point bus, one register per partition column (up to column 3)
     - up to 3
   * - partition: input flop and FIFO, row products, reciprocal, perspective, cull and hash
     - 11
   * - partition: issue, SRAM read, forward and insert, write
     - 4
   * - total to commit, without contention
     - at most 23, against the specification's limit of 24

Replay queue size
~~~~~~~~~~~~~~~~~

Admission reserves a replay entry for each point in the ten pipeline stages between the FIFO and the insert engine,
plus the point being admitted. One insertion per cycle therefore needs at least 11 entries. ``REPLAY_DEPTH`` may be
set from 11 to 32. The value is chosen from the cell count of the first synthesis and stated in the README with the
burst figure that it gives.

Memories
--------

The eight SRAMs of a partition hold a 16-column window of the 240 x 128 grid, 2,048 pixels. The bank of pixel
``(c, r)`` is ``(r[2:0] + r[5:3] + r[6] + c) mod 8`` and its address is ``{c mod 16, r[6:3]}``. Rows 1, 2, 4, 8 or 16
apart, as a lidar's beams fall, spread over all eight banks, and words of one row in neighbouring columns fall in
different banks.

After every release of ``rst_n``, and after every memory test, the partition writes an empty word to all 2,048 pixels
in 256 cycles, eight banks at a time, with its credits held at zero, because the SRAMs hold arbitrary data until then.

Every SRAM sits behind a wrapper that holds its MBIST collar: a mux on every input and a compare on the read data,
both registered beside the macro. The collar's mux is the one gate that the function gains on the insert path.

Retire and output
-----------------

A marker for column ``m`` tells the partition that no later point of its camera lands below column ``m``. Column ``c``
retires once a marker with ``m >= c + 2`` has taken effect, because its 3x3 filter needs column ``c + 1`` complete. A
marker takes effect only after every point that arrived before it has been inserted. The retire engine reads the
words of columns ``c`` and ``c + 1`` for each row, takes the nearest depths of column ``c - 1`` from a 128 x 16-bit line
buffer, and writes an empty word over each pixel of column ``c`` after reading it. That is three bank accesses a row and
128 rows a column. Each of the three accesses waits on its own in a short queue for its bank. When the column is done,
its slot passes to column ``c + 16``.

A point is judged against the window that the markers which arrived before it define, not against the progress of
retirement. If its slot still holds an older column, it waits in the replay queue, and input slows down, so a lag in
retirement never drops points. A point below the oldest column held, or 16 or more columns beyond it, is dropped and
counted, never stalled, because the marker that would move the window may be behind it. A marker for column 240 ends
the frame: it retires the remaining columns through 239 and returns the window to column 0.

A retired column leaves as a packet of 129 words, a header and 128 pixels. The header carries the camera, the column
and the slice number of the marker that made the column ready. The top merges packets in a chain of four merge nodes
in the center channel, one per partition column. Each node takes the stream from the west and from the two partitions
of its column, and never interleaves two packets. Both hops are credit-based, and ``dep_tready`` low stops the chain.

Throughput
~~~~~~~~~~

The top takes one word per cycle while every destination has credit. A partition commits one insertion per cycle,
and drains a one-camera burst at 0.8 points per cycle or better. The partition's output carries one word per cycle,
and a column takes 129 words, so the burst figure holds only for bursts of at least 104 points per column:

.. math::

   n \ge 0.8 \times 129 = 103.2

The burst on which the figure is measured has 128 points per column, a marker after every column and rows spread as a
lidar's beams fall. With a marker per column, retire needs 384 bank accesses a column, and the inserts 256, so the
eight banks are busy about half of the time at 0.8 points per cycle.

Register ring, TAP and memory test
----------------------------------

The ring carries 8-bit symbols with a valid bit and a start-of-packet bit at 100 MHz, through the top's node,
``u_cam0`` to ``u_cam3``, ``u_cam7`` to ``u_cam4``, and out. A packet addresses a node by hop count, so the eight
partition copies need no identity of their own. A node reaches its core's registers through a four-phase handshake
with synchronizers. The registers run on the ungated core clock, and an access to a core in reset completes at once
with an error status.

The TAP follows IEEE 1149.1 with ``IDCODE``, ``BYPASS``, ``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_RESULT``.
Writing the run bit drains the design, runs one March C- engine in each partition on all eight SRAMs in parallel, and
clears the windows. Each SRAM reports a fail flag and its first failing address. The time from the run bit's update
to the last result bit is derived below.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - run bit through a synchronizer, drain of the bus and pipelines
     - about 50
   * - March C-, 10 operations on each of 256 addresses
     - 2,560
   * - window clear
     - 256
   * - status poll and ``MBIST_RESULT`` scan, 576 bits and TAP overhead at 20 ns a bit
     - about 12,000
   * - total
     - about 15,000, against the specification's limit of 50,000

Scan
----

There are 32 chains. Chain ``4K + J`` (``J`` = 0 to 3) is segment ``J`` of ``u_camK`` followed by top segment ``J``
in the channel of partition ``K``'s column. The four partition segments are balanced to one flop, because all eight
copies are the same netlist, and the top segments make up the difference, so all 32 chains lie within 1% of each
other. Chains are ordered by placement with no hop inside a partition over 25 um. A lockup latch sits at every
crossing between top and partition, and between ``ring_clk`` and ``clk`` flops in one segment. The scan flops are
swapped in by the project's own script, and the TAP and its test data registers stay outside the chains.

In the partition the scan flops are cut into four strips of equal count from west to east, one for each chain. A chain
starts with the strip's ``ring_clk`` flops, which lie near the scan pins, passes a lockup latch and continues through
the ``clk`` flops. The flops of a strip are ordered in bands 2.16 um tall from the south edge, alternating in
direction, and any hop over 15 um is then shortened by reversing a stretch of the order. A chain never ends on a
synchronizer's first stage. At the top each partition takes an equal share of the top's scan flops, those nearest to
its scan pins, and the share is cut into four segments. Each ``scan_in`` port drives its partition chain directly, as
in the RTL. The partition chain's scan output passes a lockup latch on ``clk`` placed at the partition's pin, because
every partition chain ends on ``clk`` flops. The top segment then runs from that latch to the ``scan_out`` port. It
starts at its flop nearest the pin, unless it holds ``ring_clk`` flops, which come first. Only the ``scan_out`` ports
are rewired by stitching. Every scan flop has only an inverted output, so each flop inverts the shifted bit.

Stitching writes the chains it built to ``scan_chains.txt``. The hand-off file ``scan_definitions.txt`` is traced
from each level's final database, and its format is given in the integration notes.

Floorplan
---------

Utilization is cell area (scan flops, clock tree, repair and tap cells included) plus macro area, over core area, on
the routed partition. The plan's first estimate of 28,000 cells did not hold. The first synthesis of ``lcp_cam`` gave
56,586 cells with 7,460 um2 of cell area, mostly in the projection's 13 pipelined multipliers (about 30,000 cells),
the retire engine's line buffer and window registers, and the two 64-bit FIFOs. The first outline was sized from that
figure with 25% for scan, the clock tree and repair, and came out at 51.4% once routed.

The outline is now restated from the second routed partition, whose cells, taps and SRAMs cover 14,503 um2. At 53%
that needs a core of 27,364 um2. The die area goal of the specification's limits, 27,800 um2, then leaves a 0.54 um
margin on each side and about 1.3 times the width as height. The floorplan script takes the largest die within the
goal on whole sites (0.054 um) and rows (0.27 um), and stops if its core is smaller than the 53% figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells, taps and SRAMs of the second routed partition
     - 14,503 um2
   * - core needed at 53%
     - 27,364 um2
   * - core, 2,688 sites by 700 rows
     - 145.152 x 189.000 um (27,434 um2, 52.9% on the area above)
   * - die with a 0.54 um margin
     - 146.232 x 190.080 um (27,796 um2, within 27,800)

The partition's data flow runs west to east: input FIFO and projection in the west third, the SRAMs and insert engine
in the middle, retire engine and output FIFO in the east third. The SRAMs stand in two rows of four, one on the north
edge and one above a 15 um band along the south edge, which keeps the south edge free for pins and taps. In each row
two mirrored pairs (MY, R0) put the pins of two macros on either side of a shared pin channel about 10 um wide. Points
enter near the south corner of the west edge and depth leaves near the south corner of the east edge. Ring and test
pins are on the south edge. The partition routes signals up to M6.

The top holds the two rows of partitions with channels of 12 um at most between columns and between rows, a west
strip for the ingress and the test and ring control, and an east strip for the egress. Its plan is given in `Top
floorplan and clocking`_.

Top floorplan and clocking
--------------------------

The top's own logic synthesizes to about 39,800 cells, against the plan's 15,000, mostly in the ingress's 32
half-plane products and the merge nodes' entry registers. The partitions route signals up to M6, so over a partition
the top has only M7, which runs north-south. Every east-west wire of the top therefore runs in a strip or in a
channel, and a cell placed in the wrong channel pulls its nets across a partition. Each function of the top is
therefore placed in a region of the strip or channel that its data passes through.

Outline
~~~~~~~

Every top coordinate is derived from the partition's LEF and from the placed partitions, so a restated partition
drops in without edits. The sizes below are for the restated partition of 146.232 x 190.080 um, whose pins keep
their offsets from its south-west corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - west strip
     - 36 um, for the ingress and the ring and test control
   * - east strip
     - 16 um, for the egress
   * - column channels and center channel
     - 12 um at most, rounded down to the 0.054 um site and 0.27 um row grid
   * - north and south edge bands
     - 4 um
   * - die
     - 672.894 x 400.140 um, 269,252 um2, against the goal of 270,000 um2

Regions
~~~~~~~

The top's netlist is flat. The floorplan script removes the synthesized buffer trees, whose buffers would each serve
loads in several regions, finds each function's registers by their hierarchical names, and gives every other cell
to the function of the nearest registers that it feeds, or else of the cells that feed it. Global placement keeps
each function inside its region. Every region is a single box, because global placement spreads a region over the
bounding box of its boxes, and the box of an L or T of channels takes in the partition corners between them.
Legalization runs without the fences, since the legalizer's own region handling fails on the first cell that finds
no site near its place (DPL-0017), and the cells then move by about 0.3 um on average. Cells that later stages add
(port, repair and hold buffers, lockup latches and the clock tree) are placed beside their loads.

Each merge node is split by input buffer. The registers of the north and south partitions' input buffers and
captures, with every gate that only one side's registers feed (the first levels of the output mux), stand in the
column channel north or south of the mouth, beside the depth pins. The rest of the node (the west buffer, the last
mux levels, the arbiter and the output register) is its core, along the center channel. The memory test's done and
fail captures of each partition stand in the core of their column's merge node, because a flag from column 3 can't
reach the west strip within a cycle, and the core reset synchronizer stands with the ingress, level with ``rst_n``.

In the table, ``K`` is a partition column, 0 to 3, with ``u_camK`` above the center channel and ``u_camK+4`` below
it. The cells and their area are those of the floorplan after the scan swap and the buffer removal, in run 3 of the
top's region record (run 11), on the restated partition's views.

.. list-table::
   :header-rows: 1

   * - Function
     - Instances
     - Cells
     - Cell area
     - Region
     - Region area
   * - ingress, with the bus stage of column 0, the register ring, whose coefficients feed the half-plane
       products, and the core reset synchronizer
     - ``u_ingress``, ``u_regs``, ``u_bus`` registers of column 0, ``u_core_reset_sync``
     - 22,385
     - 2,942 um2
     - west strip, 230 um tall, centered on the center channel
     - 7,925 um2
   * - ring node
     - ``u_ring_node``
     - 771
     - 96 um2
     - west strip, 45 um below the ingress, beside the ring pins
     - 1,553 um2
   * - TAP, MBIST control, ring reset synchronizer
     - ``u_tap``, ``u_mbist`` but its flag captures, ``u_ring_reset_sync``
     - 359
     - 54 um2
     - west strip, 30 um above the ingress, beside the TAP pins
     - 1,033 um2
   * - point bus stage of column ``K`` (1 to 3)
     - ``u_bus`` registers of column ``K``, with its credit capture and credit hop
     - 146 to 202
     - 30 to 32 um2
     - the crossing of the center channel and the channel west of column ``K``, between the ``pt_*`` pins of
       ``u_camK`` and ``u_camK+4`` (up to 31.9 um from their south edges)
     - 97 um2
   * - merge node ``K``, core
     - ``g_merge[K]`` but the partitions' buffers, the MBIST flag captures of ``u_camK`` and ``u_camK+4``
     - 705 to 1,338
     - 113 to 235 um2
     - center channel along column ``K`` (and the west half of the east strip's crossing for ``K`` = 3)
     - 1,441 to 1,512 um2
   * - merge node ``K``, north and south
     - input buffer and capture of ``u_camK`` (north) or ``u_camK+4`` (south), with the mux levels that only
       they feed
     - 763 to 1,078
     - 232 to 265 um2
     - channel east of column ``K`` (west half of the east strip for ``K`` = 3), from the center channel north or
       south, as tall as the cells need at 45%, beside the ``dep_*`` pins (up to 27.6 um from the south edges)
     - 566 to 661 um2
   * - egress
     - ``u_egress``
     - 1,047
     - 181 um2
     - east strip, east half, within 60 um of the center channel
     - 950 um2

Each partition's ring, TDR and scan connections are on its south edge, in the center channel 72 to 76 um from the
column's west edge (scan inputs at 20 um). The lockup latches that end the top's scan segments are placed at those
pins.

Wires across the channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The table counts, for the regions above, the wires that cross the center channel just east of each column's mouth,
where the partitions' ring and test pins are still to the east. Point bus wires are data, valid bits for the
partitions further east, and their credits. Broadcast nets are ``clk``, ``ring_clk``, ``tck``, ``rst_n``,
``ring_rst_n``, ``trst_n``, ``test_mode`` and ``scan_en``, each a single buffered trunk. The free tracks are those
of the 11.88 um center channel after rails and straps, less the global router's reserve (half of M2, a fifth of M4
and M6). M2 is also the first layer for the channel cells' own nets, so you should plan on M4 and M6.

.. list-table::
   :header-rows: 1

   * - Cut
     - Point bus
     - Merge chain
     - Ring
     - TAP and TDR
     - MBIST
     - Broadcast
     - Scan
     - Total
   * - column 0
     - 76
     - 0
     - 20
     - 5
     - 24
     - 8
     - 8
     - 141
   * - column 1
     - 72
     - 67
     - 20
     - 7
     - 18
     - 8
     - 8
     - 200
   * - column 2
     - 68
     - 67
     - 20
     - 7
     - 12
     - 8
     - 8
     - 190
   * - column 3
     - 0
     - 67
     - 20
     - 7
     - 6
     - 8
     - 8
     - 116

.. list-table::
   :header-rows: 1

   * - Free tracks
     - M2
     - M4
     - M6
     - M7
   * - center channel, east-west
     - 132
     - 198
     - 129
     -
   * - over a partition, north-south
     -
     -
     -
     - 1,620

The worst cut, 200 wires at column 1, takes 61% of M4 and M6. A column channel carries north-south on M3, M5 and M7
(233, 187 and 133 free tracks) the point bus branch (66 wires) and the depth inputs of the merge node (67) near the
center channel, and the scan wires of its east column's chains (16), and little else. Global routing gets no M7
over the partitions: its layer assignment laid runs across a partition on M3 and M5, which the partition blocks
(``runs/top_regions.rst``, run 12), so no top wire crosses a partition.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``pt_*``, ``clk``, ``rst_n``
     - west
     - within 30 um of the center channel
   * - ``test_mode``, ``scan_en``
     - west
     - just above the point stream
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - west
     - beside the TAP, above the ingress
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - west
     - beside the ring node, below the ingress
   * - ``dep_*``
     - east
     - within 30 um of the center channel
   * - ``scan_in`` and ``scan_out`` of chains ``4K`` to ``4K + 3`` of ``u_camK`` (``K`` = 0 to 3)
     - north
     - above the channel west of column ``K`` (the west strip for ``K`` = 0)
   * - ``scan_in`` and ``scan_out`` of chains ``4K`` to ``4K + 3`` of ``u_camK`` (``K`` = 4 to 7)
     - south
     - below the channel west of column ``K - 4`` (the west strip for ``K`` = 4)

A chain's scan input then runs down that channel to the partition's scan pins, 20 um from the column's west edge,
and the center channel carries no scan wire between columns but the top segments' links.

Clock trunks
~~~~~~~~~~~~

The tree of ``clk`` is built in two parts. A trunk of ``BUFx16f``, with a repeater every 80 um, runs from the
``clk`` pin east along the middle of the center channel to the middle of the die, then west and east to a branch
point between each pair of columns, and on to a tap at each column at the partitions' clock pins, which face each
other across the channel 71.2 um from the column's west edge. The four taps therefore lie at one depth. A tap drives
both partitions' clock pins and feeds the leaf trees of the column's own registers (merge node and bus stage). The
west strip has a tap of its own at its middle, fed through a loop east along the channel and back, because the port
beside the strip would otherwise clock it hundreds of picoseconds early. The loop has the column trunk's length and
number of repeaters and ends a branch's length from its tap, so every tap sees the same stages. The egress hangs on
the last column's tap. Only the leaf trees are left to the tree builder.

Clock gates are split to at most 32 registers each. The registers of a gate are taken in strips 20 um wide from the
west, odd strips from the north, so that a group that spans two strips stays at one end of both. Each gate is held
off the tree while it is built and then hung on the leaf net of its nearest register, and sized to ``ICGx4``. A gate
hung one buffer higher hangs on a net that spans the tap's whole tree, which gave clock slews of up to 777 ps.

The partitions' views give an insertion delay of 164 to 273 ps at SS from their clock pin (106 to 187 ps at FF). A
partition's port registers are therefore clocked about that much after the tap, while the top's registers at the
same tap are clocked 60 to 180 ps earlier, so hold repair pads the paths into the partitions. The flow's own report
(``flow/lcp_top/clock_report.tcl``) gives the clock arrival at the top's port registers, at the top's registers
beside each column's partition ports and at the partitions' registers, and the worst clock slew.

``ring_clk`` and ``tck`` get the same trunk along the center channel, with a tap at each column for the partitions'
pins and one in the west strip for the ring node and the TAP.

The targets are the sign-off limits: clock slew at most 60 ps, and the port registers within 50 ps of their mean
arrival at every corner. Hold repair should need far fewer than the 11,094 buffers of the earlier run.

Routing
~~~~~~~

No top net crosses a partition except north-south on M7. Every net whose loads spread over more than two columns
gets a trunk along the middle of the center channel after global placement: it runs straight from its driver and
branches to a tap in each strip and column that it passes, with a ``BUFx16f`` repeater every 80 um, and the
placement's repair builds only local trees below the taps. These nets are ``scan_en``, ``test_mode``, the resets,
the core reset's distribution and the MBIST and TDR controls. The top is repaired again on the global route's
parasitics, so that buffers follow the routed channels. Detailed routing starts only from a global route without
overflow.

Power
-----

The partition grid ends in M5 and M6 straps, with M6 shapes as its supply pins. The top adds M7 straps over the
partitions and M8 and M9 meshes fed by bumps at a 50 um pitch, VDD and VSS alternating, so that the bumps of one
rail are 71 um apart on the diagonal. M8 and M9 straps are 1.6 um wide at a 10 um pitch, VDD and VSS alternating
5 um apart. M9 is thin, so its straps are offset to put two straps of each rail under every 16 um bump pad, and
sign-off feeds each bump at every strap of its rail under the pad (``signoff/lcp_top.bumps.toml``, written from the
top's grid by ``flow/lcp_top/bumps.tcl``). Each SRAM counts 1.2 mW on top of its Liberty power. Idle banks have
their clocks gated.

IR drop
~~~~~~~

The specification limits static IR drop to 3% per rail at 1.25 times the power of the sustained run, with
overlapping cameras inserting together. Sign-off judges the drop at 1.0 times the power of its workload, so the
limit there is 3% / 1.25 = 2.4%. The drops of the two levels add, because the top's analysis ends at the partitions'
M6 pins and the partition's analysis starts from ideal supplies at those pins. The 2.4% is shared out as below, in
each level's ``ir_drop_pct``. The top takes the larger share, because the bumps of one rail are 71 um apart and feed
the partitions' current down through M9 to M7, while each partition is fed over 36 pin shapes a rail on M6.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.0 times the power
     - Share at 1.25 times the power
   * - partition
     - 0.4% (2.8 mV)
     - 0.5%
   * - top
     - 2.0% (14.0 mV)
     - 2.5%
   * - both
     - 2.4% (16.8 mV)
     - 3.0%

Sign-off takes the power at the typical corner (0.7 V) in ``func``, with the activity of one bench run. In the
partition that run is the workload run, a one-camera burst of 32 columns at 128 points per column, which draws
50.49 mW. At the top it is the ingress run, the sustained stream of one word per cycle, in which points that fall in
two cameras' views go to both and the two partitions insert together. Sign-off takes it because it is the first run
of the top's bench and the top's sign-off configuration names no workload. The top's own cells draw 8.2 mW in that run,
but sign-off charges every partition copy with the 50.49 mW of its own burst run, so the top is judged at 412.2 mW.
In the sustained run only the two or three partitions that share a point insert at once, so the top's drop errs
high.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - partition
     - 0.4%
     - 0.22% (1.55 mV), estimate
     - 0.22% (1.57 mV), estimate
     - sign-off of the second routed partition (run record *Second routed partition*)
   * - top
     - 2.0%
     - 2.62% (18.4 mV), not valid
     - 11.33% (79.3 mV), not valid
     - sign-off of the top after one round of detailed routing (run record *Top sign-off run and flat timing*)

The partition's figures rest on the SRAM's typical-only view and its stated 1.2 mW, so they are estimates. The
top's figures are not a valid measure of its grid. The route they were taken on left 104,193 router violations and
605 shorts, VDD to VSS among them, so the two rails are joined in places, and the worst VSS drop (at ``place4507`` in
the center channel) was not analysed. The top's drop, and with it the sum of both levels, stays unmeasured until a
clean route of the top is judged.

Verification
------------

The insert, replay and retire rules are model-checked in Murphi (``model/murphi``) at two banks, two columns and a
two-entry replay queue, with replays free to overtake younger points. A Python reference model (``model``) gives the
expected output of every bench case. The partition has its own bench, and the top's bench runs all eight partitions
as RTL. The partition's workload run prints ``FIGURE burst_points_per_kcycle``, and the top's runs print
``FIGURE ingress_points_per_kcycle`` and ``FIGURE mbist_cycles``. Latency to commit, the Vt mix, utilization, chain
lengths and hops, flat timing and the floorplan rules are measured by the project's own scripts under ``checks``.

RTL freeze
----------

The RTL is frozen from the commit that fixed design review row T1. From then on an RTL change needs a reason from a
report, a review row or a failing test, and its commit names that reason. Row T2 is open and is such a reason.
