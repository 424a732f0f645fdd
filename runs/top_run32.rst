Top of the present RTL, run 32
==============================

Run 32 took the top of the RTL of commit 1582405 (the memory test control that raises the partitions' run bit at the
drain start) from its global route to the final database and GDS: ``make final-top THREADS=6`` and ``make gds-top``
on the flow of commit 3d67620, on the fourth routed partition's views (``runs/fourth_partition.rst``). The global
route and the stages before it are those recorded there (overflow 791, setup -200.2 ps at SS on ``scan_out`` under
the flow's budget, hold +1.4 ps at FF after 808 hold buffers). The fifth partition pass, which followed, changed only
placement and later stages of the partition; the top was not run again on its views. The fourth pass's views, GDS,
netlist and parasitics were kept in ``build/lcp_cam/views_p4`` for the sign-off parts below (``-D
cam_views=build/lcp_cam/views_p4 -D cam_gds=build/lcp_cam/views_p4/final.gds``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's own timing, setup at SS, hold at FF)
   * - detailed route
     - 12,842, 1,685, 908, 19, 1, 1 and 0 violations, 35 minutes at 6 threads, peak 13.7 GB; the global route's
       overflow was resolved as on run 26
   * - change order start (flow's extraction)
     - setup -139.0 ps (TNS -787.9 ps), hold -25.3 ps
   * - change order
     - 8 delay buffers before port registers' clock pins, 20 clock gates to the SL flavour and 20 second gates, 157
       drivers sized up for slew, 2 loads isolated, 32 repeaters along routes, 38 threshold swaps for setup (the
       worst left at -90.6 ps on ``scan_out[13]`` under the flow's budget), 2,586 hold buffers; 2,666 cells new or
       resized and 197 swaps, and all 43,535 nets routed again: 12,956, 1,611, 874, 26, 12, 12 and 0 violations, 31
       minutes at 8 threads, peak 17.9 GB
   * - final stage
     - setup -69.9 ps (TNS -1,307.6 ps) on ``pt_tvalid`` into ``u_ingress.skid_word``, hold -9.0 ps; 29 lines of
       slew overruns, the worst 400 ps at FF at column 3's east strip clock leaves
   * - project checks
     - ``check-scan-chains``: 32 chains of 2,599 or 2,600 flops, 33 lockup latches at the top, PASS;
       ``check-slvt-share``: 17.8%, PASS

Sign-off in parts
-----------------

Each part ran with its own ``--out`` beside other runs. The function group (``lock``, ``design``, ``bench``,
``coverage``, ``mutants``) was not run on run 32; its checks are of the RTL and passed in CI on commit 0588f0c (top
mutants 26 of 30 and 18 of 20).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``--only timing -j 6`` (14 minutes)
     - ``parasitics``, ``corners``, ``constrained``, ``exceptions``, ``sdc`` pass. ``slack``: setup -103.2 ps at SS
       in ``func`` and ``mbist`` (47 endpoints, ``pt_tvalid`` into ``u_ingress.skid_word``), met in the scan modes;
       hold -9.0 ps at FF in every mode (43 endpoints, the worst a scan hop in merge node 3's buffer 0 from entry 3
       to entry 2, ``word[33]``) and -0.7 ps at TT. ``clocks`` fails: clock slew 65.1 ps at TT (limit 60) at one
       clock pin, ``g_merge[3].u_merge.g_buffer[0].g_entry[0].g_used.word[27]``, behind a clock gate that the change
       order gave the SL flavour and a second gate (its own estimate: 71.7 to 67.1 ps). ``electrical``:
       18 pins over the slew limit at SS, 19 at TT, 24 at FF, the worst 0.364 ns at SS and 0.400 ns at FF at column 3's
       east strip leaf buffers' inputs
   * - ``--only lvs -j 2`` (10 minutes)
     - ``lvs`` passes (7 of 7)
   * - ``--only size,equiv,rtl,structure,crossings -j 4``
     - all pass
   * - ``--only layout -j 3`` (24 minutes)
     - ``placement``, ``grid``, ``macros``, ``power`` (10.08 mW at TT on the ingress workload, the partitions' power
       left to their views), ``ir`` (VDD 0.82%, VSS 0.67%, limit 2%) and ``routing`` (0 of 51,871 signal nets open,
       0 shorts) pass
   * - ``--only gatesim -j 10`` (8 minutes)
     - ``gatesim`` passes (24 of 24)
   * - ``--only drc -j 13`` (37 minutes, alone on the machine)
     - ``drc`` passes (3 of 3): the deck ran on 558 of the die's 2,788 windows as the command draws them, and
       732,973 markers lie in 18 rules that the command does not judge

Project checks
--------------

On run 32's final netlist with eight copies of the fifth partition pass's netlist (the netlists do not depend on the
views):

- ``make check-mbist-sim THREADS=4``: MBIST SIM PASS, 15,010 cycles from the run bit's update to the result, all 64
  SRAMs as planted, with a fault in every partition and two in one SRAM; the fault-free run passes too.
- ``make check-reset-x``: RESET X PASS, 0 of the top's 110 control outputs unknown after reset.
- ``make check-scan-chains``: SCAN CHAINS PASS (above).
- ``make check-scan-shift THREADS=2``: the partition half passes (9,372 flops probed). The top half fails: every chain
  streamed at its length and inversion, but of 83,187 probed flops 4,096 show the code of the next position in their
  chain (top chains 1 to 3 in ``u_cam0`` and 17 to 19 in ``u_cam4``, at scattered positions; the two traced sit
  behind clock gates of the line buffer). The shift models count each flop's clock edges from the first one it sees, so a flop whose
  clock gate lets the first shift edge through later than the others takes its probes one edge late; that this is
  the cause was not traced further, and the check was not changed. Listed in ``signoff/pending`` (``scan_shift``).
- ``make check-flat-timing THREADS=4 TOP_PARASITICS=build/signoff/t32_timing/parasitics`` (sign-off's SS and FF
  extraction of both levels): FLAT_TIMING FAIL, 6 of 8
  sessions (one session of 4 threads at a time, about 4 minutes each). ``func`` and ``mbist`` read setup -175.4 ps at
  SS on 179 endpoints (``pt_tvalid`` into ``u_ingress.skid_word``, where the flat session counts the port budget from
  a partition register and sign-off from a top register) and hold -9.0 ps at FF on 44 endpoints (merge node 3's scan
  hops, as in sign-off); every mode reads hold -9.0 ps at FF; ``shift`` and ``capture`` meet setup (+795.2 ps at SS)
  and hold at SS (+2.5 ps).

The setup miss runs through the change order's hold buffers on the ``pt_tvalid`` path: two of them, the second a
BUFx2 (``hold20204``) that drives 23 loads and 24.1 fF with a 189 ps slew, and the port's input budget counts from a
merge node 0 register at 671 ps. Run 31 met setup on that path on the RTL of 2e2b0c5. The likely cause, not traced
further: hold repair times the nets that it makes itself with their pins' load alone, since the change order's
estimate of new nets (``estimate_new_net_loads``) runs before hold repair. Not mended: a change order that gives hold
repair's own nets a wire estimate, and a tree stage that splits column 3's east strip clock net, both need the change
order and its routing again (about 40 minutes on run 32) and a sign-off run.
