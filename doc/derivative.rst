Release 1.6 derivative
======================

Release 1.6 is the function of release 1.5 (the distance limit, the power
recovery of 1.3 and ``CTRL.ORIENT_OFF``, now in the RTL) laid out again from
synthesis to GDS at 800 ps in the SoC's second matcher slot, which is about
twice as long as it is tall. The neighbours are those of the first slot: the
feature extractor to the north, the DSP cluster to the south and the AHB
fabric to the west. The block keeps the ports of release 1.0, and its
outline, floorplan, pins, supply grid, clock distribution and spare modules
are its own. The RTL is that of 1.5 unchanged. The changes are the patch
``narrow/outline.patch``, applied after those of 1.1 to 1.5 to a copy of
the checkout (``make narrow``), and the level is ``egilsay_fm-narrow``.

All lengths are in micrometres and times in ps at the slow corner (SS)
unless a table says otherwise.

Outline
-------

The die area stays at the specification's 39,214 to 39,215 um2. On the grid
of 0.054 sites and 0.27 rows, 5,123 sites by 525 rows give a die of
276.642 x 141.75 (39,214.0 um2), 1.95 to one. The core sits 2.16 inside the
die, as in 1.0, which gives 272.322 x 137.43 (37,425 um2, 5,043 sites by
509 rows).

The first netlist of 1.5 after the scan swap had 6,537 um2 of standard cells
and 108 um2 of taps on the 1.0 floorplan (release 1.4, run 32). With the
13,432 um2 of macros this gives an expected starting utilization of 53.6%
on the new core, within a point of the 54% that the specification starts
from. The project's utilization script measures it on the floorplan
database.

Floorplan
---------

Data flow
~~~~~~~~~

Map points enter from the south, pass the port buffer and the binner, and
are written to their bank while the binner appends to the cell list.
Keypoints enter from the north, and the gather reads the cell list, fills
the candidate pool and broadcasts one keypoint descriptor to all eight lanes
with one grant per bank. Each lane compares the broadcast with the word that
its own bank returns, the tiles reduce their two lanes, and the reduction,
the scoreboard and the drain send match records south. The gather, binner,
reduction, scoreboard and their memories are therefore shared by all tiles
and belong in the middle, between the north and south ports, while each
lane belongs between its two banks.

Two tile columns
~~~~~~~~~~~~~~~~

The 1.0 floorplan puts the ten SRAMs in one row, but their widths add up to
8 x 33.25 + 16.72 + 8.36 = 291.1, more than the 272.3 of the new core. We
keep the tile of 1.0 (bank 2t mirrored with its pins east, a lane channel of
20, bank 2t+1 with its pins west, 86.82 in all) and stack the tiles two high
in a west and an east column, with the shared units in a spine between the
columns:

.. list-table::
   :header-rows: 1

   * - region
     - x
     - width
   * - west control region (AHB slave, crossing, registers, resets)
     - 2.16 to 18.58
     - 16.42
   * - west column, tile 0 over tile 1
     - 18.58 to 105.39
     - 86.82
   * - spine
     - 105.39 to 187.49
     - 82.09
   * - east column, tile 2 over tile 3
     - 187.49 to 274.31
     - 86.82

Bank 7 (tile 3, odd) is flush with the core's east edge, as in 1.0. In each
column the channels of the upper and the lower tile line up, so the lanes of
a column form one band from the south strip to the north strip, and the
spine reaches each tile through the middle band and the strips.

.. list-table::
   :header-rows: 1

   * - band
     - y
     - height
   * - south strip: the lanes of tiles 1 and 3, map-point and match port
       registers
     - 2.16 to 15.12
     - 12.96
   * - south row: tiles 1 and 3, the scoreboard
     - 15.12 to 61.92
     - 46.80
   * - middle band: the lanes of tiles 0 and 2, the broadcast to all four
       tiles, the clock trunk
     - 61.92 to 79.92
     - 18.00
   * - north row: tiles 0 and 2, the cell-list store
     - 79.92 to 126.72
     - 46.80
   * - north strip: the address and control of the north banks, keypoint
       port registers
     - 126.72 to 139.59
     - 12.87

