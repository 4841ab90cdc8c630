Release 1.7 area recovery
=========================

Release 1.7 is the derivative of release 1.6 in a die of at most 80% of its
area, for the SoC's second floorplan, which gives each matcher a slot of the
same shape as 1.6's between the same neighbours (the feature extractor to
the north, the DSP cluster to the south and the AHB fabric to the west). The
function is that of release 1.5, as in 1.6, and the RTL is unchanged. The
layout is redone from synthesis to GDS at 800 ps with its own outline,
floorplan, pins, supply grid, clock tree, scan chains and spare modules.
The changes are the patch ``compact/area.patch``, applied after those of
1.1 to 1.6 to a copy of the checkout (``make compact``), and the level is
``egilsay_fm-compact``.

All lengths are in micrometres and times in ps at the slow corner (SS)
unless a table says otherwise.

Where 1.6 has room
------------------

``make narrow-regions`` sorts the routed cells of 1.6 (run 42, rebuilt
byte for byte by run 43) into the regions of its floorplan. A region's free
area is its part of the core less the macros and their halos.

.. list-table::
   :header-rows: 1

   * - region of 1.6
     - free area (um2)
     - cells and taps (um2)
     - density
   * - west control region (16.4 wide, the full height)
     - 2,059
     - 129
     - 6.3%
   * - the four lane channels
     - 3,027
     - 1,586
     - 52.4%
   * - south strip, beside the control region
     - 3,026
     - 1,075
     - 35.5%
   * - middle band, beside the control region
     - 4,008
     - 1,726
     - 43.1%
   * - north strip, beside the control region
     - 3,003
     - 883
     - 29.4%
   * - spine beside the tile rows (both rows)
     - 6,226
     - 2,032
     - 32.6%
   * - whole core
     - 21,348
     - 7,431
     - 34.8%

The channels are the only full regions, and they keep their size. The
control region holds 103 um2 of logic in 2,059 um2 of rows: the AHB slave,
crossing and registers went where their loads are, into the spine, and the
rows along the west edge are nearly empty. The north strip east of the spine
holds 15 um2, and the south strip under the spine 181 um2 in 1,040. The
strips and the middle band are 12.9, 12.96 and 18.0 high, while the lanes
that spill out of the channels into them fill at most 55% of their part.

Outline
-------

The slot keeps 1.6's shape, 1.95 to one. At 80% of 39,214 um2 that is
about 247.4 x 126.8. On the grid of 0.054 sites and 0.27 rows, 4,587 sites
by 469 rows give a die of 247.698 x 126.63, 31,366.0 um2 (5 um2 under the
limit of 31,371) and 1.956 to one. The core sits 2.16 inside the die, as
before, and measures 243.378 x 122.31 (29,767.6 um2).

The die loses 29.0 in width and 15.1 in height against 1.6. We take them
where 1.6 has room:

- The west control region goes (16.4 of width), and the west banks stand
  at the core's west edge with their pinless backs to it. Bank 7 already
  stood at the east edge in 1.6.
- The spine narrows from 82.1 to 69.6, the rest of the width.
- The strips and the middle band lose 15.1 together: the south strip goes
  from 12.96 to 8.64, the middle band from 18.0 to 13.68 and the north strip
  from 12.87 to 6.39. The north strip loses most, because no lane spills
  into it (every bank has its read data at the bottom of its pin edge), and
  it held the least in 1.6 (29.4%).
- The SRAM halos stay 2 on the pin edges, which the router needs to reach
  the pins, and drop to 1 on the pinless north and south edges (every
  signal pin of the three SRAM views is on the edge at x = 0, and the
  highest, ``clk``, ends 0.17 below the north edge). That gives four rows
  more under each bank in each strip and seven in the middle band (four
  under the north row, three over the south row, whose top falls inside a
  row), about 616 um2 in all.
- The tiles, channels and bank widths stay, and so does the 20 of each
  channel.

Utilization
~~~~~~~~~~~

