27 The reviewed RTL at the grade's hold margin
==============================================

The review of run 25's RTL changes (findings R3-1 to R3-4 of the design
review table) asked for four changes: a scan shift and an empty keypoint
queue clear the broadcast marks, the tile clock enable drops the
lane-pending term that the unit enable already covers, assertions on the
invariants that the skipped loads and the tile clock rest on, and a
paragraph on the three gating levels in the specification. With them, the
locked bench passed on the RTL, all 16 runs bit for bit
(``signoff run --only design,bench``), and ``make lowpower`` built the
layout from synthesis with run 26's tree settings and everything else of
the speed grade, the hold repair margin of 0 among it.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized standard cells
     - setup, hold (flow, routed)
     - buffers, of them from hold repair
     - cell area (um2)
   * - 1.2 (run 21)
     - 33,271
     - +20.0, +5.3 ps
     - 6,814; 3,936
     - 7,354
   * - run 26 (RTL of run 25)
     - 33,255
     - +25.1, +6.4 ps
     - 7,376; not counted
     - 7,321
   * - run 27 (reviewed RTL)
     - 33,536
     - +14.3, +6.6 ps
     - 7,746; 4,654
     - 7,385

The area is 28 um2 over the goal of 7,357.02 um2 (the routed cell area of
1.2 at sign-off, run 22). The scan and queue clears added 281 cells ahead of
layout, and hold repair at a margin of exactly 0 placed 4,654 buffers: at
that margin it also pads endpoints that meet hold only narrowly, as release
1.0's notes say of its own runs, where a margin just under zero had stopped
it. The final DEF has SHA-256 ``396f4a13``. Its sign-off was cut off by a
stop of the machine before it had finished and gave no verdict. Run 28
takes the hold margin back to that of 1.0.