Every SRAM has its read data at the bottom of its pin edge (0.06 to 12.3
above its origin) and its address, enables and clock at the top (39.0 to
46.6), in both orientations that we use. The lanes of the north tiles
therefore gather at the south end of their channel, by the middle band, and
those of the south tiles by the south strip. The middle band is the widest,
since it holds two tiles' lanes and carries the broadcast and the clock
trunk. Macro
origins stay on the 0.432 and 2.16 steps of 1.0, so that the M4 pins of a
mirrored macro land on tracks. Halos stay at 2.0, so the channel rows are
16.3 long and the west control region's rows 14.4, both above the 14 below
which rows get no taps.

Spine macros
~~~~~~~~~~~~

The cell-list store serves the binner (appends, map-point side, south) and
the gather (cell reads, keypoint side, north). It stands on the floor of the
north row, back to back with bank 1, with its pins east, between the two
and clear of the middle band. The scoreboard serves the reduction and the
drain, which sends records south. It stands on the floor of the south row,
back to back with bank 6, with its pins west into the spine.

.. list-table::
   :header-rows: 1

   * - instance
     - role
     - x
     - y
     - orientation
   * - ``g_tile[0].u_tile.u_bank0.u_macro``
     - bank 0
     - 18.576
     - 79.92
     - MY
   * - ``g_tile[0].u_tile.u_bank1.u_macro``
     - bank 1
     - 72.144
     - 79.92
     - R0
   * - ``g_tile[1].u_tile.u_bank0.u_macro``
     - bank 2
     - 18.576
     - 15.12
     - MY
   * - ``g_tile[1].u_tile.u_bank1.u_macro``
     - bank 3
     - 72.144
     - 15.12
     - R0
   * - ``u_cell_ram.u_macro``
     - cell-list store
     - 105.840
     - 79.92
     - MY
   * - ``u_scoreboard.u_score_ram.u_macro``
     - scoreboard
     - 178.848
     - 15.12
     - R0
   * - ``g_tile[2].u_tile.u_bank0.u_macro``
     - bank 4
     - 187.488
     - 79.92
     - MY
   * - ``g_tile[2].u_tile.u_bank1.u_macro``
     - bank 5
     - 241.056
     - 79.92
     - R0
   * - ``g_tile[3].u_tile.u_bank0.u_macro``
     - bank 6
     - 187.488
     - 15.12
     - MY
   * - ``g_tile[3].u_tile.u_bank1.u_macro``
     - bank 7
     - 241.056
     - 15.12
     - R0

``flow/scripts/macro_place.tcl`` computes these places from the core, and
the floorplan check holds the rows, bands, channels, spine and orientations.

Distances against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 800 ps a register-to-register hop has 800 less the 27 of setup
uncertainty and about 37 of flop setup, about 735. A port path has what its
budget outside the block leaves of the cycle. A wire on M4 to M6 costs
0.5 r c L^2 unbuffered (r 19.3 ohm/um and c 0.172 fF/um on M5), 17 ps at
100 and 66 ps at 200, plus its driver's resistance times the wire's
capacitance. In release 1.4 (run 36) a 110 um hop from an AO32x2 in the
spine to an address pin of bank 0 took 53 ps of wire and 62 of cell.
Distances below are Manhattan, to the farthest end of the target.

.. list-table::
   :header-rows: 1

   * - path
     - from, to
     - distance
     - cycles
     - budget
   * - keypoint port
     - farthest ``kp_*`` pin (a corner of the north edge) to the keypoint
       port register in the north of the spine (x 146, y 125)
     - 161
     - 1
     - 800 - 311 - 27 = 462, less setup
   * - keypoint broadcast
     - gather's grant and broadcast registers (spine centre, x 146, y 71)
       to the tile copy in the farthest channel (x 51.8, y 15)
     - 150
     - 1 (A+8 to A+9)
     - 735
   * - north pins to the farthest lane
     - farthest ``kp_*`` pin (274.5, 141.75) to the far corner of the
       channel of tile 1 (51.8, 15.1)
     - 349
     - 10 (A to A+10)
     - 462 for the port stage, 735 for each hop after it
   * - map-point port and descriptor write
     - farthest ``mp_*`` pin (274.5, 0) to the top write-data pin of bank 0
       (51.8, 111.7), through the port register, which drives every
       bank's write data directly
     - 334
     - 2 (port register, bank write)
     - 800 - 356 - 27 = 417 for the port stage, 735 less the SRAM's input
       setup for the write
   * - match output
     - scoreboard pins (x 178.8, y 15 to 49) to the farthest ``mr_*`` pin
       (2.2, 0) through the drain and its output register
     - 225
     - 2 (read data, output register)
     - 800 - 400 - 27 = 373 for clock-to-output and the wire from the output
       register to its pin

