01 Trial placement
==================

The first netlist (33,254 cells, 11,181 flops, LVT only) was placed on the
planned outline of 442.80 x 88.56 um with the ten macros in one row. This run
decided the placement density and showed where timing and routing are tight.

Placement density
-----------------

Five densities from 0.45 to 0.70 were placed, legalized and given a trial
global route. 0.62 left 56 overflowing edges and 0.50 left 27, the tightest at
bank 1's pin edge, where the lanes of tile 0 meet the west control region.
Neighbouring densities differed by up to 35 ps of slack, more than any trend,
so the density was chosen for routing alone. The flow keeps 0.50.

Timing
------

With ideal clocks the worst setup slack was +14.3 ps with ``scan_en`` free and
+34.9 ps with it held at 0. The worst paths ran from ``scan_en`` on the west
edge to the enables of the far banks, which the functional mode does not time.
Hold failed by up to 13.6 ps (TNS -695.7 ps), all at SRAM data inputs, whose
50 ps hold the clock tree is to cover.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization (cells, taps and macros over the core)
     - 55.1%
   * - SLVT share after repair
     - 5.6% of 37,401 cells
   * - scan chains
     - 15 of 741 or 742 flops on clk, one of 52 on hclk

Not run: the clock tree, routing and any sign-off check beyond the early run,
which passed lock, taps, sdc, constrained and exceptions.
