Top clock tree and global routing
=================================

The top was placed on the partition's clock-tree views (``make place-top CAM_VIEWS=cts``), stitched into its 32 scan
segments with 34 lockup latches, and given a clock tree. Its tree is not yet fit for sign-off, and its global routing
had not converged when this pass ended, so the top has no routed database.

Tree
----

The builder puts the eight partition clock pins on a macro tree and balances the register tree against the
partitions' insertion delay, which the views carry as clock tree path attributes. It did so with a chain of eleven
``BUFx16f`` at the register tree's root, about 300 ps, which is what the partition's own tree takes. The register
tree itself then spread widely. One path from the first trial shows where the time went:

.. code-block:: text

     1    6.85   22.85   50.07  146.64 ^ delaybuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     ...
     1    7.00   12.63   25.74  406.17 ^ delaybuf_10_clk/Y (BUFx16f_ASAP7_75t_L)
    49  146.84   24.69   31.36  713.92 ^ clkbuf_4_6__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    21   14.54   34.45  206.36  920.29 ^ clkbuf_leaf_30_clk_regs/Y (BUFx16f_ASAP7_75t_L)

A leaf of 21 registers took 206 ps on its wires, because the top's registers lie sparse along 12 um channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register latency at SS (ps)
     - Result
   * - 1
     - the partition's flow as it is (trial placement, earlier RTL)
     - 411 to 1,201
     - stopped in repair
   * - 2
     - every clock gate split to 32 registers and hung one buffer above the leaves
     - 411 to 1,156
     - stopped in repair
   * - 3
     - leaves of at most 12 registers within 20 um
     - 398 to 1,035
     - hold repair ran out of buffers at 30% (RSZ-0060)
   * - 4
     - hold repair stopped at 5%
     - as run 3
     - setup -547.6 ps, hold -184.3 ps at FF

Run 4's worst setup path is a scan path into a partition's ``scan_in``, which the flow times at 1 GHz, and its hold
misses follow the spread of the register tree. The largest latencies belong to lockup latches and registers far
out on a leaf, and the spread among the registers alone was not measured in this pass.

Global routing
--------------

Global routing of run 4 passed pin access and then ran out of routing iterations without removing its overflow; 28
of its 50 extra iterations had run when the pass ended. Every east-west wire of the top runs in the channels on M2,
M4 and M6, since the partitions take M2 to M6 and M7 is vertical, and the top's own logic is 39,800 cells against
the plan's 15,000. The congestion map was not written, because global routing writes it at its end.

Next steps
----------

- Measure the register latency spread alone, and build the register tree from a trunk along the center channel
  with taps at each partition column.
- Time the scan paths into the partitions at the shift period in the flow's constraints.
- Read the congestion map at global routing before any detailed routing, and move east-west top logic out of the
  center channel where it crowds.
- Snap the partitions' x position down to the 0.054 um grid, so that no channel exceeds 12 um.
