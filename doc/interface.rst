egilsay_fm interface
====================

This note gives what the feature matcher shows at its ports and registers, in
enough detail to build a model and a testbench from. Cycle numbers count edges
of ``clk`` unless ``hclk`` is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``clk``
     - core clock, 888.889 ps (1.125 GHz)
   * - ``hclk``
     - AHB fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, synchronous to nothing; synchronized inside
   * - ``hresetn``
     - AHB reset, active low, asserted at any time and released after an
       ``hclk`` edge as AHB-Lite requires

Either clock may run slower than rated as long as neither period exceeds
four times the other.

Every register of the block has a synchronous reset. ``rst_n`` must be held
low for at least four ``clk`` cycles and ``hresetn`` for at least four
``hclk`` cycles, because gated registers see the reset only once their clock
gates have opened. The core logic enters reset two ``clk`` edges after
``rst_n`` falls and leaves it two ``clk`` edges after ``rst_n`` rises. The
AHB slave samples ``hresetn`` directly for its address phase and leaves reset
for the rest two ``hclk`` edges after ``hresetn`` rises.

Ports
-----

Every output leaves from a register. The ``scan_`` ports serve only in shift
mode (``scan_en`` at 1): ``scan_en`` and ``scan_in`` are held at 0 in
functional use, and ``scan_out`` is then free.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``kp_valid``, ``kp_data``
     - in
     - 1, 288
     - clk
     - north
   * - ``kp_ready``
     - out
     - 1
     - clk
     - north
   * - ``mp_valid``, ``mp_data``
     - in
     - 1, 288
     - clk
     - south
   * - ``mp_ready``
     - out
     - 1
     - clk
     - south
   * - ``mr_valid``, ``mr_data``
     - out
     - 1, 32
     - clk
     - south
   * - ``mr_ready``
     - in
     - 1
     - clk
     - south
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - west
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - west
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - in
     -
     -
     - west
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     -
     - both
     - west
   * - ``scan_out[15:0]``
     - out
     -
     - both
     - west

The three streaming ports follow valid/ready rules: a beat moves at an edge
where valid and ready are both high, and a source holds valid and data until
then. The block raises ``mr_valid`` without waiting for ``mr_ready``.
``kp_ready``, ``mp_ready`` and ``mr_valid`` fall at the edge after the core
enters reset, so beats or records that move at the first three edges after
``rst_n`` falls are lost with the batch. ``kp_ready`` and ``mp_ready`` then
stay low while the core is in reset and in the cycle after it leaves reset,
and ``mr_valid`` stays low until a batch sends a record.

Map point beat (``mp_data``)
----------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [255:0]
     - descriptor
   * - [264:256]
     - slot, 0 to 511
   * - [272:265]
     - cell: y in [272:269], x in [268:265], of a 16 x 16 grid
   * - [275:273]
     - pyramid level, 0 to 7
   * - [279:276]
     - orientation bin, 0 to 15
   * - [285:280]
     - reserved, ignored
   * - [286]
     - empty: the beat carries no map point
   * - [287]
     - last: the beat ends the load phase

Keypoint beat (``kp_data``)
---------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [255:0]
     - descriptor
   * - [263:256]
     - cell: y in [263:260], x in [259:256]
   * - [264]
     - hx, keypoint in the east half of its cell
   * - [265]
     - hy, keypoint in the south half of its cell (the half with larger y)
   * - [268:266]
     - pyramid level
   * - [272:269]
     - orientation bin
   * - [285:273]
     - reserved, ignored
   * - [286]
     - empty
   * - [287]
     - last: the beat ends the match phase

Match record (``mr_data``)
--------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [8:0]
     - slot of the map point
   * - [17:9]
     - keypoint index
   * - [24:18]
     - distance, clipped to 127
   * - [29:25]
     - zero
   * - [30]
     - hit: the record carries a match
   * - [31]
     - last record of the batch

A record with hit clear has every other bit but last at 0.

Batch
-----

A batch runs in three phases: load, match and drain. It starts when
``CTRL.ENABLE`` is 1, the block is idle and a map-point beat is waiting. The
ratio register R is sampled then and holds for the whole batch. At the start
the cell lists, the scoreboard and the batch counters are cleared.

