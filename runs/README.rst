Runs
====

Each row is a run that decided something. Slack is at SS, hold at FF, with ideal clocks before the clock tree.
Routing, DRC and overflow are not reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - lcp_cam
     - synthesis
     -
     -
     -
     -
     -
     - 13,078 um2 with SRAMs, 56,586 cells
     - synthesis.rst
   * - first placement
     - lcp_cam
     - placement
     - -11.7
     - -160.9
     - -12.6
     - not routed
     - not routed
     - 148.4 x 192.5 um die, 49%
     - placement.rst
   * - first placement, unbuffered views
     - lcp_top
     - placement
     - -3,496
     - -1,738,328
     - -4,011
     - not routed
     - not routed
     - 664.6 x 405.3 um die
     - placement.rst
   * - placement with clock-tree views
     - lcp_top
     - placement
     - -95.4
     - -129.9
     - -90.5
     - not routed
     - not routed
     - 664.6 x 405.3 um die
     - placement.rst

The protocol models are recorded in models.rst. The layout pictures are ``lcp_cam_place.png`` and
``lcp_top_place.png``, copied by ``make runs-pictures``.
