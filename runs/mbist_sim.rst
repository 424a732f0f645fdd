Memory test on the final netlists
=================================

``sim/mbist/run.sh`` with two threads (what ``make check-mbist-sim THREADS=2`` runs) ran the memory test through the
TAP on the top's final netlist from its first detailed routing round (``runs/top_route.rst``, the netlist that
``runs/top_signoff.rst`` judged) with eight copies of the partition's final netlist of its second routed pass
(``runs/second_partition.rst``). Both are gate level, with the kit's cell models and the SRAM model with planted
stuck bits. The earlier run of this test had used the top's synthesized netlist, and left ``u_cam5`` without a
fault.

Changes
-------

- A fault was planted in ``u_cam5`` (bank 4, bit 33 at 0x3C stuck at 0), so every partition holds one. ``u_cam0``
  bank 7 keeps its two faults, a stuck-at-1 bit at 0x5A and a stuck-at-0 bit at the lower address 0x13. March C- sees
  the stuck-at-1 bit first, so 0x5A must be reported.
- The fault list now claims the cycle count (15,010), and the testbench fails on any other count as well as on a
  count over 50,000.
- The self-test runs twice: with the ``u_cam2`` fault claimed in the wrong bank, and with a count one poll short
  (14,550). Both must fail.

Run
---

The Verilator build took 738 s with two jobs, and each run 17 s::

   mbist: top netlist /var/cache/lcp-build-sim/lcp_top/final.v
   [1917000] mbist: run bit updated at cycle 1907
   [5137000] mbist: MBIST_STATUS 00001100 after 7 polls, cycle 3230
   mbist: u_cam0 bank 7 failed first at 5a, as planted
   mbist: u_cam4 bank 1 failed first at 7e, as planted
   mbist: u_cam5 bank 4 failed first at 3c, as planted
   [17277000] mbist: 64 of 64 SRAMs as expected, 8 failed
   FIGURE mbist_cycles 15010
   [18797000] mbist: run bit cleared, MBIST_STATUS 00000000
   mbist: no errors
   ...
   [17277000] mbist: 64 of 64 SRAMs as expected, 0 failed
   FIGURE mbist_cycles 15010
   MBIST SIM PASS

The self-test (``sim/mbist/run.sh selftest``, which ``make check-mbist-sim-selftest`` runs) refused both wrong
claims::

   [17277000] ERROR: u_cam2 bank 4: fail 0 at 00, expected a fail at 00
   [17277000] ERROR: u_cam2 bank 5: fail 1 at 00, expected a pass
   mbist selftest: mbist_wrong_claim.txt was refused
   [17277000] ERROR: 15010 cycles, expected 14550
   mbist selftest: mbist_wrong_cycles.txt was refused
   mbist selftest: PASS, both wrong claims were refused

.. list-table::
   :header-rows: 1

   * - Run
     - Top netlist
     - Partitions with a fault
     - SRAMs as expected
     - Cycles
   * - before
     - synthesized
     - 7 of 8
     - 64 of 64, 7 failing
     - 15,010 (limit only)
   * - after
     - final, routed
     - 8 of 8
     - 64 of 64, 8 failing
     - 15,010 (claimed and limit)

Not checked
-----------

The run has no timing: it is two-state, with the sequential cells replaced by models that update through
nonblocking assignments, so it shows the netlist's function and not its behaviour at 1 GHz. Stuck bits are all found
by the first two March elements, so the descending elements are not exercised. The address field of a passing SRAM
is not checked.
