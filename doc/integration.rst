Integration notes
=================

``lcp_top`` is delivered as a hardened block with eight copies of the hardened partition ``lcp_cam`` inside it. You
connect it to the point source on its west edge, to the depth consumer on its east edge, and to the ring host, the
test controller and the scan tester on the west part of its south edge. Its ports, registers and formats are given in
the interface document.

Views
-----

``make handoff`` builds the hand-off views of both levels from a clean checkout and collects them under
``build/handoff/LEVEL``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing, slow and fast corners
     - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``
   * - netlist
     - ``LEVEL.v``
   * - parasitics, from the kit's one set of extraction rules
     - ``LEVEL.spef``
   * - constraints, one flattened file for each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_mbist.sdc``
   * - scan chain definitions
     - ``LEVEL_chains.txt``

The timing views are written from the routed database with extracted parasitics, one corner in each session, with
the ports driven by a sharp edge. The SRAM has a typical view only, so the partition's views rest on it and their
timing is an estimate.

Scan chains
-----------

Drive ``test_mode`` and ``scan_en`` high and clock ``clk`` and ``ring_clk`` in phase at 100 MHz to shift. There are
32 chains, from ``scan_in[N]`` to ``scan_out[N]``. Every scan flop inverts the shifted bit, and the lockup latches do
not, so a chain of ``L`` flops delivers a bit on ``scan_out`` after ``L`` shift clocks, inverted when ``L`` is odd.

The chain definition file lists each chain and its elements in shift order, one line each, with ``#`` comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - index, scan-in port, scan-out port, flop count, lockup latch count
   * - ``element`` (flop or latch)
     - chain index, position, ``flop`` or ``latch``, instance, clock, x and y in um
   * - ``element`` (partition)
     - chain index, position, ``partition``, partition instance, partition chain

At the top, the last element of chain ``4K + J`` is partition chain ``J`` of ``u_camK``, which the partition's own
file defines.

Clocks and resets
-----------------

Drive ``clk``, ``ring_clk`` and ``tck`` from independent sources. No phase relation is assumed between them in
functional operation. During scan shift and capture, drive ``clk`` and ``ring_clk`` in phase from the tester at
100 MHz.

Hold each reset low for at least its minimum length (``rst_n`` 50 ns, ``ring_rst_n`` 50 ns, ``trst_n`` 40 ns). The
resets may be asserted and released in any order. After ``rst_n`` rises, the partitions clear their windows for 256
cycles, so ``pt_tready`` can rise before the first point is taken into a partition. Hold ``test_mode`` and ``scan_en``
low in functional operation and during the memory test.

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
that the addressed core was in reset.

Memory test
-----------

Load ``MBIST_CTRL`` with 1 through the TAP, poll ``MBIST_STATUS`` until the done bit is set, then scan out
``MBIST_RESULT`` (576 bits, ``u_cam0`` first). Load ``MBIST_CTRL`` with 0 to return to functional operation. Input is
held off during the test, and columns that were not yet retired are lost.

Power
-----

The top is fed from bumps at a 50 um pitch over its whole area, VDD and VSS alternating, on M9. The partition's supply
pins are M6 shapes, and the top's grid joins them from M7.