Load. Every map-point beat with empty clear is an item. Items are numbered in
order of acceptance, and the first 512 are loaded. The map point's descriptor
is stored under its slot, and the entry {slot, level, orientation} is appended
to its cell's list. A list holds four entries. A map point whose cell list is
full is counted in ``OVERFLOW`` and left out of the list, though its descriptor
is still stored. Items after the 512th are accepted and discarded. The load
phase ends with the beat that has last set, and with no other beat. A beat with
empty and last set ends the phase without an item. A beat with empty set and
last clear carries no item, though in idle it starts a batch. The load phase
takes at most one map point every two cycles, while the two-entry port buffer
can accept beats in consecutive cycles.

Match. Keypoint beats are accepted only in this phase. Each item (empty clear)
gets the index of its order of acceptance, from 0. The first 512 are matched,
and later items are accepted and discarded. The phase ends when the beat with
last set has been accepted and every keypoint before it has been scored, as
for map points. The block takes at most one keypoint every four cycles.

For a keypoint in cell (x, y) with half-cell bits hx and hy, the block reads
the 2 x 2 cells with corner x0 = x - 1 + hx and y0 = y - 1 + hy, each clamped
to 0 to 14, so the cells are (x0, y0), (x0 + 1, y0), (x0, y0 + 1) and
(x0 + 1, y0 + 1). Every entry in the lists of these four cells is a candidate.
A candidate survives when its level differs from the keypoint's by at most one
and its orientation bin differs by at most one, counted round the circle of 16
bins (bins 15 and 0 are neighbours). Its distance is the Hamming distance
between the keypoint's descriptor and the descriptor stored under the
candidate's slot, 0 to 256.

The surviving candidates are ordered by distance, then by slot. Best is the
first, and second is the distance of the next, or 511 if there is none. The
keypoint passes the ratio test when at least one candidate survives and
best x 16 < second x R. A passing keypoint offers {slot of best, keypoint
index, distance d = min(best, 127)} to the scoreboard. The scoreboard entry of
that slot takes the offer when it is empty or when d is lower than the
distance it holds. Offers are applied in keypoint order, so on equal distance
the lower keypoint index stays.

Drain. The scoreboard sends one record for each slot that holds an entry, in
increasing slot order, and sets last on the final one. A batch whose
scoreboard is empty, including one with no map points or no keypoints, sends
a single record with hit clear and last set. When the last record has moved,
``BATCHES`` counts up and the block is idle again.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the same slot updated by keypoints in consecutive cycles
     - applied in keypoint order, exactly as if one at a time
   * - a slot carried by two map points of one batch
     - the later descriptor replaces the earlier one; each list entry keeps
       its own level and orientation, and both entries use the later
       descriptor; the scoreboard has one entry for the slot
   * - two entries of one slot among one keypoint's candidates
     - both count, so best and second are equal and the ratio test fails
   * - two map points for one cell in consecutive appends
     - both entries are kept, in order of arrival
   * - a scoreboard word read and written in one cycle
     - inside the block only; the update is as if sequential
   * - R written during a batch
     - takes effect at the next batch
   * - ``CTRL.ENABLE`` cleared during a batch
     - the batch runs to its end; no further batch starts
   * - a map-point beat offered outside the load phase
     - up to two beats are accepted into the port buffer and wait for the
       next batch
   * - a keypoint beat offered outside the match phase
     - not accepted until the match phase
   * - the 512th item without last
     - the phase goes on; later items are accepted and discarded until the
       beat with last
   * - a beat offered while the core is in reset
     - not accepted once ``kp_ready`` and ``mp_ready`` have fallen, at the
       edge after the core enters reset
   * - a beat offered while only the AHB side is in reset
     - no effect on the streaming ports
   * - an AHB transfer while the core is in reset
     - ERROR response
   * - an AHB transfer in its data phase when the core enters reset
     - ERROR response, unless the core's acknowledge reached the AHB side
       first, in which case OKAY (a read returns the value held at the
       acknowledge)
   * - an AHB transfer in the first cycle after ``hresetn`` rises
     - held in wait states until the slave leaves reset, then performed as
       usual
   * - a core reset during a batch
     - the batch is lost; the block is idle with ``CTRL`` at its reset value
   * - an AHB reset during a batch
     - the batch is unaffected; core registers keep their values
   * - an AHB write that is in flight when ``hresetn`` falls
     - the write may or may not take effect

