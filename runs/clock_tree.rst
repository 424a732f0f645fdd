Partition clock tree
====================

The partition's tree was built five times on the stitched placement (``make cts-cam``). Each run decided the next,
and the last one is the flow as committed. Slack is at SS and hold at FF, from the flow's own report with estimated
parasitics, so the figures are estimates until extraction.

The clocks of the SRAMs pass through one clock gate each (``u_banks.g_bank[N].u_sram.u_icg``), and the line buffer's
2,048 registers through one more. The tree builder put all nine gates on a short macro tree of two buffers and the
other 7,262 registers on a tree of six levels:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 7262 sinks.
   [INFO CTS-0010]  Clock net "u_retire.u_line_buffer.gated_clk" has 2048 sinks.

    362.80 source latency u_banks.g_bank[3].u_sram.macro_ce$_SDFF_PN0_/CLK ^
   -144.23 target latency u_banks.g_bank[3].u_sram.u_icg.u_cell/CLK ^

A gate's enable was therefore captured about 220 ps before the registers that drive it, and the line buffer's enable
(``take_row``, eight levels of logic from the retire engine's step counter) missed by 135 ps. The first run was
stopped in timing repair.

The SRAM gates were then held off the tree and hung on the leaf net of their nearest register. The first attempt
matched only non-scan flops by name, so all eight gates hung on one leaf beside the reset synchronizer, and it was
stopped. With the match fixed, the SRAMs were clocked 128 ps after their registers, through an ``ICGx1`` whose output
slew at the SRAM's clock pin was 286 ps. The same-pixel loop, from the SRAM's read data through the bank select and
the depth compare to the write-data register, then missed by 94 ps over 553 endpoints.

The gates were next hung four buffers above the leaf and sized to ``ICGx4``. That cleared the loop, and left the line
buffer's gate, which the builder still tapped early for the tree of 2,048 registers below it (-155.7 ps at the start
of repair). Splitting that gate into 64 gates of 32 registers, each placed among its registers, let the builder tap
every gate near the leaves.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Worst endpoint
   * - 1
     - builder's own macro tree
     - -137.8 at start, stopped
     - 
     - 
     - line buffer gate enable
   * - 2
     - SRAM gates on a leaf, wrong register match
     - stopped
     - 
     - 
     - 
   * - 3
     - SRAM gates on the leaf of their register
     - -94.0
     - -32,902
     - 9.7
     - SRAM read to ``macro_write_data``
   * - 4
     - four buffers above the leaf, ``ICGx4``
     - -155.7 at start, stopped
     - 
     - 
     - line buffer gate enable
   * - 5
     - line buffer gate split into 64
     - +4.5
     - 0
     - -0.9
     - 

Run 5 added 5,119 hold buffers (2.6% of cell area) for a 15 ps hold margin, most of them on scan paths and SRAM
inputs, and ended at 60,064 cells, 23.7% LVT, 67.9% RVT and 8.4% SLVT. Its remaining hold miss of 0.9 ps appears
after the last legalization and is repaired again at global routing.