The pins spread over the whole of their edges, so the port stages now carry
part of the distance that the spine's span kept short in 1.0: up to 161 for
the keypoints in 462, and the match output's wire from the output register
in what its clock-to-output leaves of 373. At the 1.4 figure of roughly
0.5 ps per um of wire these take about 80 and 110. The register-to-register
hops are shorter than in 1.0: the broadcast reached 178 from the centre of
the spine to the channel of tile 0, and the write bus spanned the 356 of
the bank row from bank 0's pins to bank 7's. In release 1.4 at 800 ps a
write of 239 um held +152 ps and the broadcast into the tile copies +343 ps
(run 36). The worst write of 1.6, if the port register stands at its pin,
is 334, about 50 ps more than that, so no pipeline stage is added and the
RTL stays that of 1.5.

Lanes and banks
~~~~~~~~~~~~~~~

Each lane takes its operand from one of the two banks of its tile, whose
read data leave the pin edges facing the channel, so the 2 x 256 read bits
of a tile cross at most the 20.3 of the channel. The tile copy of the grant
and broadcast and the two lanes' operand registers share the channel, and
the lanes' popcount logic spills out of the channel's read-data end: into
the middle band for tiles 0 and 2 and into the south strip for tiles 1 and
3. A north tile has its channel (16.3 x 46.8, 763 um2 of rows) and half of
the band's 13.8 of rows (599 um2), and a south tile its channel and the
strip's 11.0 of rows (951 um2). In release 1.4 the lanes of all four tiles
put 597 um2 of cells outside their channels (run 36).

Pins
----

Every port goes to the side of its interface in release 1.0, keeps its
layer, and keeps its order along that side, read from the pin list of 1.0
that the speed grade holds (``flow/scripts/pins.tcl``).
``flow/scripts/pins_narrow.tcl`` then spreads each side over the new edge:
the span that the side's pins took in 1.0 is scaled to the core's extent
along the edge, and each pin goes to the nearest free track of its layer,
at least two tracks from the one before.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
     - layer
   * - north
     - ``kp_*``
     - 290
     - 2.16 to 274.48 (192.23 to 266.98 in 1.0)
     - M5
   * - south
     - ``mp_*``, ``mr_*``
     - 324
     - 2.16 to 274.48 (192.23 to 266.98 in 1.0)
     - M5
   * - west
     - ``clk``, ``hclk``
     - 2
     - 0.48 below and above the middle of the band, y 70.92
     - M4
   * - west
     - AHB-Lite, ``rst_n``, ``hresetn``, ``scan_*``
     - 117
     - 2.16 to 139.59 (0.78 to 87.76 in 1.0)
     - M4

The clocks leave the west edge's order of 1.0 (where they stood between
``scan_in[9]`` and ``scan_out[9]``) to enter where the trunk starts. Within
each interface (keypoint, map point, match, AHB, scan, clocks, reset) the
order is that of 1.0, which the floorplan check holds. The 272.3 of each
edge offers 5,673 M5 tracks, so the 324 south pins take about one track in
eight.

The first stage of the core reset synchronizer stands in a region of
10 x 10 at the west edge around the ``rst_n`` pin. In release 1.4 the placer
put it 276 from its pin, at the east end, where the path held +23.3 ps of
setup slack, 13 ps above the goal.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the row edges
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.7 over the SRAMs
     - straps over cells; over each SRAM, straps of the macro grid joined to
       its M4 supply bars and to M6
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over cells and SRAMs
   * - M7
     - vertical
     - 0.544
     - 21.6
     - links between M6 and M8
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - seven pairs across the block
   * - M9
     - vertical
     - 1.6
     - 21.6
     - thirteen pairs, the block's supply pins

