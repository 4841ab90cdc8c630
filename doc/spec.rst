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

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - count
     - macro
     - size (um)
     - ports
   * - descriptor bank
     - 8
     - fakeram7_64x256
     - 33.25 x 46.80
     - one port, 64 words of 256 bits
   * - cell-list store
     - 1
     - fakeram_256x64
     - 16.72 x 42.00
     - one port, one word of four entries per cell
   * - scoreboard
     - 1
     - fakeregfile_128x64
     - 8.36 x 33.60
     - read port and masked write port, both on ``clk``

Each macro sits in a wrapper (``fm_bank_ram``, ``fm_cell_ram``,
``fm_score_ram``) whose register takes the read data at the edge after the
read and holds it until the next read. That register is clocked only after a
read, through its own clock gate. While ``scan_en`` is high every macro enable
is forced low. The kit's Verilog of these macros cannot serve as their model,
because the fakeram models OR a write into the old word and the register-file
model has one port and no mask, so ``sim/models/`` holds a behavioural model
of each. Their Liberty views are typical only, so the constraints derate them
by 10%, and their inputs need 50 ps of hold at every corner.

Clocks and resets
-----------------

``clk`` runs the whole datapath. ``hclk`` runs only the AHB-Lite slave and the
AHB side of the crossing, in the west control region. The two are asynchronous.

The crossing is a four-phase request and acknowledge pair through two-flop
synchronizers (``fm_sync``). The AHB side holds the address, the write flag
and the write data in registers while the request is up, and the core side
holds the read data while the acknowledge is up. These holding registers have
no reset and load only for a new handshake, so a reset of one side cannot
change data that the other side is about to sample. The core acts only on a
request edge seen after its own reset, and the AHB side raises no request
while the synchronized acknowledge is high.

Each reset is synchronized in its own domain (``fm_reset_sync``) and carried
into the other. The core reset is stretched by 16 ``clk`` cycles, past one
handshake round trip within the clock range of the interface note, and while
it is seen in ``hclk`` the slave answers ERROR. The AHB reset holds
off new requests for a few ``hclk`` cycles after it ends. The slave samples
``hresetn`` directly for its address phase, so a transfer in the first cycle
after the reset is held in wait states and then performed. An assertion of
``hresetn`` between ``hclk`` edges is taken at the next edge, and only a
transfer whose address phase was already taken can then reach the core, which
the interface note allows to take effect or not. Every register has
a synchronous reset, or none where it is always written before use, and every
unit's clock gate is held open while the reset is asserted.

The timing exceptions are the crossing's ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold`` in both directions, the asynchronous ``rst_n``
input bounded the same way, and case analysis on ``scan_en`` in each sign-off
mode. There is no multicycle path.

The block is one flat level, so timing across a hierarchy does not arise and
no flat timing run of several levels is needed.

Clock gating
------------

Gating has two levels. Each unit has a unit gate, opened by a register of its
own. The tiles, the gather's pool and queue, the reduction and the
scoreboard's update pipeline open from registered occupancy, so a tile is
clocked only for the six edges after one of its lanes is granted and the
spine units only while a keypoint or an update is in flight. The keypoint
port, the first scoreboard stage and the first end-marker stage stay on a
phase gate, because a beat or an update arrives without a cycle of warning.
The binner and the drain open from their phase flags. Below the unit gates, fine gates clock each register
group only when it loads (grant, valid, write). The port registers of one
interface sit behind gates of the same cell at the same depth, and a gate
that must stay open takes the inverted scan enable, because the timer passes
no clock through a gate whose enable is tied high. Every gate is an ASAP7 ICG
cell behind ``fm_clock_gate``, with ``scan_en`` on its test enable.

Test
----

Flops are synthesized as DFFHQN and swapped for SDFH after the floorplan.
Sixteen chains are stitched by location after global placement: chains 0 to
14 on ``clk`` and chain 15 on ``hclk``, none ending on a synchronizer's first
stage. Each chain is a band that runs east along its lower half and back west
along its upper half, and the flops of one clock gate follow each other from
the point where the band first meets that gate. A link between two gated
branches differs by their skew and needs hold buffers on its scan input,
which also switch with the functional data, while a link inside one branch
almost never does. SDFH has only an inverted output, so the data inverts at every stage.
In shift mode both clocks run at 10 ns with ``scan_en`` at 1.

Size
----

The synthesis of the complete RTL at eight lanes gave 33,351 cells (11,186
flops, 153 clock gates, no SLVT), and placement with its buffers and repair
37,221 (run 02). The frozen RTL synthesizes to 33,466 cells, and the routed
layout has 41,082 (run 14). The count is below the estimate of 48,000 even
at the largest lane count that the plan allows, so ``LANES`` stays at 8. There are about 1,900 more flops than the
9,300 of the estimate, mostly the candidate pool and keypoint queue of the
gather.

Power
-----

Power is standard-cell power at TT from three windows of the testbench's
workload run: the match phase of the sustained batch (full load), 2,000 cycles
with the clocks running and no traffic (idle), and the match phase of a batch
with one keypoint every 16 cycles (quarter load). Idle must stay at or below
15% and quarter load at or below 40% of full load. The power that the match
phase spends whatever the keypoint rate (clock tree below the unit gates,
fine-gate clock pins, registers without a fine enable) is called M. Quarter
load is about idle + M + (full - idle - M) / 4, so the 40% limit holds while
M stays below 0.2 x full - idle. The first budget of 0.4 mW came from the
estimates of the plan, 7 mW at full load and 1 mW at idle. On the routed
database of run 10 full load is 12.86 mW and idle 1.44 mW, which gives a
budget of 1.13 mW by the same formula, and we hold M to that figure. The
budget stays a fixed number rather than following each run's full and idle
power, so that a later change that adds constant power (clock buffers, for
instance) shows up here before it spends the quarter-load margin. The
quarter-load ratio itself is measured in every power run and is the limit
that decides. SRAM power is left out of the ratios.

RTL freeze
----------

The RTL is frozen as it stands, after the whole sign-off run on the routed
layout of run 10. The outline is fixed from the scan-mapped netlist at the
starting utilization of 54% (cells, taps and macros over the core, 54.2% as
measured at the floorplan), five times as long as it is tall:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 442.80
     - 88.56
     - 39,214.4
   * - core
     - 438.48
     - 84.24
     - 36,937.6

Later functional changes are made as ECOs on the routed database, with the
RTL change as a patch that the build applies to a copy.
