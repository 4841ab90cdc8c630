egilsay_fm specification
========================

egilsay_fm matches the keypoints of one tracking camera against the map points
that the tracking DSP projects into the image. The SoC has four of them, one
per camera. Each is one flat ASAP7 macro with ten SRAM macros, clocked at
1.125 GHz (888.889 ps) at the SS corner (0.63 V, 100 C). What the block shows
at its ports and registers is in the interface note; this note gives the
design behind it, its floorplan and its clocking.

Sizing
------

The design has one parameter, ``LANES``, the number of scoring lanes and of
descriptor banks. It is 8, which the plan allowed from 6 to 8 after the first
synthesis. A batch holds 64 x ``LANES`` = 512 map points, one descriptor bank
word each, and slot s lives in bank s mod 8 at word s / 8.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - role
   * - ``fm_host``
     - AHB-Lite slave (``fm_ahb_slave``, hclk), request and acknowledge
       crossing (``fm_cdc_handshake``) and register file (``fm_regs``, clk)
   * - ``fm_ctrl``
     - phase controller, batch start, R sample, unit clock-gate enables
   * - ``fm_skid``
     - map-point port, a two-entry skid buffer with registered ready
   * - ``fm_binner``
     - load phase: descriptor writes, cell-list append, overflow count
   * - ``fm_gather``
     - keypoint port and credit, keypoint queue, cell reads, candidate pool,
       bank arbiter, grant and broadcast registers
   * - ``fm_tile``
     - two descriptor banks, the tile copy of the broadcast, two lanes and the
       tile reduction
   * - ``fm_lane``
     - operand registers, window test, two-stage Hamming distance
   * - ``fm_reduce``
     - merge of the tile results, best and second-best per keypoint, ratio
       test
   * - ``fm_scoreboard``
     - assignment scoreboard with same-slot bypass, drain and the ``mr_``
       port
   * - wrappers
     - ``fm_bank_ram``, ``fm_cell_ram``, ``fm_score_ram``, ``fm_clock_gate``,
       ``fm_sync``, ``fm_reset_sync``

Load phase
----------

The binner takes a map point from the port buffer every second cycle. It
writes the descriptor to its bank in the same cycle as the cell read. The
cell-list append is a read, merge and write of one 64-bit word. The read of
map point i is at edge 2i, its data are registered at 2i + 1, the merged word
is registered at 2i + 2 and written at 2i + 3. Reads fall on even edges and
writes on odd ones, so the single port never has both. The read of map point
i + 1 comes before the write of map point i, so a map point whose cell equals
the one before takes the merged word of its predecessor in place of the read
data. The entry counts sit in flops (256 x 3 bits), which give each append its
position and tell the gather how many entries of a word are valid.

Match phase
-----------

The keypoint port gives a registered credit, ``kp_ready``, for the gather's
next four-cycle read slot, so an accepted keypoint starts at once. The
pipeline for a keypoint accepted at edge A, when nothing stalls:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - A
     - beat lands in the port register and the keypoint queue
   * - A+1 to A+4
     - cell addresses of the 2 x 2 block registered, one a cycle
   * - A+2 to A+5
     - cell-list reads
   * - A+3 to A+6
     - cell words registered
   * - A+4 to A+7
     - valid entries written into the candidate pool
   * - A+8
     - last grant registered, with the broadcast descriptor and the end marker
   * - A+9
     - bank read; tile copy of the grant and broadcast
   * - A+10
     - lane operands registered (bank data and keypoint descriptor)
   * - A+11
     - first popcount stage
   * - A+12
     - distance, window result
   * - A+13
     - tile reduction (best key and second distance of two lanes)
   * - A+14
     - merge of the tiles
   * - A+15
     - keypoint closed on its end marker, ratio test registered
   * - A+16
     - scoreboard read
   * - A+17
     - read data registered
   * - A+18
     - compare and masked write

The candidate pool has 32 entries in a ring, filled in keypoint order. Each
cycle the arbiter grants, for the oldest keypoint that still has entries, one
entry per bank. Only one keypoint is served in a cycle, so the lanes and the
reduction see keypoints in order and never mixed. Cell reads stall while fewer
than 12 pool entries are free, since up to three words are in flight. A
keypoint's end marker goes with its last grant, or alone after its fourth cell
word when it has no candidate left.

A candidate's key is {distance, slot}. The tile and spine reductions keep the
smallest key and the second-smallest distance (511 when there is none), which
gives the order of the interface note. The scoreboard keeps the last two
updates in flight as a bypass, since the read of an update comes before the
writes of the two updates ahead of it.

Drain phase
-----------

The scoreboard reads its 128 words in order into a short record queue and
sends one record a cycle on the ``mr_`` port. ``mr_ready`` drives the enable
of the output register.
