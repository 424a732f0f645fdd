Top point input, ingress flops and scan order
=============================================

The top sign-off run (``runs/top_signoff.rst``) left three faults that the RTL and the stitching could mend without
a new route: the worst setup path from ``pt_tdata`` into the ingress copies, 32 stage-2 ingress flops that synthesis
removed and rtl could not judge, and a chain order that rewired the partitions' scan inputs, so that equiv and rtl
could not run. Its crossings check also listed 29 crossings in func and mbist with no entry. The top was then
synthesized, floorplanned, gridded, placed and stitched again on the partition's views of its second routed pass
(``make synth-top floorplan-top pdn-top place-top scan-top CAM_VIEWS=s3``, 3 threads, placement 18 minutes), and
the checks below ran on that scan-stage database. Nothing later than the scan stage was built.

Point input
-----------

The sign-off run's worst setup path ran from the west pins straight into the copies of the point position that sit
beside the 32 adder trees::

   setup -170.5 ps at SS (pt_tdata[25] to u_ingress.point_copy[53], 378 endpoints)

``pt_tdata`` is now captured only by the port register and the skid register, and the eight copies load from the
port register one cycle later, together with a copy of the whole word (``word_copy``) for stage 2. ``pt_tready`` and
the skid are unchanged. A word now leaves the ingress on the fourth edge after it is accepted instead of the third.
``make check-latency`` gives::

   latency: worst top 8, worst partition 14, worst total 22 cycles against 24

The sign-off slack needs a routed top and was not measured again. On the scan-stage database (func constraints,
estimated parasitics, ideal clocks) the paths from ``pt_tdata`` moved as follows. The copies' worst path now comes
from the credit check through the stall chain into their load enable.

.. list-table::
   :header-rows: 1

   * - Path at SS, scan stage
     - Before
     - After
   * - worst from ``pt_tdata``
     - +188.3 ps into ``point_copy[150]``
     - +337.9 ps into ``input_word[63]``
   * - worst into ``point_copy``
     - +188.3 ps from ``pt_tdata[10]``
     - +99.6 ps from ``credit_count[30]``
   * - flow's worst setup at the scan stage (flow constraints)
     - -266.7 ps, TNS -2,451.8 ps
     - -250.5 ps, TNS -1,570.7 ps

Stage-2 ingress flops
---------------------

Stage 2 held both carry-save words of every half-plane sum in full. Only the sign of each sum is read, and the carry
word's two low bits are zero, so no carry leaves the sum word's two low bits. Stage 2 now keeps bits 22 to 2 of both
words, and the ``[[retimed]]`` entry that listed the 32 unread sum bits is gone. The 32 constant carry bits go with
them. Synthesis gives 39,677 cells with 8,288 flops, against 39,825 and 8,223 before (65 new flops for the copy
stage).

The top bench passes all its runs on the new RTL, without a change to the bench
(``signoff run signoff/lcp_top.toml --only bench``, 12 of 12 items, ``ingress_points_per_kcycle`` 1000,
``mbist_cycles`` 15,110, both as before). ``coverage`` passes 3 of 3 items, and ``gatesim`` 14 of 14 on the
synthesized netlist and on the scan-stage database. ``mutants`` was not run again, since it took 5,759 s at six
cores in the last sign-off run, so ``lcp_top:mutants`` still rests on the earlier RTL.

Chain order
-----------

Chain ``4K + J`` now runs from ``scan_in[4K + J]`` straight into chain ``J`` of ``u_camK``, whose scan input keeps
its RTL driver, then through a DLLx1 on ``clk`` placed at the partition's ``scan_out[J]`` pin, then through the top
segment to ``scan_out[4K + J]``. Only the ``scan_out`` ports are rewired, so ``[[inserted]]`` now names just those.
A top segment on one clock starts at its flop nearest the partition's pin.

The first stitch put ``u_ring_node.u_ring_sync.stage1[0]`` last among the ring flops of chain 19, right before the
lockup latch to the core flops. Unlike a scan input, the latch's data input is live in func, and crossings failed::

   fail synchroniser/u_tap.run_request: u_ring_node.acknowledge to u_ring_node.u_ring_sync.stage1[0]: stage 1 of 2
   (u_ring_node.u_ring_sync.stage1[0]) must feed one flip-flop of its own clock and nothing else, and feeds
   scan_lockup_19_1, u_ring_node.u_ring_sync.data_out[0]

