First synthesis and the replay queue size
=========================================

The first synthesis of ``lcp_cam`` (``make synth-cam``, yosys with the SS Liberty, LVT then RVT then SLVT) came to
56,586 cells, twice the plan's estimate of 28,000. The report's closing lines were::

    56586 1.31E+04 cells
    Chip area for module '\lcp_cam': 13077.523960
         of which used for sequential elements: 2808.749520 (21.48%)

The projection alone is about 30,000 cells: its 13 multipliers are written as radix-4 Booth rows in carry-save form
so that each stage fits 1 ns at SS, and the input FIFO holds 1,024 flops. The retire engine is about 16,000 cells,
with a 2,048-flop line buffer, and the insert engine about 7,500. No function was cut to reach the estimate. The
top's own logic came to 38,935 cells against 15,000, mostly in the 32 half-plane products and the eight 8-entry
merge buffers.

``REPLAY_DEPTH`` was to be set from 11 to 32 to come nearest 28,000 cells. Every depth is above that, so the
smallest, 11, was chosen. The partition bench was run at both depths through ``signoff run --only bench``:

.. list-table::
   :header-rows: 1

   * - REPLAY_DEPTH
     - burst_points_per_kcycle
     - pitch 1 / 2 / 4 / 8 / 16
     - stream
   * - 16
     - 984
     - 977 / 978 / 977 / 974 / 977
     - 974
   * - 11
     - 872
     - 954 / 879 / 877 / 890 / 869
     - 974

The burst figure at 11 entries stays above the specification's 800. The outline was restated from the synthesized
cell area (``doc/specification.rst``, Floorplan): 148.4 x 192.5 um for the partition, 664.6 x 405.3 um for the top.