The scan-mapped netlist of 1.7 has 6,545.5 um2 of standard cells and the
floorplan 89.7 um2 of taps, and the macros take 13,431.9 um2. Over the
core that is 67.4%, which ``make utilization`` measures on the floorplan
database and which the project's checks of 1.7 hold to 67% within a point.
The floorplan check reads the placed database, with the spares and the
port buffers in, and holds 66% to 70% there (68.7% in run 44). Outside the
macros the cells and taps fill 40.6% of the core and 46.0% of the rows
(14,410 um2 of rows). With the 7,431 um2 that 1.6 had after routing,
buffers, tree and spares included, the rows will be about 52% full, where
1.6's were 35%. The placer aims at 62%.

.. list-table::
   :header-rows: 1

   * - region
     - free in 1.6
     - cells in 1.6
     - free in 1.7
     - 1.6's cells over 1.7's free area
     - cells in 1.7, placed (run 44)
     - density in 1.7
   * - south strip, west column
     - 992
     - 542
     - 674
     - 80%
     - 343
     - 51.0%
   * - south strip, spine
     - 1,040
     - 181
     - 587
     - 31%
     - 156
     - 26.6%
   * - south strip, east column
     - 992
     - 350
     - 674
     - 52%
     - 314
     - 46.7%
   * - middle band, west column
     - 1,285
     - 613
     - 1,043
     - 59%
     - 484
     - 46.4%
   * - middle band, spine
     - 1,436
     - 662
     - 930
     - 71%
     - 476
     - 51.1%
   * - middle band, east column
     - 1,285
     - 450
     - 1,043
     - 43%
     - 433
     - 41.5%
   * - north strip, west column
     - 973
     - 483
     - 486
     - 99%
     - 135
     - 27.7%
   * - north strip, spine
     - 1,055
     - 384
     - 446
     - 86%
     - 254
     - 56.9%
   * - north strip, east column
     - 973
     - 15
     - 486
     - 3%
     - 20
     - 4.1%
   * - lane channels (four)
     - 3,027
     - 1,586
     - 3,027
     - 52%
     - 1,845
     - 61.0%
   * - spine beside the south row
     - 3,334
     - 1,003
     - 2,759
     - 36%
     - 1,273
     - 46.2%
   * - spine beside the north row
     - 2,891
     - 1,030
     - 2,325
     - 44%
     - 1,302
     - 56.0%
   * - west control region (1.6 only)
     - 2,059
     - 129
     - 
     - 
     - 
     - 
   * - whole core
     - 21,348
     - 7,431
     - 14,486
     - 51.3%
     - 7,038
     - 48.6%

Areas are in um2: the free areas of 1.7 are those of ``make region-area`` on
the floorplan database, the cells of 1.6 those of its routed layout (taps,
tree and spares included), and the cells of 1.7 those of the detailed
placement of run 44, before the clock tree. Had the cells of 1.6 stayed in
their columns, the north strip west of the spine would be full (99%) and
the south strip there at 80%. In run 44 the placer left 135 um2 in that
part of the north strip and 343 um2 in that part of the south strip, and
the spine beside the north row, which had room (2,325 um2 free, 1,030 used
in 1.6), took 1,302 um2. With the placer aiming at 62%, no region of run 44
went above 62%, the lane channels being the fullest at 61%.

Floorplan
---------

From west to east: the west tile column (tile 0 over tile 1) from the
core's west edge, the spine, and the east tile column (tile 2 over tile 3)
with bank 7 at the east edge. Tile t holds bank 2t (mirrored, pins east),
the lane channel and bank 2t+1 (pins west), as in 1.0 and 1.6.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - width
   * - west column, tile 0 over tile 1
     - 2.16 to 88.98
     - 86.82
   * - spine
     - 88.98 to 158.54
     - 69.57
   * - east column, tile 2 over tile 3
     - 158.54 to 245.36
     - 86.82