Stitching now moves the nearest other flop of the same clock in behind a synchronizer's first stage that would
drive a lockup latch.

The chain file keeps its format, with the partition element first in each top chain. The chain check
(``checks/scan_chains.tcl``) now wants the partition first, driven by the ``scan_in`` port, and a lockup latch on
the partition chain's last clock behind every partition scan output. Its self-test at the top level
(``tests/cases/scan/selftest.sh chains`` with ``LEVEL=lcp_top``, on a copy of the previous placement stitched in the
new order and again on the new scan-stage database) refused the broken database and the corrupted chain file::

   scan chains: FAIL chain 22 position 2 (g_merge\[0\].u_merge.g_buffer\[2\].g_entry\[2\].g_used.word\[23\]$_DFF_P_):
   SI is driven by u_cam5's scan output without a lockup latch

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (routed top, last sign-off run)
     - After (scan stage)
   * - chains, length
     - 32, 2,595 to 2,596 flops
     - 32, 2,597 to 2,598 flops
   * - lockup latches
     - 36
     - 36
   * - worst hop at the top (Manhattan, centers)
     - 216.8 um
     - 161.5 um (chain 3); latch to first top flop up to 119.7 um, median 47.2 um
   * - chain check
     - pass
     - pass
   * - scan shift simulation
     - pass, 18 s
     - pass, 22 s
   * - equiv
     - error, the partition scan inputs can't be listed
     - pass, 6 of 6 items (8,288 registers), 128 s
   * - rtl
     - error, as equiv
     - pass, 6 of 6 items (8,576 registers), 250 s
   * - structure
     - pass
     - pass, 7 of 7 items, 36 listed latches

The chain check ran as the top line of ``make check-scan-chains`` with the scan-stage database in place of the final
one and the partition's chain file and Liberty of its second routed pass. The scan shift simulation ran
``checks/scan_shift/run.py --level lcp_top`` on a netlist written from the scan-stage database with the partition's
netlist of that pass. equiv, rtl and crossings read the scan-stage database copied to the configuration's final
database path (``-D cam_views=build/lcp_cam/views_s3``).

Crossings
---------

The 29 crossings of func and mbist were the resets into the partitions (16), the lockup latches on ``clk`` into
partition chain 1, which starts on ``ring_clk`` flops (8), and five unnamed copies of ring request address bits that
synthesis makes as the read address of the top's coefficient store (5). Capture had the latches and the address
copies (13). They are now listed as follows.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Why
   * - ``rst_n``, ``ring_rst_n`` into ``u_cam*``
     - other
     - each partition releases them through its own two-flop synchronizers, which its own sign-off checks under the
       reset scheme; the reset scheme here fails them because a macro pin is no flip-flop
   * - ``scan_in[4K + 1]`` into ``u_camK/scan_in[1]``
     - other
     - scan path only, blocked by ``scan_en`` at the partition's ``ring_clk`` flops in func, mbist and capture, and
       timed in shift, where ``clk`` and ``ring_clk`` are related
   * - ring request into the core
     - qualified
     - the entry no longer names its registers, so that it also takes the unnamed address copies

The lockup latches no longer face a partition input, so the latch crossings are gone. With the resets first under the
reset scheme, crossings failed with ``rst_n reaches u_cam0.rst_n, which is no flip-flop``. Naming every ``scan_in``
bit in one entry made all 32 ports asynchronous, so the entry names the eight that enter chain 1.

``signoff run signoff/lcp_top.toml --only crossings`` on the scan-stage database then passed 15 of 15 items in
133 s, with 830 crossings and none unlisted in func, capture and mbist (before: 29 unlisted in func and in mbist, 13
in capture). The synchronizer item holds the 7 crossings into ``u_tap.run_request`` and the ring handshake again,
and the ring request entry takes 22 crossings in each mode, the five address copies among them. The
``lcp_top:crossings`` row is removed from the pending list, as are ``lcp_top:equiv`` and ``lcp_top:rtl``.

Not done
--------

- The top was not taken past the scan stage, so slack, clocks and every layout check still rest on the last routed
  top with the old RTL and order. Crossings must be judged again on the next routed top.
- The copies' load enable now comes through the ingress stall chain and drives 288 flops; it is the copies' worst
  path at the scan stage (+99.6 ps with ideal clocks).
