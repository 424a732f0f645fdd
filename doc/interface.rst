Ondesa-LCP interface
====================

This document gives what is seen at the ports and registers of the two levels, ``lcp_top`` and the camera partition
``lcp_cam``, fully enough to verify from. Times are at the slow corner unless stated. Bit fields are written
``[msb:lsb]``, and a field that is not named is reserved, written as zero and ignored on input.

Clocks and resets
-----------------

Both levels have the same three clocks and three resets. The clocks are asynchronous to each other in the ``func`` and
``mbist`` modes. No clock is divided or generated inside the design.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Minimum reset length
     - Logic
   * - ``clk``
     - 1.0 ns (10 ns in scan shift and capture)
     - ``rst_n``
     - 50 ns
     - datapath, memories, MBIST engines, core-side registers
   * - ``ring_clk``
     - 10 ns
     - ``ring_rst_n``
     - 50 ns
     - register ring nodes
   * - ``tck``
     - 20 ns
     - ``trst_n``
     - 40 ns
     - TAP controller and test data registers

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-flop synchronizer in each level.
A domain leaves reset on the second rising edge of its clock after its reset port rises, and the first transfer that
it can accept is on the third edge. The 50 ns minimum of ``rst_n`` is five ``ring_clk`` periods, so every ring node
sees its core's ready flag fall at least once (see `Register ring`_). ``trst_n`` resets the TAP controller, its
instruction register and ``MBIST_CTRL`` directly, with ``tck`` stopped or running, as IEEE 1149.1 requires. In
``test_mode`` the synchronizer outputs follow their reset ports.

What a reset of one domain alone does:

* ``rst_n`` low: the core of that level is reset. At the top ``pt_tready`` and ``dep_tvalid`` are low and every
  credit counter is zero. In a partition the input FIFO, the pipelines, the replay and marker queues, the retire
  engine and the output FIFO are emptied. After release the partition clears all 2,048 pixels (256 cycles) before it
  returns its first input credit. A ring access to a core in reset completes at once with an error status. Ring and
  TAP state are kept.
* ``ring_rst_n`` low: every ring node drops the packet it holds and returns to idle. A core-side access that was
  already started completes in the core, and its response is dropped. Core and TAP state are kept.
* ``trst_n`` low: the TAP goes to Test-Logic-Reset, the instruction becomes IDCODE and ``MBIST_CTRL`` is cleared,
  which stops a running MBIST (see `MBIST`_).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``pt_tdata``
     - in
     - 64
     - ``clk``
     - west
     - point stream data (`Input words`_)
   * - ``pt_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - point stream valid
   * - ``pt_tready``
     - out
     - 1
     - ``clk``
     - west
     - point stream ready
   * - ``dep_tdata``
     - out
     - 64
     - ``clk``
     - east
     - depth stream data (`Output packets`_)
   * - ``dep_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - depth stream valid
   * - ``dep_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last word of a column packet
   * - ``dep_tready``
     - in
     - 1
     - ``clk``
     - east
     - depth stream ready
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_sop``
     - in
     - 8, 1, 1
     - ``ring_clk``
     - west
     - ring symbols in
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_sop``
     - out
     - 8, 1, 1
     - ``ring_clk``
     - west
     - ring symbols out
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - west
     - IEEE 1149.1 TAP
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - west
     - IEEE 1149.1 TAP
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 1 in scan shift
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - north, south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - north, south
     - scan chain outputs

The scan ports of chains 0 to 15 (``u_cam0`` to ``u_cam3``) are on the north edge above their partition, and those
of chains 16 to 31 (``u_cam4`` to ``u_cam7``) on the south edge below it.

The AXI4-Stream ports follow the usual rules: a word moves on a rising edge of ``clk`` where valid and ready are both
high, and valid, once high, stays high with its data unchanged until the word moves. ``pt_tready`` does not depend
on ``pt_tvalid``.

Input words
-----------

``pt_tdata[63:62]`` gives the kind of each input word.