Sign-off feeds the grid at the M9 pins. The drop from a cell to its feed
follows the spacing of the M9 pins (21.6, so at most 10.8 along M8) and of
the M8 straps (21.6, at most 10.8 along M7), which the new outline leaves as
they were. Seven M8 pairs now cover 141.75 of height where four covered
88.56, and thirteen M9 pairs 276.6 of width where twenty covered 442.8, so
the feed per unit of area is unchanged and the pitches stay.

What does change is where the SRAMs' current comes in. In releases 1.4 and
1.5 the worst drop stood on the scoreboard, 18.9 mV on VDD and 19.3 mV on
VSS (2.69% and 2.76%, run 36), because the core's M5 straps at 5.4 cross
its 8.36 width only once or twice. Each SRAM master therefore gets a macro
grid of its own, with M5 straps at half the pitch, 2.7, joined to its M4
bars and to the M6 straps, which doubles the vias between each macro and
the grid. The macro grids have no halo, since with one the core's M5 straps
stop 2 short of each macro and the rails beside it lose their vias up to
M5. Their offsets (0.3 on the banks and the scoreboard, 0.6 on the
cell-list store) keep every strap at least 0.2 inside the macro's edges, off
the signal pins, which the floorplan check holds.

The SRAM power in the sign-off's analysis is the specification's estimate,
given for 1.125 GHz. We give the drop at 1.25 GHz by calculation, as for
release 1.2: the worst drop scaled by the total power with the SRAM
estimates raised by 1.25 / 1.125. In 1.4 that took 79.16 mW to 82.27 mW,
and 2.69% and 2.76% to 2.80% and 2.87%. Scaling the whole drop by
1.25 / 1.125, as if it all came from the SRAMs, bounds it at 2.99% and
3.07%, so the denser straps are margin against that bound rather than a
need.

Sign-off read 2.44% on VDD and 2.59% on VSS for 1.6 (17.1 and 18.2 mV, run
42), both still at the scoreboard. Raising the estimates to 1.25 GHz adds
28 x 0.111 = 3.1 mW to the 78.76 mW of the analysis, which gives 2.54% and
2.70%. The whole-drop bound is 2.71% and 2.88%. Every figure is within the
3% of each rail, and each rests on the specification's SRAM estimates.

Clock
-----

Since 1.0 the tree has been the tree builder's alone, rooted wherever the
builder placed its root buffer. For 1.6 we draw a distribution from the data
flow: both clocks enter at the centre of the middle band on the west edge,
and a trunk of two BUFx24 (SLVT) runs east along the band, the first in the
lane band of the west column (x 62) and the second at the centre of the
spine (x 146), whose net takes every sink of ``clk``. The tree builder then
builds below the trunk and below each clock gate, on the nets that are
listed to it. The SRAM clock pins hang on the free part of the tree as in
1.0, 60 ps ahead of the register mean.

We built this distribution and the builder's tree alone on the same
placement and compared them on the global routes (run 40), in this order:
setup at SS with ``scan_en`` at 0 and the ``rst_n`` path, and the hold
buffers; then the spread of the port registers; then the mean insertion
delay and the clock power.

.. list-table::
   :header-rows: 1

   * - figure, global routes (run 40)
     - builder's tree
     - trunk
   * - setup at SS, ``scan_en`` at 0
     - +55.7 ps
     - +3.9 ps
   * - hold buffers
     - 1,912
     - 5,367
   * - clk insertion at SS, mean and spread
     - 277.5 and 44.0 ps
     - 404.3 and 283.6 ps
   * - port registers, largest offset from the mean at SS
     - 20.1 ps
     - 205.7 ps
   * - clock power, default activity at SS
     - 5.06 mW
     - 7.02 mW

The trunk lost on every count. With the nets listed to it, the tree builder
no longer balances the branches behind the clock gates against each other
and against the free ones, so the arrivals spread over 284 ps and hold
repair took nearly three times the buffers. ``CLOCK_TRUNK`` stays 0, and the
tree of 1.6 is the builder's, which now starts from clock pins at the middle
of the band.

Scan
----