Registers
---------

The registers sit in the core clock domain behind the AHB-Lite slave. Only
32-bit transfers to word addresses are served. A transfer with ``hsize`` other
than 3'b010, or with ``haddr[1:0]`` not zero, gets an ERROR response and has no
effect. Other addresses read 0 and ignore writes. Writes to read-only registers
are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE
     - 0
     - a batch may start
   * - 0x04
     - RATIO
     - RW
     - [3:0] R
     - 12
     - ratio test factor, sampled at batch start
   * - 0x08
     - STATUS
     - RO
     - [1:0] PHASE
     - 0
     - 0 idle, 1 load, 2 match, 3 drain
   * - 0x0C
     - OVERFLOW
     - RO
     - [9:0]
     - 0
     - map points left out of a full cell list in this batch
   * - 0x10
     - MAPPOINTS
     - RO
     - [9:0]
     - 0
     - map points loaded in this batch (at most 512)
   * - 0x14
     - KEYPOINTS
     - RO
     - [9:0]
     - 0
     - keypoints matched in this batch (at most 512)
   * - 0x18
     - MATCHES
     - RO
     - [9:0]
     - 0
     - records with hit set sent in this batch
   * - 0x1C
     - BATCHES
     - RO
     - [15:0]
     - 0
     - batches completed since the core reset, wrapping

Unused bits read 0. The batch counters are cleared when a batch starts and
keep their values after it ends. The order of a counter read against the item
that changes it is free.

AHB-Lite slave
--------------

``hreadyout`` is high in reset. An IDLE or BUSY transfer gets a zero-wait
OKAY. A NONSEQ or SEQ transfer to the registers goes to the core clock domain
and back, so its data phase has wait states, about 5 to 10 ``hclk`` cycles at
the rated clocks. The number is not fixed and grows with the ``clk`` period.
``hwdata`` is sampled in the first data cycle. ``hrdata`` is valid in the
cycle where ``hreadyout`` is high, and is 0 for a write. An ERROR response is
two cycles, the first with ``hreadyout`` low and ``hresp`` high, the second
with both high. A transfer answered with ERROR has no effect. A core reset
can answer ERROR to a transfer whose address phase ends no later than 16
``clk`` cycles and two ``hclk`` cycles after the core leaves reset, and to no
later one.

Each counter changes within eight cycles of the port event that it counts,
or of the batch start for a map point that waited in the port buffer.

Resets
------

Core reset alone (``rst_n``). Every core register returns to its reset value,
any batch is lost, and the streaming ports accept nothing. AHB transfers get
ERROR from the cycle in which the slave sees the core reset until a short time
after the core leaves reset (the reset is carried into ``hclk`` and stretched
past one request and acknowledge round trip). A transfer that the core has
already acknowledged completes with OKAY.

AHB reset alone (``hresetn``). The slave returns to idle, and a transfer in
flight ends without a response, as AHB-Lite allows. The core does not act on
any request until a short time after the AHB side leaves reset. The core
clock domain, its registers and any batch are unaffected.

Latency and throughput
----------------------

A batch starts within two cycles after the last of these: its first map-point
beat being accepted, ``CTRL.ENABLE`` being set, and the previous batch's last
record being accepted.

A keypoint accepted at edge A has its scoreboard update written at edge A + 18
when none of its cell reads stalls and each of its candidates is granted its
bank in the first cycle it could be; the limit is A + 20. An assertion in the
design checks this on every such keypoint.

The drain starts when the match phase ends and reads one scoreboard word a
cycle, so ``mr_valid`` rises with the first record within 10 cycles after the
later of the last keypoint's scoreboard update and the acceptance of the beat
with last set, plus one cycle for each word before the first occupied one.

A full batch of 512 map points and 512 keypoints, offered back to back with
``mr_ready`` high, completes within 4,000 cycles, counted from the first
map-point beat offered to the last record accepted, when the map points lie
in random cells as in the workload run. Bank conflicts stall the gather, so a
keypoint takes at least four cycles and at least as many as its candidates in
any one bank.