.. list-table::
   :header-rows: 1

   * - Kind
     - Field
     - Bits
     - Description
   * - ``00`` point
     - ``x``, ``y``, ``z``
     - ``[13:0]``, ``[27:14]``, ``[41:28]``
     - signed coordinates in the lidar frame, in units of 2 cm
   * -
     - intensity
     - ``[49:42]``
     - carried, not used by the projection
   * -
     - return tag
     - ``[51:50]``
     - carried, not used by the projection
   * - ``01`` matrix
     - coefficients
     - ``[17:0]``, ``[35:18]``, ``[53:36]``
     - three signed 18-bit coefficients, in order
   * -
     - word index
     - ``[58:57]``
     - 0 to 3
   * -
     - camera
     - ``[61:59]``
     - destination camera
   * - ``10`` retire marker
     - slice
     - ``[47:32]``
     - slice number, copied into the header of each column that this marker retires
   * -
     - column
     - ``[58:51]``
     - no later point of this camera lands below this column; 240 ends the frame
   * -
     - camera
     - ``[61:59]``
     - destination camera
   * - ``11``
     -
     -
     - reserved, accepted and dropped by the top

A 3x4 projection matrix ``P`` takes four matrix words. Word ``k`` carries coefficients ``3k``, ``3k + 1`` and ``3k + 2``
in fields ``[17:0]``, ``[35:18]`` and ``[53:36]``. Coefficient ``n`` is ``P[n div 4][n mod 4]``. A partition collects
the words in a shadow copy and makes the matrix active when word 3 arrives, so every point after word 3 uses the new
matrix and every point before it uses the old one. After ``rst_n`` every coefficient is zero, which culls every point.

Routing at the top
------------------

The top sends a point to camera ``K`` when camera ``K`` is enabled and both of its half-plane tests pass. Test ``e``
(0 for the left edge, 1 for the right edge) of camera ``K`` passes when ``A[K][e] * x + B[K][e] * y >= 0``, with the
8-bit signed coefficients of the top's ring registers and the point's ``x`` and ``y``. A point that goes to no camera
is dropped and counted. A matrix word or a marker goes to the camera in its camera field, if enabled. A word leaves the
ingress only when every destination partition has a credit for its input FIFO, so the order of words is kept at each
partition. The top accepts one word a cycle while every destination has credit. A write to ``CAMERA_ENABLE`` or to
an edge coefficient takes effect at one word of the stream, after the top takes the request and before it answers.

Counting the edge that accepts a word as edge 0, the word waits in the port register at the west edge, is copied
beside the half-plane products on edge 1 and is launched toward the partitions on edge 4, if every destination has a
credit by then. The point bus adds one register for each further partition column, so a partition of column ``c``
(0 to 3) takes the word on edge ``5 + c``.

Projection in the partition
---------------------------

All arithmetic is on two's complement integers, ``>>>`` is an arithmetic shift (floor), and every intermediate is
wide enough to be exact.

1. Rows: ``acc_i = P[i][0] * x + P[i][1] * y + P[i][2] * z + (P[i][3] << S_i)`` for ``i`` = 0, 1, 2, with
   ``S_0 = S_1 = 8`` and ``S_2 = 16``. Row 2 holds the depth direction with 16 fraction bits, rows 0 and 1 the image
   axes with intrinsics folded in, with 8 fraction bits.
2. Depth: ``w = acc_2 >>> 16``. A point with ``w < 16`` or ``w > 65534`` is culled.
3. Normalize: ``s`` is the number of leading zeros of ``w`` as a 16-bit value (0 to 11), and ``m = w << s`` (16 bits,
   from 0x8000 to 0xFFFF).
4. Table: ``y0 = RECIPROCAL[m[14:8]]``, where ``RECIPROCAL[i] = floor((2^31 + c_i div 2) / c_i)`` and
   ``c_i = 32768 + 256 i + 128``. Every entry fits in 16 bits.
5. Newton step: ``delta = m * y0 - 2^31`` (signed, ``|delta| < 2^24``) and ``y1 = y0 + ((-(y0 * delta)) >>> 31)``.
   Then ``y1`` is about ``2^31 / m`` and fits in 17 bits.
6. Scale: ``a_u = acc_0 >>> (16 - s)`` and ``a_v = acc_1 >>> (16 - s)``, each saturated to the range
   ``[-2^19, 2^19 - 1]``.
7. Perspective: ``u = (a_u * y1) >>> 23`` and ``v = (a_v * y1) >>> 23``.
8. Cull: a point with ``u < 0``, ``u >= 240``, ``v < 0`` or ``v >= 128`` is culled. Otherwise its pixel is column
   ``c = u`` and row ``r = v``, and its depth is ``d = w`` (16 bits).

