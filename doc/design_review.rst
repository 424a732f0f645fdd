Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row
below is a fault that was shown with a failing case, the fix that the specification now carries, and the test or run
that covers it. Rows R1 to R12 come from the first review of the plan, rows S1 to S4 from a second one, rows M1 to
M3 from the Murphi models of the insert, replay and retire rules, rows T1 and T2 from the top bench, and rows V1 to V8
from a review of the top's regions, clock trunks, chain order and point input stage, and of the partition's restated
outline.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The window was never cleared after reset, so the first point met an arbitrary word. Column 239's slot kept its
       data into the next frame's column 15, and nothing returned the window to column 0.
     - critical
     - The partition clears all 2,048 pixels after every ``rst_n`` release and after MBIST, with credits at zero. The
       retire engine clears each pixel it reads. A marker for column 240 retires through 239 and returns the window to
       column 0.
     - partition bench ``test=frames``: random SRAM contents, no MBIST, two frames with a near point at (239, r) and
       a far one at (15, r), and ``rst_n`` in mid-traffic
   * - R2
     - Retire work per column (384 reads, 128 clears, 129 output words) outran a 0.8 points per cycle burst at 64
       points per column, and the output port alone needs 103 points per column.
     - critical
     - Retire reads columns ``c`` and ``c + 1`` once a row and keeps column ``c - 1`` in a line buffer, three bank
       accesses a row. The output bound of 104 points per column is stated, and the burst figure is measured at 128.
     - partition bench ``test=workload`` (figure at 128 points per column) and ``test=rates`` (64 points per column
       against the stated bound)
   * - R3
     - A 16-beam lidar puts rows 8 apart, which a hash of ``(r + c) mod 8`` sends to one bank.
     - major
     - Bank ``(r[2:0] + r[5:3] + r[6] + c) mod 8``, address ``{c mod 16, r[6:3]}``.
     - partition bench ``test=rates``: bursts at row pitches 1, 2, 4, 8 and 16
   * - R4
     - A point that loses its bank replays after a younger point to the same pixel has issued. Forwarding only from
       older points lets it read a stale word and overwrite the younger depth.
     - major
     - Forward from any update ahead in the insert pipeline in issue order, and drop that update's write.
     - Murphi pipeline model; partition bench ``test=rates``: dual returns behind a point in the same bank, at every gap
       from 1 to 7 cycles
   * - R5
     - MBIST started while ``dep_tready`` is low and a packet is half sent left a packet without ``dep_tlast`` and
       deadlocked the merge chain.
     - major
     - MBIST entry stops admission, commits every point, finishes any packet already started, then runs.
       ``MBIST_STATUS`` shows the drain.
     - top bench ``test=mbist``: run bit set with ``dep_tready`` low in mid-packet
   * - R6
     - A TAP behind a release synchronizer is not reset while ``tck`` is stopped, so ``trst_n`` could not abort MBIST.
     - major
     - TAP controller, instruction register and ``MBIST_CTRL`` on asynchronous-reset flops driven by ``trst_n``,
       with recovery and removal timed against ``tck``.
     - top bench ``test=tap``: ``trst_n`` pulsed with ``tck`` stopped, TMS on the first edge after release, and
       ``trst_n`` during MBIST
   * - R7
     - A ring symbol on the first edge after ``ring_rst_n`` was lost and the rest of its packet misread as a header.
       A ring read of a core in reset never got its acknowledge.
     - major
     - Start-of-packet bit, and a node discards a packet without its start. The first edge after reset is stated.
       An access to a core in reset completes at once with an error.
     - partition bench ``test=ring``
   * - R8
     - The collar select, held by case analysis in both modes, was timed in neither, yet it switches at 1 GHz.
     - major
     - The select is free in ``func``. It changes only while both sides hold ``ce_in`` low for two cycles around it.
     - sign-off timing of ``func``; top bench ``test=mbist`` enters and leaves MBIST with traffic flowing
   * - R9
     - TDO launched on the falling edge and timed against the next rising edge with a 10 ns budget had no time at all.
     - major
     - The budget is read as half the period on each side, and the SDC times ``tdo`` against the falling edge one
       period after launch.
     - sign-off timing of ``tdo`` in every mode
   * - R10
     - The top's IR share was too small, because sign-off charges every partition copy with its own burst power.
     - major
     - Shares at 1.0 times the power: partition 0.4%, top 2.0%. The top's M8 and M9 straps are sized from an early top
       IR run with the real bump map.
     - ``signoff run --only layout`` on the placed top (not yet run)
   * - R11
     - Sized at 53% from the synthesized area, the routed partition would land near 60%.
     - major
     - Utilization is measured on the routed partition, and the first outline allows 25% growth.
     - the project's utilization check on the placed and routed partition
   * - R12
     - With fewer than 11 replay entries, admission caps a conflict-free stream below one insertion per cycle.
     - minor
     - ``REPLAY_DEPTH`` is sized within 11 to 32.
     - partition bench ``test=rates``: a conflict-free stream (974 points per kcycle)
   * - S1
     - With 64 points and one marker per column, retirement lags behind the markers that have arrived. Judged against
       retire progress, column 29's points would be dropped as 16 beyond the oldest column held, and every later
       point of the burst lost.
     - critical
     - A point is judged against the window of the markers that arrived before it. A point whose slot still holds an
       older column waits in the replay queue, and admission stops while the queue is full.
     - Murphi message model; partition bench ``test=rates`` at 64 points per column
   * - S2
     - An insert write and a retire access could meet in one single-port bank, and only insert reads were told to
       wait.
     - major
     - Each bank serves an insert write, then a retire access, then an insert read. Each retire access waits on its
       own in a short per-bank queue.
     - Murphi pipeline model; partition bench ``test=workload``
   * - S3
     - No minimum reset length was given. A 4 ns ``rst_n`` pulse could fall between two ``ring_clk`` edges and leave a
       ring node waiting forever for an acknowledge.
     - major
     - ``rst_n`` lasts at least 50 ns, five ``ring_clk`` periods. A node ends an open access with an error when the
       core-ready flag falls, and the four-phase handshake realigns by itself.
     - partition bench ``test=ring``: ``rst_n`` of 50 ns in mid-access
   * - S4
     - The slice number in the output header had no defined source, and its value would change with output
       back-pressure.
     - minor
     - The marker carries the slice number, and each column's header takes it from the marker that made the column
       ready to retire.
     - partition bench ``test=frames``
   * - M1
     - Slot tags held only a column number. Point (0, 5), then a marker for column 240 with no earlier marker, then
       point (0, 5) again: the second point matched the old frame's unretired column 0, left in the old frame's
       packet and was then cleared.
     - major
     - Points and slot tags carry a frame number, and a point issues only when column and frame both match.
     - Murphi models (fault ``frame_end_without_hold``); partition bench ``test=frames``
   * - M2
     - A frame bit alone fails for an empty frame. Point (0, 1), marker 240, marker 240, point (0, 0): the last point
       carried the first frame's bit and issued into its column 0.
     - major
     - No marker enters the pipeline between a marker for column 240 and the hand-off of column 239's slot to the
       next frame.
     - Murphi message model; partition bench ``test=frames``
   * - M3
     - Admission stopped only while the marker queue was full. Marker 3, a point of column 17 waiting in replay, then
       markers 4 to 9 back to back: markers 8 and 9 were admitted while the queue had room and reached it full.
     - major
     - A marker is admitted only if the queue has a free entry for every marker in flight and for this one.
     - Murphi models (fault ``marker_admission_without_reservation``)
   * - T1
     - A memory test requested while a partition's input FIFO is full behind a full replay queue, whose points wait
       for a column that is ready but not yet started, never starts. The drain holds retire, so that column never
       starts, the replay entries never leave, and the FIFO head keeps the front from going idle. One camera:
       columns 0 and 1, marker 3, then 27 points for column 17, with ``dep_tready`` low from word 20 of column 0,
       then the run bit and ``dep_tready`` high. ``MBIST_STATUS`` stayed at running for 51,000 cycles.
     - major
     - Fixed. The front reports idle when its head word waits for a replay or marker entry and nothing is in flight,
       so the drain ends. When the test starts, the points and markers left in the input FIFO are discarded with
       their credits returned, so that no marker retires a column of the cleared window.
     - top bench, ``+test=drain``
   * - T2
     - A write of 0 to the run bit while the partitions still drain takes the partition from its drain straight to the
       clear, with no discard. A word that waits in its input FIFO for a replay or marker entry is taken after the
       clear, and a marker among them retires empty columns of the cleared window, which moves ``m_last``. Seen in
       a variant of the top bench's drain run with the abort during the drain.
     - minor
     - Fixed. The partition counts the words in its FIFO when its drain starts and admits only those during the drain.
       A drain that ends without a test discards the words that were in the FIFO when the run bit fell and that the
       drain did not admit, then clears the window. Words that the top lets in after the write wait behind them and
       are taken after the clear.
     - top bench, ``+test=drain_abort``

   * - V1
     - The ``clk`` trunk runs east along the center channel with the west strip on its first tap and the egress on its
       last, three column steps apart. One step of 158 um of BUFx16f trunk takes at least 66 ps at SS and 47 ps at FF,
       so the ``pt_*`` and ``dep_*`` port registers are clocked at least 200 ps apart, and both can't lie within the
       50 ps port skew bar of one mean arrival.
     - major
     - Fixed in the flow. The trunk runs from the channel's middle with matched branches, and the west strip's
       loop has the column trunk's length and repeaters, so the partitions' clock pins are reached within 6 ps of
       each other. On the placed top's tree the ``clk`` port registers lie within 31.1 ps of their mean at SS and
       20.9 ps at FF. The clock slew is still over its bar (102.6 ps at SS on run 11 of the top's region record).
     - the project's clock report on the tree (runs 5, 9, 11 and 19 of the top's region record); signoff
       ``clocks`` on run 19's routed top (in a partial run): ``clk`` port registers up to 89.9 ps from their mean at
       SS on 143 of 235, the west strip's ingress and register-ring registers early; on run 21, with the point port
       registers behind delay chains, 10 of 235 (scan segments' last flops among the coefficient registers) at up
       to 88.6 ps; on run 23, with every port register balanced on the global route, 3 of 235 (the core reset
       synchronizer 115.1 ps early); on run 24, balanced against the mean of all registers as sign-off measures it,
       1 of 235 (the core reset synchronizer, 94.0 ps early at SS); on run 26, 1 of 235 (the same synchronizer, 62.1 ps
       early at SS; TT and FF pass); on run 29, whose change order delays the synchronizer's clock by two buffers,
       none: the ``clk`` port registers lie within 45.0 ps of their mean at SS, 38.6 ps at TT and 38.3 ps at FF
       (signoff ``--only timing``), so closed in the flow
   * - V2
     - With the partition segment first, ``scan_in[4K + J]`` reaches ``u_camK`` without a lockup latch. Its input
       delay counts from the top's mean clock arrival, but the partition's chain flops are clocked a partition
       insertion delay (up to 265 ps at SS) and up to three trunk steps later, so hold at ``u_cam3`` and ``u_cam7``
       needs about 100 ps more at SS and 70 ps at FF than a buffer and 195 um of M7 give.
     - major
     - Fixed in the flow. The crossing comes from the tester, not from a top segment, so the flow repairs it as port
       hold, to the same margin as the other ports (met on run 29). A latch in the RTL at each partition scan input
       was the alternative had the repair been too costly.
     - signoff ``slack`` in ``shift`` on run 19's routed top (in a partial run): hold -45.8 ps at FF in shift, whose
       worst paths are the merge nodes' scan inputs; the flow reads -61.4 ps at FF from ``scan_in[0]`` into ``u_cam0``
       (the partition's 104 ps hold time at its scan input); on run 26, -4.5 ps at FF from ``scan_in[2]`` into
       ``u_cam0``; on run 29, after the change order's hold repair, the ``scan_in`` ports meet hold at every corner
       in ``shift`` (worst +7.9 ps at SS and at FF, signoff ``--only timing``)
   * - V3
     - The run bit is written 0 during a drain held by ``dep_tready``, then 1 again while the partitions clear their
       windows. At the end of the clear the partition took the run bit as its own test's, raised ``mbist_done`` and
       reported the fail flags of an earlier test, with no March run.
     - major
     - Fixed. The partition records that its March ran to the end and forgets it whenever the run bit is 0, and
       otherwise goes back to idle, where a run bit at 1 starts a new drain and test.
     - top bench, ``+test=drain_rerun``
   * - V4
     - Eastward paths between trunk taps (bus stage K-1 to K, merge node K-1 to K, ``mbist_run`` to column 3) see
       their capture clock one to three steps later, and need about 20 ps to 56 ps of hold buffers at FF.
     - minor
     - Fixed in the flow with V1. The column taps lie within 6 ps, so no step is left between neighbouring
       columns. Hold repair still inserts thousands of buffers (8,298 on run 11), mostly in the merge nodes, where a
       gated entry register is clocked a gate's delay after the free register that feeds it.
     - as V1
   * - V5
     - The top's scan flops are shared among the chains by x in four equal counts, so about 990 flops beside column 0
       belong to column 1's chains and their segments cross the column cuts, against the plan's statement that no scan
       wire runs between columns.
     - minor
     - Open. Share the flops by region rather than by x, or state the crossing wires in the channel count (8 a cut,
       far below the free tracks).
     - the project's chain check on the next top (not yet run)
   * - V6
     - The top's die was quoted for a partition of 146.1 x 189.8 um, which is not on the row grid. The restated
       partition is 146.232 x 190.080 um, and the plan's rules then give 672.894 x 400.14 um (269,252 um2).
     - minor
     - Open. Restate the top's figures from the partition's LEF, with the margin to the 270,000 um2 goal.
     - signoff ``goals`` on the next top (not yet run)
   * - V7
     - The restated outline gives 52.87% on the second routed partition's area, 37 um2 below the 53% that the
       utilization check allows, while the rebuilt partition adds port buffers and hold margin.
     - minor
     - Not changed, because the die area goal leaves no larger outline. The utilization check reports the routed
       figure, and a run above 53% is listed as a miss.
     - ``make check-utilization`` on the third routed partition
   * - V8
     - The documents lagged the plan: the top's port table still put ring, TAP and scan pins on the south edge, the
       Scan text placed the latches ahead of the partition's scan inputs, and the latency table counted registers
       while the latency check counts clock edges.
     - minor
     - Fixed in part: the Scan sections follow the new order. The port sides follow the pin plan once it is built.
     - reading of the documents
