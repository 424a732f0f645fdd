Scan chain definitions and shift simulation on the final netlists
=================================================================

The scan chain definitions of both levels were traced from the final databases (``make scan-definitions``): the
partition's of its second routed pass (``runs/second_partition.rst``) and the top's of its first detailed routing
round (``runs/top_route.rst``). ``make check-scan-shift THREADS=2`` then shifted patterns through the final netlists
of both levels against those files.

Chain definitions
-----------------

``flow/common/scan_def.tcl`` walks every chain back from its ``scan_out`` port through buffers and inverters to a
scan flop's ``QN``, a lockup latch's ``Q`` or a partition's ``scan_out`` pin, and goes on from that cell's scan input
until it reaches a ``scan_in`` port. The top's file takes each partition segment from the partition's own file, so
it lists every flop of a chain in shift order with the inversions counted from the scan-in port. Because the walk
follows connectivity only, it reads the chains whether the partition segment comes before or after the top segment.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Lockup latches
     - Segments
     - Inverters on the scan path
   * - ``lcp_cam``
     - 4
     - 2,341
     - 1 (chain 1, ``ring_clk`` to ``clk``)
     - 5
     - 0
   * - ``lcp_top``
     - 32
     - 2,595 to 2,596
     - 44 (36 at the top, 1 in each partition)
     - 76 (top ``ring_clk`` 4, top ``clk`` 32, partition ``ring_clk`` 8, partition ``clk`` 32)
     - 0

Every chain inverts exactly as many times as it has flops, since each SDFH flop inverts and no inverter sits on a
scan path. The traced order was compared with the order that stitching wrote at placement, and it is the same flop
for flop in all 36 chains. Every lockup latch is a DLL cell (one of them sized up to DLLx3), open while its clock is
low.

Shift simulation
----------------

``checks/scan_shift/run.py`` reads a level's definitions, builds the netlist with the kit's cell models in Verilator,
and shifts at 100 MHz with ``scan_en`` and ``test_mode`` high. scan_out is checked on every cycle against the bit that
entered its length earlier, inverted when the file's inversion count is odd. The stream starts with one chain length
of 0s and one of 1s, which time the first 1 at each chain's length, and 256 random bits. Then 13 probe loads follow,
one chain length each. The scan flop models take the value of each load at its last edge: load 0 shifts in 0s and
shows each flop's inversion parity, and loads 1 to 12 show the bits of its position XOR a key of its chain. Every
flop in the file must show its own position, chain and parity, so a swapped pair, a wrong inversion count or a flop
in the wrong chain fails.

The first version counted probe edges with signed division in every flop model and ran at -O0, and the partition's
run took 167 s. Counting down in unsigned words brought it to 27 s, and the top's run then took 1,233 s. Compiling
the model's evaluation at -O1 brought the partition's run to 1 s, for a build of 442 s instead of 154 s, and keying
each chain's codes saved five of the top's 18 probe loads.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain lengths from
     - Checked
     - Partition run
     - Top run
   * - before
     - stitching's file from the placed database
     - scan_out at length and flop-count parity
     - 0.2 s
     - 18 s
   * - after
     - definitions traced from the final databases
     - scan_out at length and inversion, every flop's position, chain and parity
     - 1 s
     - 93 s

Partition::

   scan shift: lcp_cam, 4 chains of 2341 to 2341 flops, 1 lockup latches, from build/lcp_cam/scan_definitions.txt
   chain  length  inverts  arrived  zeros  ones  random  probe
       0    2341        1     2341      0     0       0      0
       1    2341        1     2341      0     0       0      0
   scan shift: probe: 9364 flops of the definitions probed, 0 misplaced, 0 not found, 0 scan flops outside the chains
   SCAN SHIFT PASS

Top, with the partition built once as its own block for all eight copies::

   scan shift: lcp_top, 32 chains of 2595 to 2596 flops, 44 lockup latches, from build/lcp_top/scan_definitions.txt
   scan shift: built in 2270 s
   scan shift: running, probes at edges 8044 + k * 2596 for k < 13
   scan shift: 32 chains of 2595 to 2596 flops, 39196 shift cycles at 100 MHz with 13 probe loads
   chain  length  inverts  arrived  zeros  ones  random  probe
       0    2595        1     2595      0     0       0      0
       1    2596        0     2596      0     0       0      0
   scan shift: ran in 93 s, 83054 probed flops
   scan shift: probe: 83054 flops of the definitions probed, 0 misplaced, 0 not found, 0 scan flops outside the chains
   SCAN SHIFT PASS

At the top the -O1 build does not pay for itself on a single run: 2,270 s of build and 93 s of run, against 462 s
and 1,233 s at -O0. Most of the build is one compile of the top's own evaluation. The script reuses a build while
its command and inputs are unchanged, so a second run, such as one on corrupted definitions, takes only the run time.

Self-test
---------

``make check-scan-shift-selftest`` runs the partition three times on bad inputs, and each must fail:

- Flops 100 and 101 of chain 0 swapped in a copy of the definitions. The scan_out stream still passes, and the
  probes find both flops::

     scan shift: probe: u_front.u_fifo.entries\[0\]\[43\]$_DFFE_PP_ shows odd inversions and the code of flop 101
     of chain 0 or flop 620 of chain 1, the definitions say flop 100 of chain 0 with 100 inversions
     scan shift: probe: 9364 flops of the definitions probed, 2 misplaced, 0 not found, 0 scan flops outside the chains
     SCAN SHIFT FAIL

- Chain 1 given 2,342 inversions instead of 2,341. Every bit of that chain leaves with the wrong value::

     chain  length  inverts  arrived  zeros  ones  random  probe
         1    2341        0     2341   2341  2341     256  28092
     scan shift: 1 of 4 chains failed
     SCAN SHIFT FAIL

- The SI of one flop (``u_banks.g_bank[6].u_sram.macro_write_data[39]``) tied low in a copy of the netlist::

     scan shift: 1 of 4 chains failed
     scan shift: probe: 9364 flops of the definitions probed, 31 misplaced, 0 not found, 0 scan flops outside the chains
     SCAN SHIFT FAIL

The first two runs reused the check's build and took about a second each. The self-test is not run at the top.

Not checked
-----------

The simulation has no timing and runs two-state with the sequential cells replaced, so it shows the chains'
connectivity and not their hold margins in shift. Capture is not simulated. The lockup latches are not probed, so
their place in the definitions is checked only in that no latch adds a shift cycle. The change of the top's chain order,
with the partition segment first, has not been run yet, so the trace has only been seen on the present order.