Culled points are counted (``CULL_COUNT``). A point that passes the cull is then judged against the window.

Window, banks and words
-----------------------

A partition holds a window of 16 columns of the 240 x 128 grid. Column ``c`` lives in slot ``c mod 16``. Because 240
is a multiple of 16, a column keeps its slot from one frame to the next.

Pixel ``(c, r)`` lives in bank ``(r[2:0] + r[5:3] + r[6] + c) mod 8`` at address ``{c mod 16, r[6:3]}`` (8 bits). A
word holds four 16-bit layers in units of 2 cm, nearest first: layer 0 in ``[15:0]`` up to layer 3 in ``[63:48]``.
0xFFFF marks an empty layer, and every empty layer lies behind every depth.

Inserting depth ``d`` puts it behind every layer that is less than or equal to it, moves the layers behind it back by
one and drops the last one. A depth that is behind all four layers changes nothing.

Window judgement: the partition keeps ``m_last``, the highest column of the markers of the frame that arrived before
the point (0 after ``rst_n``, after MBIST and after a marker for column 240). A marker that does not move past
``m_last`` leaves it unchanged. With ``b = max(m_last - 1, 0)``, which is the next column to retire, a point of
column ``c < b`` or ``c >= b + 16`` is dropped and counted (``DROP_COUNT``). Every other point is accepted and is
inserted exactly once, even when its slot still holds an older column that waits to be retired. Such a point waits
in the replay queue, and while the queue is full no point enters the projection pipeline, so input slows down
instead of dropping. A point of column ``b`` can arrive while column ``b - 1``, whose filter reads it, is already
retiring, so that retire may or may not see the point. The point itself is always inserted into its own column.

Frames
~~~~~~

Every point and every slot carries a 3-bit frame number, which goes up by one at each marker for column 240. A point
is inserted only into a slot that holds its own column of its own frame. Between a marker for column 240 and the
moment that column 239 has retired and handed its slot to the next frame, no further marker is taken into the
pipeline, so two frame ends never overlap. Points keep flowing in that time.

Insert order and conflicts
--------------------------

Insertions into one pixel commute, so the result of any set of accepted points does not depend on the order in which
they are inserted. The following cases are therefore free in order, and the outcome is fixed:

* Back-to-back points to one pixel are inserted at one per cycle without a stall. The later one takes the earlier
  one's result by forwarding, and only one write reaches the bank.
* A point that loses its bank to a write or a retire access is replayed later. A replay may overtake younger points,
  including a younger point of the same pixel, and both depths end up in the list.
* Two points of one column in different banks, or of different columns in one bank, are inserted in any order.

The order that matters is that of markers and points. A marker takes effect only after every point that arrived
before it has been inserted. A column retires only when a marker for a column at least two beyond it has taken
effect, or at the end of the frame.

In each cycle each bank serves one access, in this priority: an insert write, then a retire access, then an insert
read. Only insert reads ever wait.

Retire and output packets
-------------------------

Column ``c`` retires once a marker ``m >= c + 2`` has taken effect, in column order. A marker for column 240 retires
every remaining column through 239 and then returns the window to column 0. Column 239 retires with column 240 read
as empty, and column 0 with column -1 read as empty. A marker that does not move past the previous one retires
nothing. Markers for columns 241 to 255 are reserved, and retire through column 238 only.

Each column takes the camera and slice of the marker that made it ready. Up to 16 such markers can wait for their
columns to retire, which is always enough while every column receives points. If a seventeenth arrives (only a run
of markers without points can do that), its columns take the camera and slice of the newest marker waiting. A
marker waits from the moment it takes effect until the last column that it made ready starts to retire. A marker
that makes no column ready does not wait, and one with the camera and slice of the newest waiting marker joins it
and takes no place of its own.

For each pixel of the column the partition computes the output word from the raw words of the column and its two
neighbours (before any filtering):

1. Foreground test: ``near`` is the smallest layer-0 depth in the pixel's 3x3 neighbourhood, the pixel included,
   with pixels outside the grid empty. A layer that is not empty and is greater than ``near + FG_THRESHOLD`` (17-bit
   sum) is see-through and is dropped. The remaining layers keep their order and move towards layer 0, and the freed
   layers become empty.
