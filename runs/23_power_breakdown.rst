23 Power breakdown of release 1.2
=================================

Before any change for release 1.3 we priced the routed layout of release 1.2
cell by cell. ``make power-breakdown POWER_STAGE=6_final`` in
``build/fast/tree`` read run 22's routed database with its extracted
parasitics and the activity of run 22's power check (the workload run of the
bench on the routed netlist), priced every cell at the typical corner in the
full, idle and quarter windows, and priced the flops a second time with their
data pins and outputs held still, which leaves the power of their clock pins.
Each cell then goes to a kind and to a unit: by its name, or, for the cells
that synthesis and layout name plainly, by the unit that most of its loads
belong to. The totals equal the power check's (14.129 mW of cells at full
load, plus 0.004 mW on the clock port nets).

.. code-block:: text

   BY KIND                                 full  share     idle  quarter constant
   clock tree, free clock                  1.337   9.5%    1.337    1.337    0.000
   clock tree, gated                       3.140  22.2%    0.044    1.113    0.393
   clock gates                             0.532   3.8%    0.057    0.252    0.102
   clock pins of flops                     2.937  20.8%    0.071    0.889    0.136
   registers                               2.779  19.7%    0.048    0.826    0.126
   combinational logic                     2.403  17.0%    0.039    0.704    0.099
   hold buffers                            0.165   1.2%    0.002    0.048    0.008
   other buffers                           0.836   5.9%    0.007    0.220    0.009
   total                                  14.129 100.0%    1.604    5.390    0.872

   BY UNIT                                 full  share     idle  quarter constant
   tiles                                   5.710  40.4%    1.048    2.285    0.096
   lanes                                   3.452  24.4%    0.038    0.943    0.069
   gather                                  3.387  24.0%    0.081    1.326    0.558
   scoreboard                              0.659   4.7%    0.062    0.260    0.064
   reduce                                  0.332   2.4%    0.020    0.142    0.058
   cell RAM                                0.264   1.9%    0.078    0.133    0.011
   host                                    0.140   1.0%    0.140    0.140    0.000
   control                                 0.115   0.8%    0.113    0.114    0.001

   BY UNIT AND KIND (full window)
   unit                 free tree  gated tree       gates  clock pins   registers       logic   hold bufs  other bufs
   tiles                    0.954       0.942       0.177       1.337       1.316       0.423       0.015       0.544
   lanes                    0.000       0.766       0.048       0.740       0.716       1.074       0.074       0.034
   gather                   0.043       0.978       0.153       0.617       0.596       0.706       0.069       0.226

What it says:

- The clock network (both parts of the tree, the gates and the flops' clock
  pins) draws 7.95 mW, 56% of full-load power, and 94% of idle power.
- The free part of the tree draws 1.337 mW in every window: 83% of idle
  power and a quarter of quarter-load power. It has 64 buffers for 98 sinks
  (48 flops, 39 clock gates, 11 SRAM clock pins), 53 of them BUFx12 or
  larger, so nearly every free sink has a large buffer of its own. The tiles
  take 0.954 mW of it, for their 24 gates, 20 flops (grant, unit enable and
  the banks' read flags) and 8 SRAMs.
- Flops are clocked far more often than their data change. The gather's
  broadcast register (263 flops) gets an edge in 91% of the cycles of the
  full window, at every grant, while each bit changes in 12% of them, once
  for each new keypoint. Each tile's copy of it (4 x 263 flops) gets an edge
  at every grant to one of its lanes, 45% of the cycles, with bits changing
  in 11%. The clock pins of these two registers alone draw 0.90 mW at full load.
- Hold repair made 3,936 of the 6,814 buffers but draws only 0.165 mW
  (1.2%): most sit on scan links of descriptor registers and on the input
  ports, whose nets toggle with their flops. Removing all of them would give
  less than a quarter of the 5%.
- Leakage is 0.111 mW in all (0.8%), so a choice of threshold voltage
  by slack has almost nothing to recover at the typical corner.

So the 5% (0.71 mW at full load, 0.27 mW at quarter load) has to come from
the clock network, and the quarter-load ratio can only stay at or below
38.2% if part of it comes off the power that does not scale with load, that
is, off the free part of the tree. Runs 24 to 26 try the tree settings and
the clocking of the descriptor registers and of the tiles.
