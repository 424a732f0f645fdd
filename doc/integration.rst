Integration notes
=================

``lcp_top`` is delivered as a hardened block with eight copies of the hardened partition ``lcp_cam`` inside it. You
connect it to the point source, the ring host and the test controller on its west edge, to the depth consumer on its
east edge, and to the scan tester on its north and south edges. Power comes from bumps over the whole block.
Ports, registers and formats are given in the interface document, and the design in the specification.

**Both levels give SIGNOFF PASS** (the top on run 35, the partition on its sixth pass). The figures below name the
run that gave them, and the last section lists what is still open.

Placement and supplies
----------------------

The top is 672.894 x 400.140 um (run 26). It routes its signals up to M7 and holds its power mesh on M8 and M9 over
its whole area, so nothing of the chip may be routed across it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Pins
   * - west
     - M4
     - y = 83.0 to 85.0 um
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
   * - west
     - M4
     - y = 192.5 to 206.0 um, the middle of the edge
     - ``clk``, ``rst_n``, ``pt_tdata``, ``pt_tvalid``, ``pt_tready``
   * - west
     - M4
     - y = 232.1 to 232.2 um
     - ``test_mode``, ``scan_en``
   * - west
     - M4
     - y = 315.1 to 315.5 um
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
   * - east
     - M4
     - y = 199.9 to 207.6 um, the middle of the edge
     - ``dep_tdata``, ``dep_tvalid``, ``dep_tlast``, ``dep_tready``
   * - north and south
     - M5
     - on each edge four groups of four ``scan_in`` and four ``scan_out``, one west of each partition column: x =
       34.2 um in the west strip, 192.5, 350.7 and 509.0 um at column channels 0, 1 and 2
     - ``scan_in`` and ``scan_out``: chains 0 to 15 (``u_cam0`` to ``u_cam3``) on the north edge, 16 to 31 on the
       south edge

The positions are those of run 26's final database, which the floorplan script places (``flow/lcp_top/floorplan.tcl``).

The supply pins are the M9 straps themselves, 1.9 um wide at a 6.0 um pitch for each rail, VDD and VSS alternating 3.0
um apart. The block expects flip-chip bumps on a grid of 13 columns by 8 rows at a 50 um pitch, the first at (36.45,
25.07) um from its lower left corner, with 16 um pads. The bump in column ``c`` and row ``r`` (both from 0) is VDD
when ``c + r`` is even and VSS otherwise, and each pad lands on three straps of its own rail. The block's IR analysis
feeds the grid at exactly these sites (``signoff/lcp_top.bumps.toml``), so place the block where the chip's bump array
puts a bump of the right rail on every site. The sites and rails are given for orientation R0. If you mirror the
block, the sites move with it, and with eight rows a mirror about the x axis puts every VDD bump where a VSS bump
stood in R0.

The partition alone is 146.232 x 190.080 um and routes its signals up to M6. Its supply pins are 36 M6 straps a rail
across its full width at a 5.4 um pitch, which the top joins from its M7 straps.

Clocks
------

Drive ``clk``, ``ring_clk`` and ``tck`` from independent sources. No phase relation between them is assumed in
functional operation or during the memory test. During scan shift and capture, drive ``clk`` and ``ring_clk`` in
phase from the tester at 100 MHz. No clock is divided or generated inside the block.

Every port budget counts from the mean arrival of its clock at the block's port registers, not from the clock pin.
The table gives that mean arrival, the insertion delay at the ports, at each corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Period
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Largest distance from the mean at SS
   * - top
     - ``clk``
     - 1.0 ns, 10 ns in ``shift`` and ``capture``
     - 617
     - 498
     - 431
     - 46 ps over 232 registers
   * - top
     - ``ring_clk``
     - 10 ns
     - 524
     - 432
     - 379
     - 5 ps over 43 registers
   * - top
     - ``tck``
     - 20 ns
     - 560
     - 460
     - 402
     - 42 ps over 28 registers
   * - partition
     - ``clk``
     - as at the top
     - 274
     - 207
     - 171
     - 26 ps over 143 registers
   * - partition
     - ``ring_clk``
     - 10 ns
     - 54
     - 40
     - 32
     - 1 ps over 43 registers
   * - partition
     - ``tck``
     - 20 ns
     - 65
     - 48
     - 39
     - 1 ps over 74 registers

The top's figures come from the sign-off run of run 35 and the partition's from that of its sixth pass, both in the
``func`` mode. They rest on the SRAM's typical-only view and are estimates. The partition's Liberty views also carry
the spread of its whole tree as clock tree path attributes.

Resets
------