2. Hole fill: if the pixel is empty after step 1 and at least ``FILL_MIN`` of its eight neighbours have a layer 0
   that is not empty, the pixel takes the first of these neighbour pairs whose two layer-0 depths are both not
   empty: left and right, up and down, up-left and down-right, up-right and down-left. Its layer 0 becomes
   ``(a + b + 1) >> 1`` of that pair, and its other layers stay empty. Left is column ``c - 1`` and up is row
   ``r - 1``.

The retire engine writes an empty word over each pixel of column ``c`` once it has read it, so the slot is free for
column ``c + 16`` when the column is done.

Output packets
--------------

Each retired column leaves as a packet of 129 words on ``dep_tdata``: a header and then rows 0 to 127. The last word
has ``dep_tlast`` high. Packets of different cameras are never interleaved, and the packets of one camera leave in
column order. The order of packets of different cameras is free.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - ``[63:62]``
     - ``10``
   * -
     - ``[61:59]``
     - camera, from the marker that retired the column
   * -
     - ``[58:51]``
     - column
   * -
     - ``[47:32]``
     - slice, from the marker that retired the column
   * - row ``r``
     - ``[63:0]``
     - the four layers of pixel ``(c, r)`` after the foreground test and hole fill

A partition's output carries one word a cycle at most, so a column takes at least 129 cycles to leave. A burst of
``n`` points per column with a marker per column keeps 0.8 points a cycle only if ``n >= 0.8 * 129``, that is with
104 points per column or more. Below that, the output port sets the rate.

Partition ports
---------------

Every partition port is driven by a flop and captured by a flop within 20 um of its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``pt_valid``
     - in
     - 1
     - ``clk``
     - west
     - a word for this partition
   * - ``pt_data``
     - in
     - 64
     - ``clk``
     - west
     - the word, as at ``pt_tdata``
   * - ``pt_credit``
     - out
     - 1
     - ``clk``
     - west
     - one pulse for each input FIFO entry freed
   * - ``dep_valid``
     - out
     - 1
     - ``clk``
     - east
     - an output word
   * - ``dep_data``
     - out
     - 64
     - ``clk``
     - east
     - the word, as at ``dep_tdata``
   * - ``dep_last``
     - out
     - 1
     - ``clk``
     - east
     - last word of a packet
   * - ``dep_credit``
     - in
     - 1
     - ``clk``
     - east
     - one pulse for each merge buffer entry freed
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     -
     - south
     - core clock and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     -
     - south
     - ring clock and reset
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_sop``
     - in
     - 8, 1, 1
     - ``ring_clk``
     - south
     - ring symbols in
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_sop``
     - out
     - 8, 1, 1
     - ``ring_clk``
     - south
     - ring symbols out
   * - ``tck``, ``trst_n``
     - in
     - 1 each
     -
     - south
     - TAP clock and reset
   * - ``tdr_tdi``
     - in
     - 1
     - ``tck``
     - south
     - ``MBIST_RESULT`` segment input
   * - ``tdr_tdo``
     - out
     - 1
     - ``tck``
     - south
     - ``MBIST_RESULT`` segment output
   * - ``tdr_select``, ``tdr_capture``, ``tdr_shift``
     - in
     - 1 each
     - ``tck``
     - south
     - ``MBIST_RESULT`` selected, Capture-DR, Shift-DR
   * - ``mbist_run``
     - in
     - 1
     - ``clk``
     - south
     - start the memory test
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - south
     - memory test finished and window cleared
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - south
     - some SRAM failed, valid with ``mbist_done``
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - south
     - scan segment inputs
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - south
     - scan segment outputs

Credits
~~~~~~~

The top keeps a credit count for each partition's 16-entry input FIFO and sends a word on ``pt_valid`` only with a
credit. After ``rst_n`` the count is zero. The partition pulses ``pt_credit`` once for each free entry: 16 pulses
once its window is cleared, then one each time an entry leaves the FIFO.

The partition keeps a count of credits for its merge buffer at the top (8 entries) and sends a word on ``dep_valid``
only with a credit. The count is zero after ``rst_n``. The top holds ``dep_credit`` high for 8 cycles from the fourth
cycle after its own reset release, then pulses it once each time an entry leaves the merge buffer. A partition counts
credit pulses from the first cycle after its own reset release.

Register ring
-------------

