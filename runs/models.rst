Protocol models of the insert, replay and retire rules
======================================================

``make model`` ran both Murphi models with rumur at two banks, two slots, four columns, two layers and a two-entry
replay queue. Three faults in the rules as first written were found and fixed before the insert engine was
integrated:

* A point of the next frame matched the old frame's unretired column, because a slot tag held only a column number.
  Points and slot tags now carry a frame number.
* Two frame ends in a row (an empty frame) let a point match a tag two frames old. No marker is now admitted between
  a frame end and the hand-off of column 239's slot.
* The marker queue overflowed, because admission ignored markers already in the pipeline. A marker is now admitted
  only with a free entry for every marker in flight.

After the fixes:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``lcp_messages``
     - 2,475,752
     - 49 s
     - no error, no deadlock, work drains once input stops
   * - ``lcp_pipeline``
     - 2,344,540
     - 113 s
     - no error, all work finishes within 100 cycles once input stops

``make -C model/murphi faults`` plants four faults, and each is reported. The fault ``marker_before_commit`` is caught
by an underflow in the model's own bookkeeping rather than by the data check. Reset, MBIST, output back-pressure and
the foreground filter are not modelled. ``make model`` is not part of CI.