.. list-table::
   :header-rows: 1

   * - band
     - y
     - height
   * - south strip: the lanes of tiles 1 and 3, map-point and match port
       registers
     - 2.16 to 10.80
     - 8.64
   * - south row: tiles 1 and 3, the scoreboard
     - 10.80 to 57.60
     - 46.80
   * - middle band: the lanes of tiles 0 and 2, the broadcast
     - 57.60 to 71.28
     - 13.68
   * - north row: tiles 0 and 2, the cell-list store
     - 71.28 to 118.08
     - 46.80
   * - north strip: the address and control of the north banks, keypoint
       port registers
     - 118.08 to 124.47
     - 6.39

The cell-list store stands on the north row's floor back to back with bank
1 (x 89.42, pins east), and the scoreboard on the south row's floor back
to back with bank 6 (x 149.90, pins west), as in 1.6.
``flow/scripts/macro_place.tcl`` computes every place from the core, on the
0.432 and 2.16 steps of 1.0, and the floorplan check holds the die area,
aspect, strips, band, channels (20.32), spine, orientations, keep-outs and
row lengths. With no control region, the shortest rows are those of the
channels, 16.3 long, above the 14 below which a row gets no tap.

Distances against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of the derivative note (section Floorplan): 462 for
the keypoint port stage, 417 for the map-point port stage and 373 for the
match output, each less the flop's setup of about 37, and about 735 for a
register-to-register hop. Distances are Manhattan, to the farthest end of
the target, from the places of 1.7, and the wire's share is estimated at
the 0.5 ps per um that release 1.4 measured (run 36).

.. list-table::
   :header-rows: 1

   * - path
     - from, to
     - 1.6
     - 1.7
     - budget
     - wire at 0.5 ps/um
   * - keypoint port
     - farthest ``kp_*`` pin (245.4, 126.6) to a keypoint port register at
       the far end of the north strip (x 20, y 121)
     - 161
     - 231
     - 425
     - 115
   * - keypoint broadcast
     - gather (spine centre, x 124, y 64) to the far edge of the farthest
       channel (35.4, 10.8)
     - 150
     - 142
     - 735
     - 71
   * - north pins to the farthest lane
     - farthest ``kp_*`` pin to the far corner of the channel of tile 1
       (35.4, 10.8), over ten stages
     - 349
     - 326
     - 425, then 735 a stage
     - 163 in all
   * - map-point port and descriptor write
     - farthest ``mp_*`` pin (245.4, 0) to the top write-data pin of bank 0
       (35.4, 103.1), through the port register
     - 334
     - 313
     - 380, then 735 less the SRAM's setup
     - 157 in all
   * - match output
     - scoreboard pins (x 149.9, y 10.8 to 44.4) to the farthest ``mr_*``
       pin (238.3, 0), through the drain and its output register
     - 225
     - 133
     - 336
     - 67

The 1.6 column is the derivative note's, which put the keypoint registers
in the spine; 1.6 placed many of them west of it. Every path of 1.7 fits
its budget with room: the longest port stage, the keypoint input to a
register at the far end of the strip, spends about 115 of 425, and the
longest hop, the write to bank 0, is shorter than 1.6's, whose worst write
met timing. No pipeline stage is needed, and the RTL stays that of 1.5.

Pins
----

The pin script of 1.6 (``flow/scripts/pins_narrow.tcl``) serves unchanged:
each port goes to the side of its interface in 1.0, on its layer, in its
order of 1.0 within the interface, and each side's span of 1.0 is scaled to
the core's extent along the new edge. North and south pins spread over
2.16 to 245.54, west pins over 2.16 to 124.47, and the clocks enter 0.48
either side of the middle of the middle band (y 64.44). The north edge
offers 5,070 M5 tracks for 290 pins and the south edge the same for 324.

The west banks now stand 2.16 from the west edge, so 43 of the 119 west
pins (28 in front of bank 0 and its halo, 15 in front of bank 2) leave on
M5 in the margin between the die and the core, which holds 45 M5 tracks,
or over the bank on M6, to the strips, the band and the spine. In 1.6 the
control region took them on M2 to M4. The global route of run 44 had no
overflow there, and the detailed route left no violation.