The ring carries 8-bit symbols at ``ring_clk``, each with a valid bit and a start-of-packet bit, through the nodes in
this order: the top (hop 0), ``u_cam0`` to ``u_cam3`` (hops 1 to 4), ``u_cam7`` to ``u_cam4`` (hops 5 to 8), and out
of ``ring_out_*``. Each node adds one cycle. A packet is three symbols: header (with ``sop``), address and data.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Values
   * - ``[3:0]``
     - hop
     - requests: remaining hops to the target; responses: counts down to the answering node's hop at ``ring_out_*``
   * - ``[5:4]``
     - operation
     - 0 read, 1 write, 2 read response, 3 write response
   * - ``[7:6]``
     - status
     - 0 in requests; responses: 0 done, 1 core in reset, 2 no such register

A node takes a request whose hop is 0 and passes every other packet on with its hop decremented, responses
included. For a request that it takes, it makes the access and then sends the response in place of the request:
three symbols with hop 8, the address, and the read data (a write response carries the written data, and a read
answered with status 1 or 2 carries 0). Because the partition copies have no identity, the hop of a response counts
down through the nodes after the one that answered, and leaves ``ring_out_*`` equal to that node's hop (0 for the
top, 1 to 8 for the partitions in ring order).

The ring carries one request at a time: the host sends the next request only after the previous response has left
``ring_out_*``. A node is busy from taking a request until the last symbol of its response has left, and a packet
whose header reaches it in that time is dropped whole, without a response. A node drops every symbol that is not
part of a packet that started with ``sop``, and every symbol after the third of a packet, so a packet cut by a ring
reset is never misread. Gaps in ``ring_in_valid`` inside a packet are allowed. A request with a hop beyond the last
node leaves ``ring_out_*`` with its hop nine lower.

A node reaches its core's registers through a four-phase request and acknowledge handshake with two-flop
synchronizers on each side. The registers run on the ungated core clock. Each node also keeps a synchronized copy of
its core's ready flag, which is low while the core is in reset. A request to a core that is not ready completes at
once with status 1, and an access in progress when the ready flag falls ends with status 1 as well.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``STATUS``
     - RO
     - 0x00
     - bit 0 MBIST draining, bit 1 MBIST running, bit 2 MBIST done, bit 3 some SRAM failed
   * - 0x01
     - ``CAMERA_ENABLE``
     - RW
     - 0xFF
     - bit ``K`` enables camera ``K``
   * - 0x02, 0x03
     - ``UNROUTED_COUNT``
     - RO
     - 0
     - points routed to no camera and reserved words, low byte then high byte, saturating at 0xFFFF
   * - 0x04
     - ``SCRATCH``
     - RW
     - 0x00
     - read and write, no effect
   * - 0x10 + 4K + 2e
     - ``EDGE_A``
     - RW
     - 0x00
     - coefficient ``A[K][e]``, signed
   * - 0x11 + 4K + 2e
     - ``EDGE_B``
     - RW
     - 0x00
     - coefficient ``B[K][e]``, signed

With every coefficient zero, each point goes to every enabled camera.

