33 Spares inserted after global placement
=========================================

Run 32 missed the reach by 0.9 um because the cells moved between the first
global placement and the final one. This run inserts the same 40 modules
after global placement instead, from the cells' final places, before
repair and detailed placement; global placement is then that of release
1.3, and detailed placement moves the cells that lie on a module.

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - run 33
   * - insertion: farthest bin from a spare of a kind
     - 35.5 um
     - 34.5 um
   * - spare check, reach (routed)
     - 40.9 um, FAIL
     - 35.8 um, pass
   * - setup, hold (flow, routed)
     - +15.2, +3.3 ps
     - +27.8, +1.8 ps
   * - cells, area; SLVT
     - 40,713, 7,276.7 um2; 10.5%
     - 40,617, 7,282.1 um2; 14.9%
   * - full, idle, quarter (TT)
     - 12.263, 1.164, 4.512 mW
     - 12.330, 1.201, 4.575 mW

The reach was met, but idle and quarter power rose: leakage in the idle
window went from 0.147 to 0.170 mW with 1,800 more SLVT cells from repair,
and the free clock tree drew 0.949 mW. The quarter goal (4.56 mW) failed as
well as the idle goal. The layout was not signed off.