The reset synchronizer's first stage, which 1.6 kept in a region of
10 x 10 by the ``rst_n`` pin, now takes the rows that start at the west
edge nearest the pin. ``rst_n`` lands in front of bank 0 at y 117.18, so
the region is the north strip's west end, x 2.16 to 12.16 and y 119.34 to
124.47.

Power grid
----------

The grid keeps 1.6's layers and widths below M7, its core pitches on M5
and M6 and its SRAM grids. The current of the block is about the same (the
same function, the same SRAM estimates) on 80% of the area, and outside
the macros the cells' current per unit of free area rises about 1.47 times
(7,431 um2 of cells over 14,486 um2 of free area, against 21,348 in 1.6).
The drop from a cell to its feed follows the spacing of the feeds. In 1.6 a
cell's current ran up to 10.8 along M6 to an M7 link, along M7 to an M8
strap and along M8 to an M9 pin. In 1.7 all three come at half the pitch,
10.8:

- M8 and M9, which carry no signals, keep their widths and double their
  straps, at no routing cost.
- The M7 links go from 0.544 wide at 21.6 to 0.288 wide at 10.8, which
  keeps their share of the M7 tracks (0.864 of each 10.8 against 1.632 of
  each 21.6) and halves the run on M6 to a link.

A cell is then at most 5.4 from the next layer up on M6, M7 and M8, and
the M9 pins of each rail (22 of VDD, 23 of VSS) stand 10.8 apart. The rails
on M1 and M2 and the straps on M5 and M6 stay as in 1.6, so the part of
the drop in them grows with the local current density.

Sign-off read 1.17% (8.19 mV) on VDD and 1.54% (10.8 mV) on VSS, both at
the scoreboard (run 45), against 2.44% and 2.59% for 1.6 (run 42). The SRAM
power in the analysis is the specification's estimate, given for
1.125 GHz. As for 1.2 and 1.6, we give the drop at 1.25 GHz by scaling the
worst drop by the total power with the estimates raised by 1.25 / 1.125:
the 28 mW of estimates gain 3.1 mW, which takes the 78.59 mW of the analysis
to 81.70 mW, and the drops to about 1.22% and 1.60%. Scaling the whole drop
by 1.25 / 1.125 bounds them at 1.30% and 1.71%. Every figure rests on the
specification's SRAM estimates.

Clock
-----

The tree is the tree builder's, from clock pins at the middle of the west
edge, as in 1.6. Its targets are the specification's: about 300 ps of
insertion at the registers, port registers within 30 ps of their mean at
every corner, and SRAM clock pins 50 to 70 ps ahead of the register mean
(the clocking note).

In 1.6 the final clock report put the SRAM clock pins 55.3 to 76.2 ps
ahead at SS (run 42), where the flow had tuned each to 60 on its global
routes. Four pins were past 70. The spread of about 21 ps is wider than
the clocking note's range, so moving the aim alone cannot bring it in. 1.7
keeps the aim of 60 and adds two steps:

- The clock tree stage chains each SRAM clock pin to the nearest tap among
  those that come within 10 ps of the wanted latency, and to the tap of the
  least miss only where none does. Long tap wires moved most from placement
  to routes (bank 4's, 136 long, by 15 ps in run 44).
- After the detailed route, every pin more than 5 ps from 60 on the
  extracted wires gets its chain sized again, the cell at the pin and, where
  that is not enough, the tap buffer, and the chain's nets are routed again
  before the hold ECO.

In run 45 the detailed route put six pins at 46.5 to 53.4 ps, and the trim
took them to 57.4 to 63.3 ps. The final clock report gives 56.8 to 63.7 ps
on the flow's extraction and 55.4 to 62.8 ps on the sign-off's SS
extraction. The clocking note's range stands.

.. list-table::
   :header-rows: 1

   * - figure (run 45)
     - 1.6 (run 42)
     - 1.7
   * - clk insertion at the registers, SS, mean and spread
     - 252.3 and 23.8 ps
     - 230.7 and 23.4 ps
   * - port registers from their clock's mean (sign-off)
     - 13.7 ps
     - 8.0 ps
   * - SRAM clock pins ahead of the register mean, SS
     - 55.3 to 76.2 ps
     - 56.8 to 63.7 ps

Scan
----

Sixteen chains, stitched by location after the first global placement, as
in 1.0 and 1.6: chains 0 to 14 take the ``clk`` flops in 15 horizontal
bands of the core (744 or 745 each), and chain 15 the 62 ``hclk`` flops.
Shift passes through each (run 45).

Spares
------

The 1.6 mix, with two AO22 in every module, in 50 modules instead of 48
(the spare-cell note, section Release 1.7): 850 spares and 100 tie cells,
113.72 um2, 1.57% of the routed cell area, with every cell of the function
within 24.8 um of a spare of each kind (run 45, against 32.3 um in 1.6).

Goals
-----

Set before the first layout run, in ``signoff/egilsay_fm_compact.toml``
and in the project's checks of the copy:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - from
   * - die area
     - at most 31,371 um2
     - the specification's limits for 1.7
   * - setup slack at SS
     - at least +10 ps
     - 1.6
   * - cell area
     - at most 7,376 um2
     - 1.6's 7,302.6 um2 (run 42) plus 1%
   * - standard-cell power, sign-off's full window
     - at most 12.20 mW
     - 1.6's 12.082 mW (run 42) plus 1%
   * - full, idle and quarter load, switch at 0
     - at most 11.94, 1.178 and 4.42 mW
     - 1.6's 11.823, 1.166 and 4.379 mW (run 42) plus 1%
   * - hold at FF
     - at least 0, and +2.5 ps at the AHB inputs
     - the specification
   * - SLVT share, gating
     - at most 25%, at least 90%
     - the specification

The constant match power's budget is derived from 1.7's routed figures
(0.2 x full - idle), as in 1.6.

Timing
------

Sign-off of the routed layout (run 45) gives +64.3 ps of setup at SS, on a
lane's popcount into its distance register as in 1.6, and +1.7 ps of hold
at FF in the shift mode (+2.2 ps in func), on a keypoint input into the
keypoint queue. The hold ECO after the detailed route gave 20 endpoints a
delay cell. Its margin stays at 3 ps: sign-off read the worst endpoints up
to 1.3 ps below the flow's own extraction in 1.7 and 0.7 ps below it in
1.6 (runs 41 and 45). On the sign-off's own constraints and extraction at
FF the AHB inputs hold at least +7.1 ps (``haddr[4]`` to
``u_host.u_slave.address[2]``), above the +2.5 ps asked of them.

Power
-----

With the switch at 0, the project's power check on the routed layout gives
11.697 mW at full load, 1.019 mW idle and 4.253 mW at quarter load (8.7%
and 36.4% of full), and a constant match power of 0.752 mW against a
budget of 1.32 mW, which is 0.2 x full - idle from these figures (run 45).
With the switch at 1, full load is 12.274 mW. Standard-cell power in
sign-off's full window is 11.930 mW. The shorter wires (503.7 mm against
543.5 mm) and fewer SLVT cells (4.0% against 6.4%) account for most of the
drop from 1.6.

What was not checked
--------------------

- The SRAM power, and the IR drop that rests on it, is the specification's
  estimate. The figure at 1.25 GHz is a calculation, not an analysis.
- The SRAMs have typical-only timing views, derated by 10% at every corner.
- The congestion maps are OpenROAD's global route of the same placement,
  not the flow's own.
- Where the neighbours' pins stand in the SoC floorplan is not known here,
  so the pins are spread over the edges in the order of 1.0 rather than
  matched to them.
- Only one outline was tried, since it closed. No narrower spine or lower
  band was run to find how much smaller the die could go.
- The sign-off's RTL comparison rests 598 of its 36,085 compare points on
  random cycles, and its DRC judges no marker in the 13 rules that stock
  blocks break too. The equivalence check of the routed netlist proves it.