Partition registers (hops 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``STATUS``
     - RO
     - 0x00
     - bit 0 window clear in progress, bit 1 MBIST running, bit 2 MBIST done, bit 3 some SRAM failed
   * - 0x01, 0x02
     - ``FG_THRESHOLD``
     - RW
     - 0x0032
     - foreground threshold in units of 2 cm, low byte then high byte (default 1 m)
   * - 0x03
     - ``FILL_MIN``
     - RW
     - 0x05
     - neighbours needed for a hole fill, 9 or more disables it
   * - 0x04, 0x05
     - ``DROP_COUNT``
     - RO
     - 0
     - points dropped outside the window, saturating
   * - 0x06, 0x07
     - ``CULL_COUNT``
     - RO
     - 0
     - points culled, saturating
   * - 0x08
     - ``SCRATCH``
     - RW
     - 0x00
     - read and write, no effect

A write to ``FG_THRESHOLD`` or ``FILL_MIN`` applies from the next pixel that the retire engine computes, so a column
that retires meanwhile can mix the old and new values, and ``FG_THRESHOLD`` its half-written value between its two
byte writes.

At either level, a read or write of any other address answers status 2, and a write to a read-only register answers
status 0. Neither changes a register. The two bytes of ``UNROUTED_COUNT``, ``DROP_COUNT`` and ``CULL_COUNT`` are
read by separate accesses and are not latched together, so read a counter at rest. Registers return to their reset
values on ``rst_n``, not on ``ring_rst_n``.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register. ``trst_n`` resets the
controller, the instruction register and the run bit of ``MBIST_CTRL`` asynchronously, with ``tck`` stopped or
running. The same three are reset whenever the controller passes Test-Logic-Reset, so five ``tck`` cycles with TMS
high have the same effect. The instruction after reset is ``IDCODE``.

Every register shifts from TDI towards TDO, least significant bit first. Bit 0 is the first bit to leave at TDO, and
the first bit shifted in ends in bit 0. Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register between TDI and TDO
     - Length
   * - ``IDCODE``
     - ``0001``
     - device identification
     - 32
   * - ``MBIST_CTRL``
     - ``1000``
     - memory test control
     - 8
   * - ``MBIST_STATUS``
     - ``1001``
     - memory test status
     - 8
   * - ``MBIST_RESULT``
     - ``1010``
     - memory test result, one 72-bit segment in each partition
     - 576
   * - ``BYPASS``
     - ``1111`` and every other code, ``0000`` included
     - bypass, captures 0
     - 1

Codes are written most significant bit first. A code is shifted in with bit 0 first, so ``MBIST_CTRL`` takes TDI
``0, 0, 0, 1``.

IDCODE
~~~~~~

``IDCODE`` captures ``0x14C50001``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[31:28]``
     - version
     - ``0x1``
   * - ``[27:12]``
     - part number
     - ``0x4C50``
   * - ``[11:1]``
     - manufacturer identity
     - ``0x000``
   * - ``[0]``
     - fixed by IEEE 1149.1
     - 1

The manufacturer identity is zero. It is a constant of the top's RTL (``IDCODE_VALUE`` in ``lcp_top_tap``), so a
chip that needs its own identity needs a new netlist of the top.

MBIST_CTRL
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Capture-DR loads
     - Update-DR
   * - ``[0]``
     - run
     - the run bit as it stands
     - the run bit takes the shifted bit 0
   * - ``[7:1]``
     -
     - 0
     - ignored

Shift exactly 8 bits before Update-DR, because the update takes whichever bit then stands in bit 0. The run bit
changes on the rising edge of ``tck`` that leaves Update-DR, half a period after the falling edge on which IEEE
1149.1 places the update, and reaches ``clk`` through a two-flop synchronizer. Writing 1 starts a memory test and
writing 0 returns the design to functional operation (see `MBIST`_).

MBIST_STATUS
~~~~~~~~~~~~

``MBIST_STATUS`` is read only, and its Update-DR has no effect.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Set while
   * - ``[0]``
     - draining
     - the top holds ``pt_tready`` low and drains its point bus
   * - ``[1]``
     - running
     - the partitions have been started and done is not yet set
   * - ``[2]``
     - done
     - every partition has run March C- and cleared its window
   * - ``[3]``
     - fail
     - some SRAM failed. It rises 31 ``clk`` cycles before done and falls more than 31 cycles after it.
   * - ``[7:4]``
     -
     - 0

The status is made in the ``clk`` domain, and each bit passes its own two-flop synchronizer into ``tck`` before
Capture-DR samples it, so a capture shows the state of about two ``tck`` periods earlier. Bits that change on the
same ``clk`` edge can be captured apart, so a capture during such a change can show any mix of their old and new
values: 0001 or 0010 as the test starts (draining and running rise together), and 1110 or 1000 as done rises and
running falls. The lead and lag of fail around done exceed the 1 ns bound on each bit's crossing plus a ``tck``
period, so a capture that shows done also shows its fail flag. All four bits return to 0 after the run bit is written
0 and any drain of the top has ended.

MBIST_RESULT
~~~~~~~~~~~~

``MBIST_RESULT`` is a chain of eight 72-bit segments, one in each partition. TDI enters the segment of ``u_cam7``,
the chain passes down to ``u_cam0``, and bit 0 of ``u_cam0``'s segment is the one next to TDO. At Capture-DR each
segment loads the result that its partition holds, but only once the partition's done flag has passed a two-flop
synchronizer into ``tck``. Before that, and once the run bit has been written 0, a segment captures zeros, so read
the result before you clear the run bit.

Position ``p`` counts the bits in the order in which they leave TDO, from 0. Position ``72K + 9b`` is the fail flag
of SRAM bank ``b`` in ``u_camK``, and positions ``72K + 9b + 1`` to ``72K + 9b + 8`` are the first failing address of
that bank, bit 0 first.

.. list-table::
   :header-rows: 1

   * - Partition
     - Positions at TDO
   * - ``u_cam0``
     - 0 to 71
   * - ``u_cam1``
     - 72 to 143
   * - ``u_cam2``
     - 144 to 215
   * - ``u_cam3``
     - 216 to 287
   * - ``u_cam4``
     - 288 to 359
   * - ``u_cam5``
     - 360 to 431
   * - ``u_cam6``
     - 432 to 503
   * - ``u_cam7``
     - 504 to 575

.. list-table::
   :header-rows: 1

   * - Bank
     - Fail flag, offset in the segment
     - First failing address, offsets
     - SRAM instance in the partition
   * - 0
     - 0
     - 1 to 8
     - ``u_banks.g_bank[0].u_sram.u_macro``
   * - 1
     - 9
     - 10 to 17
     - ``u_banks.g_bank[1].u_sram.u_macro``
   * - 2
     - 18
     - 19 to 26
     - ``u_banks.g_bank[2].u_sram.u_macro``
   * - 3
     - 27
     - 28 to 35
     - ``u_banks.g_bank[3].u_sram.u_macro``
   * - 4
     - 36
     - 37 to 44
     - ``u_banks.g_bank[4].u_sram.u_macro``
   * - 5
     - 45
     - 46 to 53
     - ``u_banks.g_bank[5].u_sram.u_macro``
   * - 6
     - 54
     - 55 to 62
     - ``u_banks.g_bank[6].u_sram.u_macro``
   * - 7
     - 63
     - 64 to 71
     - ``u_banks.g_bank[7].u_sram.u_macro``

For example, position 300 is bit 2 of the first failing address of bank 1 in ``u_cam4``.

The engine of a partition applies the March C- elements to its eight banks at once, one operation a cycle: ascending
write 0; ascending read 0, write 1; ascending read 1, write 0; descending read 0, write 1; descending read 1, write 0;
ascending read 0. A 0 is the all-zero word and a 1 the all-one word, and a descending element runs from address 255
to 0. A bank's fail flag is set when any bit of any read differs from the expected word. Its first failing address is
the word address (0 to 255) of the first such read in test order, and stays 0 while the flag is 0. The results are
cleared when the next test starts and by ``rst_n``.

TDO timing
~~~~~~~~~~

TDO carries the register's bit in Shift-IR and Shift-DR and is driven low in every other state, because the top has no
TDO enable. It changes only on a falling edge of ``tck``, so after ``trst_n`` it is low from the first falling edge. The
10 ns budget on ``tdo`` is read as half the period on each side: the TAP has until the next rising edge, and the tester
strobes within the following 10 ns. The constraints give ``tdo`` its 10 ns against the falling edge one period after
launch.

Running the memory test
~~~~~~~~~~~~~~~~~~~~~~~

The table gives the ``tck`` cycles that start a memory test, wait for it and read the results. Every step ends in
Run-Test/Idle, and every step after the first starts there. TMS and TDI are listed one bit a ``tck`` cycle, first bit
first, with ``x`` for a TDI bit that is not used. Both are sampled on the rising edge, and TDO is valid from the falling
edge before it.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS
     - TDI
     - ``tck`` cycles
   * - 1. Reset the TAP (or hold ``trst_n`` low for 40 ns, then TMS 0 for one cycle)
     - ``11111 0``
     - ``xxxxx x``
     - 6
   * - 2. Select ``MBIST_CTRL``
     - ``1100 0001 10``
     - ``xxxx 0001 xx``
     - 10
   * - 3. Write the run bit. It is updated on the last rising edge.
     - ``100 00000001 10``
     - ``xxx 10000000 xx``
     - 13
   * - 4. Select ``MBIST_STATUS``
     - ``1100 0001 10``
     - ``xxxx 1001 xx``
     - 10
   * - 5. Read the status, status bits 0 to 7 at TDO in cycles 4 to 11. Repeat until bit 2 (done) is 1.
     - ``100 00000001 10``
     - ``xxx 00000000 xx``
     - 13 a read
   * - 6. Select ``MBIST_RESULT``
     - ``1100 0001 10``
     - ``xxxx 0101 xx``
     - 10
   * - 7. Read the result, position ``p`` at TDO in cycle ``p + 4``
     - ``100``, then 575 zeros and a one, then ``10``
     - ``xxx``, then 576 bits of any value, then ``xx``
     - 581
   * - 8. Select ``MBIST_CTRL``
     - ``1100 0001 10``
     - ``xxxx 0001 xx``
     - 10
   * - 9. Write 0 to the run bit
     - ``100 00000001 10``
     - ``xxx 00000000 xx``
     - 13

From the falling edge of ``tck`` in Update-DR of step 3 to the rising edge that samples position 575 in step 7, the
top testbench counts 15,110 ``clk`` cycles (``FIGURE mbist_cycles`` of its ``mbist`` run, with ``dep_tready`` high
and points flowing, in the bench check of the top's sign-off run, run record *Top sign-off run and flat timing*).
That is 10 cycles to the update, 200 for step 4, 3,120 for twelve status reads, 200 for step 6 and 11,580 for the
first 579 cycles of step 7. The test itself is done after about 3,000 cycles, and the rest is the TAP at 20 ``clk``
cycles a ``tck`` cycle.

MBIST
-----

Writing 1 to the run bit of ``MBIST_CTRL`` starts a memory test of all 64 SRAMs:

1. Drain. The top stops accepting input (``pt_tready`` low), starts the partitions at once and delivers the words
   still on its point bus. Each partition inserts every point in flight and finishes any packet that it has
   started. Columns not yet retired are discarded. ``MBIST_STATUS`` shows draining until the point bus has been
   idle for 8 cycles, and running from the start.
2. Run. Each partition runs March C- on its eight SRAMs in parallel, with all-zero and all-one words, 10 operations an
   address, about 2,600 cycles. The collar select changes only while both of its sides hold ``ce_in`` low for two
   cycles before and after.
3. Clear. Each partition clears its window and raises ``mbist_done``. ``MBIST_STATUS`` shows done and the fail flag.

A partition's drain admits only the words that were in its input FIFO when it saw the run bit. Points that are
still waiting for a slot held by an unretired column when the drain ends are discarded with that column. A word at
the head of the FIFO that waits for a free replay or marker entry does not hold up the drain, since retire starts no
column until the test ends. From the start of its test until it sees the run bit fall, the partition discards every
point and marker that reaches the head of its FIFO and returns its credit, so the words that the point bus still
delivers go with the window. Matrix words among them are loaded. Writing 0 to the run bit returns the design to
functional operation, with ``m_last`` at 0 and the credits as they were. ``trst_n`` or a write of 0 during a test
stops the engines at once, and the partitions clear their windows before they accept points again.

A write of 0 while the top still drains its point bus lets that drain finish, with draining set and ``pt_tready`` low
until the bus has been idle for 8 cycles. The partitions' run bit falls only then. A partition that sees the run bit
fall during its own drain ends the drain without a test. It discards the words that were in its FIFO when the run bit
fell and that its drain did not admit (matrix words among them still load, and every discarded word returns its
credit), clears its window and then takes the words that arrived after the write, with ``m_last`` at 0. A write of 1
that follows before a partition has finished this clear starts a new drain and a full test once the clear ends. A run
bit of 0 at any time after a March has ended cancels that March's result, so ``mbist_done`` rises only after a March
that ran to its end since the last write of 1. From the Update-DR of the run bit to the last bit of ``MBIST_RESULT``
at ``tdo`` takes about 15,000 core cycles with ``dep_tready`` high, against the specification's limit of 50,000.

Scan
----

``scan_in[4K + J]`` drives ``scan_in[J]`` of ``u_camK`` directly, so chain ``4K + J`` runs first through chain ``J``
of the partition. From ``scan_out[J]`` of ``u_camK`` it passes a lockup latch at the partition's pin, then top segment
``J`` of that partition in the channel of its column, and leaves through ``scan_out[4K + J]``. Every partition chain
ends on ``clk`` flops, and the latch is clocked by ``clk`` and open while it is low, so it passes each bit half a
cycle after the partition launches it. In the RTL each ``scan_out`` port carries its partition's scan output, which
the partition ties low. Stitching after placement drives the port from the top segment's last flop instead, and
changes no other connection of the RTL.