Each clock domain has its own reset. Hold each reset low for at least its minimum length. The resets may be asserted
and released in any order, and each may be used alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n``
     - 50 ns
     - through a two-flop synchronizer on ``clk`` in each level
   * - ``ring_rst_n``
     - 50 ns
     - through a two-flop synchronizer on ``ring_clk`` in each level
   * - ``trst_n``
     - 40 ns
     - directly, timed for recovery and removal against ``tck``

After ``rst_n`` rises, the partitions clear their windows for 256 cycles, so ``pt_tready`` can rise before the first
point is taken into a partition. What each reset does alone is given in the interface document, section Clocks and
resets. In ``shift`` and ``capture`` the synchronizers pass ``rst_n`` and ``ring_rst_n`` straight through, and the
tester drives them within the scan budget below. Hold ``test_mode`` and ``scan_en`` low in functional operation and
during the memory test.

Port budgets
------------

A budget is the delay outside the block, at most the figure given and at least 0, counted from the mean clock arrival
above. The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 2 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``mbist``
     - ``shift`` and ``capture``
   * - ``pt_tdata``, ``pt_tvalid`` in, ``pt_tready`` out
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``dep_tready`` in, ``dep_tdata``, ``dep_tvalid``, ``dep_tlast`` out
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 50 ps, because the chains' last flops also drive ``scan_out`` at 1 GHz
     - 4 ns
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``tms``, ``tdi``, ``trst_n`` in
     - ``tck``
     - 10 ns
     - 10 ns
   * - ``tdo`` out
     - ``tck``, falling edge
     - 10 ns
     - 10 ns
   * - ``rst_n``, ``ring_rst_n`` in
     - asynchronous
     - 1 ns to the synchronizers, no hold
     - 4 ns against ``clk``
   * - ``test_mode``, ``scan_en`` in
     - static
     - held at 0
     - held at 1 and 1 in ``shift``, 1 and 0 in ``capture``

``tdo`` changes on the falling edge of ``tck``. Its budget is counted against the falling edge one period after
launch, so the block has until the next rising edge and the tester strobes within the following 10 ns.

Point and depth streams
-----------------------

Send a camera's four matrix words before its first point, and a retire marker after each column. The top takes one
word per cycle while every destination partition has room. A packet leaves in 129 words with ``dep_tlast`` on the
last one. Keep ``dep_tready`` high for full throughput, because a partition that cannot send its columns stops taking
points once its window is full.

Register ring
-------------

Send one request at a time and wait for its response on ``ring_out_*`` before the next. The top is hop 0 and the
partitions follow in the order ``u_cam0`` to ``u_cam3``, then ``u_cam7`` to ``u_cam4``. A response with status 1 means
that the addressed core was in reset. The registers of every hop are listed in the interface document, section
Register ring.

Test access
-----------

Scan
~~~~