The scan flops are swapped in after the floorplan and stitched by location
after the first global placement, as in 1.0: chains 0 to 14 take the
``clk`` flops in 15 horizontal bands of the core, each running east along
the lower half of its band and back west along the upper half, and chain 15
the 52 ``hclk`` flops. The switch's flops come from the RTL and are ordinary
scan flops.

Spares
------

The spare modules of 1.4 go in as before, spread over the first global
placement of this floorplan, with a second AO22 in place of the XNOR2 in
every module, since the change of 1.5 took a mux in each lane. At 40 modules
the insertion left a bin 36.2 um from its nearest XOR2 in this outline
(run 39), so 1.6 has 48: 816 spares and 96 tie cells, 1.50% of the routed
cell area, with every cell of the function within 32.3 um of a spare of
each kind (run 42). The spare-cell note of the copy, which the spare check
reads, gives the mix and the reasons.

Timing
------

Sign-off of the routed layout (run 42) gives +74.8 ps of setup at SS, on a
lane's popcount into its distance register, and +2.0 ps of hold at FF, on a
keypoint input into the keypoint queue. The worst register path is the same
lane path as in 1.5, with 44 ps more slack (+74.8 against +30.7 ps). The
reset path, which bound 1.5 at +23.2 ps, had +133.4 ps on the global routes
with its synchronizer by the pin (run 40).

The first routed layout (run 41) read six keypoint inputs up to 3.5 ps
short of hold at FF, where the global routes had left +4.6 ps. A hold ECO
after the detailed route (``flow/scripts/hold_eco.tcl``) now gives every
endpoint under +3 ps at FF on the extracted wires a delay cell, where its
setup slack holds 30 ps more, and routes only the touched nets again. It
took 12 cells and 17 nets. The margin covers the 0.7 ps by which sign-off
read the worst endpoint below the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - figure (run 42)
     - value
   * - clk insertion at the registers, SS (mean, spread)
     - 252.3 ps, 23.8 ps
   * - port registers from their clock's mean (sign-off, SS, TT and FF)
     - at most 13.7 ps (clk), 5.2 ps (hclk)
   * - SRAM clock pins ahead of the register mean, SS
     - 55.3 to 76.2 ps
   * - block inputs, hold at FF on the hand-off views
     - at least +18.1 ps
   * - AHB inputs, hold at FF on sign-off's constraints
     - at least +23.7 ps

Four SRAM clock pins (bank 3, bank 6, bank 7 and the cell-list store) are
70.5 to 76.2 ps ahead at SS, past the 70 ps that the clocking note aims at;
no SRAM input needs a hold buffer. Release 1.7 keeps the clocking note's range and
brings its pins within it, by choosing nearer taps and sizing the chains
again after the detailed route (the area-recovery note, section Clock).
Release 1.6 stays as released, with these four pins outside the range and
setup and hold at every SRAM input met at sign-off (run 42).

Power
-----

With the switch at 0, the project's power check on the routed layout gives
11.823 mW at full load, 1.166 mW idle and 4.379 mW at quarter load (9.9% and
37.0% of full), and a constant match power of 0.732 mW against the budget
of 1.19 mW, which is 0.2 x full - idle from these figures (run 42). With the
switch at 1, full load is 12.404 mW. Standard-cell power in sign-off's full
window is 12.082 mW against the goal of 12.60 mW. The shorter distances
took 29 mm of wire out of the 1.5 layout (543.5 against 572.9 mm), and
SLVT fell from 10.5% to 6.4% of the cells.

What was not checked
--------------------

- The SRAM power, and the IR drop that rests on it, is the specification's
  estimate. The figure at 1.25 GHz is a calculation, not an analysis.
- The SRAMs have typical-only timing views, derated by 10% at every corner.
- The trunk was compared with the builder's tree on the global routes, not
  routed and signed off.
- Where the neighbours' pins stand in the SoC floorplan is not known here,
  so the pins are spread over the edges in the order of 1.0 rather than
  matched to them.
- The sign-off's RTL comparison rests 597 of its 36,085 compare points on
  random cycles, and its DRC judges no marker in the 16 rules that stock
  blocks break too. The equivalence check of the routed netlist proves it.
