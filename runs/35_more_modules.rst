35 More modules and the reset synchronizer at its pin
=====================================================

Two changes over run 34, each aimed at one miss of run 32:

- 44 modules in place of 40, for reach;
- the first stage of the core reset synchronizer placed and fixed 2.3 um
  from the ``rst_n`` pin, so that the flow's view of that input meets its
  bound and the power recovery of run 34 can act. The placer had put it
  273 um from the pin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - run 35
   * - insertion: farthest bin from a spare of a kind
     - 35.5 um
     - 34.9 um
   * - spare check, reach (routed)
     - 40.9 um, FAIL
     - 40.6 um, FAIL
   * - module area, share of cell area
     - 92.73 um2, 1.27%
     - 102.00 um2, 1.40%
   * - setup, hold (flow, routed)
     - +15.2, +3.3 ps
     - +8.6, -0.5 ps
   * - cells, area; SLVT
     - 40,713, 7,276.7 um2; 10.5%
     - 40,700, 7,299.3 um2; 9.8%
   * - full, idle, quarter (TT)
     - 12.263, 1.164, 4.512 mW
     - 12.461, 1.170, 4.585 mW

The recovery again changed no cell (it tried sizes only and took each
back), the reach still failed at the same ``u_binner`` cells, and full,
quarter and idle power all missed their goals. With three placements
(runs 32, 33 and 35) the reach and the idle goal stay open in the pending
list at their best figures, and release 1.4 goes on from run 32's
placement, which the release builds again: 40 modules inserted before
global placement, with no recovery step and no fixed synchronizer. The
layout was not signed off.