Drive ``test_mode`` and ``scan_en`` high and clock ``clk`` and ``ring_clk`` in phase at 100 MHz to shift, then lower
``scan_en`` for capture. There are 32 chains, from ``scan_in[N]`` to ``scan_out[N]``, of 2,598 to 2,600 flops each
(2,343 in the partition and 255 to 257 at the top), with 33 lockup latches at the top and one in each partition (run
34's routed top and the sixth partition pass, run records *Top on the sixth partition pass, runs 33 and 34* and
*Sixth routed partition*; stitching places the partition's latches, so their count can change with its placement).
Every scan flop inverts the shifted
bit, and the lockup latches do not, so a chain of ``L`` flops delivers a bit on ``scan_out`` after ``L`` shift clocks,
inverted when ``L`` is odd. The TAP and its test data registers are not on the chains.

The chain definition file is traced from the level's final database. After a title line and ``#`` comment lines that
name the fields, each chain has a ``chain`` line, its ``segment`` lines, and a ``flop`` or ``latch`` line for each
element in shift order. A segment is a run of neighbouring flops of one level or partition chain on one clock and
edge. Positions count from the scan-in port, and inversions from the scan-in port to the element's output.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - index, scan-in port, scan-out port, then ``length``, ``latches`` and ``inversions``, each followed by its count
   * - ``segment``
     - chain, segment index, level (``lcp_top`` or ``lcp_cam``) or partition chain (``u_camK/J``), clock, edge
       (``rise``), first and last flop position
   * - ``flop``
     - chain, position, instance, inversions
   * - ``latch``
     - chain, latch index, instance, clock, open phase (``low``), position of the flop before it, inversions, x and y
       in um in the level that holds the latch

At the top, chain ``4K + J`` starts at ``scan_in[4K + J]`` with partition chain ``J`` of ``u_camK``, then passes the
lockup latch at that partition's pin and the top segment (Interface, Scan). The top's file lists the
partition's flops and latches under their names in the top (``u_camK/...``), and the ``latches`` count of a chain
includes the partition's latches.

TAP and memory test
~~~~~~~~~~~~~~~~~~~

The TAP is an IEEE 1149.1 port with ``IDCODE`` ``0x14C50001``, ``BYPASS`` and the three memory test registers. It has
no boundary-scan register, and ``tdo`` is driven low outside the shift states, because the block has no TDO enable.
If the chip joins this TAP to others, put ``tdo`` behind the chip's own TDO mux. Reset the TAP with ``trst_n`` at
power-up or with five ``tck`` cycles of TMS high.

To test all 64 SRAMs, follow the sequence of the interface document, section TAP, Running the memory test: write 1
to the run bit of ``MBIST_CTRL``, read ``MBIST_STATUS`` until done, read the 576 bits of ``MBIST_RESULT``, then write
0 to the run bit. Input is held off during the test, and columns that were not yet retired are lost.

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/LEVEL``, and ``make handoff-cam`` those of
the partition alone. The partition's 15 files were written from its sixth routed pass, which gives SIGNOFF PASS
(``runs/sixth_partition.rst``), and the top's 15 from run 35 (``runs/top_run35.rst``), which also gives SIGNOFF PASS. The top's timing views are written from ``constraints/lcp_top/views.sdc``, which leaves out the ports'
driving cell, and ``make check-views`` confirms for both levels that no port arc and no clock insertion attribute of
``clk``, ``ring_clk`` or ``tck`` carries a driver's delay (PASS on run 35 and the sixth pass: every table of each
hand-off view equals the view written again without a driver, and a driver would add 30 to 35 ps to ``clk``'s
insertion at SS).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - Use
   * - layout
     - ``LEVEL.gds``
     -
     -
     - merging into the chip. The SRAM cells are empty, since the platform's SRAM has no layout, so merge the
       memory's own layout over them.
   * - abstract
     - ``LEVEL.lef``
     -
     -
     - chip placement and routing: outline, pins, and every used layer blocked
   * - timing, slow
     - ``LEVEL_ss.lib``
     - SS, 0.63 V, 100 C
     - the top's ``func``, the partition's flow constraints (``clk`` at 1 GHz with ``scan_en`` free and no port
       drivers)
     - chip setup timing, with the clock tree path attributes of the block's tree
   * - timing, fast
     - ``LEVEL_ff.lib``
     - FF
     - as the slow view
     - chip hold timing
   * - timing, typical
     - ``LEVEL_tt.lib``
     - TT, 0.7 V
     - as the slow view
     - power
   * - netlist
     - ``LEVEL.v``
     -
     -
     - chip simulation and timing, with filler and tap cells left out. ``LEVEL_physical.v`` holds them too, for
       LVS and power connection.
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``, ``LEVEL_tt.spef``
     - one a corner
     -
     - chip timing. The kit has one set of extraction rules, so the three files hold the same extraction.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_mbist.sdc``
     - SS
     - one file a mode
     - chip timing of each mode, flattened from the routed database with the clock tree built
   * - scan chains
     - ``LEVEL_scan_definitions.txt``
     -
     - ``shift``
     - pattern generation and chain tests, in the format above

The timing views are written from the routed database with its extracted parasitics, one corner in each session,
with the ports driven by a sharp edge. The partition's views rest on the SRAM's typical-only view, so their timing is
an estimate.

Open items
----------

Both levels are signed off on the present RTL. What stands open is listed in ``signoff/pending`` with its figure and
cause, and that list is the one to read. In short, on run 35, the routed top on the sixth pass's views (its final
stage starts from a change order on the routed database and a trim on that database's extraction; outline, pins and
bumps as run 26's):

* Flat timing across both levels passes in 6 of 8 sessions and fails in ``func`` and ``mbist`` at SS by 5.3 ps on
  one endpoint: ``scan_in[13]`` into ``u_cam3/u_ring_node.out_data[4]``, the head of the partition's scan chain 1 on
  ``ring_clk``, under the 1 ns bound between ``clk`` and ``ring_clk``. The top's input buffer drives 38.3 fF to
  ``u_cam3/scan_in[1]``, which reads 418 ps of slew there; sign-off, timing the partition by its view, reads +82.7 ps.
  In those modes ``scan_en`` is held low, so the register does not take its scan input; the constraints bound the path
  all the same, and it stays open.
* The scan shift, memory test and reset simulations of the final netlists pass.
* ``scan_in`` enters each partition without a lockup latch (design review row V2), which the flow repairs as port
  hold.
