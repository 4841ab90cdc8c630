Release 1.7
===========

Release 1.7 is the area recovery of release 1.6 for the SoC's second
floorplan, which gives each matcher a slot of 1.6's shape with 20% less
area, between the same neighbours. The function is that of release 1.5, as
in 1.6, laid out from synthesis to GDS at 800 ps in a die of 247.698 x
126.63 um (31,366.0 um2, 1.956 to one). The ten SRAMs keep 1.6's two tile
columns beside a spine, with the west banks at the core's west edge in
place of 1.6's nearly empty control region, a narrower spine and lower
strips and band. The grid carries its M7 to M9 supply at half 1.6's pitch,
and the SRAM clock chains are sized again after the detailed route. The
`area-recovery note <area_recovery.rst>`_ derives the outline from 1.6's
measured regions and gives the floorplan, pins, grid, clock, timing, power
and what was not checked. ``compact/area.patch`` carries the settings and
scripts, applied after the patches of 1.1 to 1.6 in the copy
``build/compact/tree``. The RTL is that of 1.5 unchanged.

.. figure:: layout_1_7.png
   :width: 700

   Release 1.7, routed (run 45), drawn by ``make compact-picture``: the ten
   SRAMs (green) in the west and east tile columns, the west banks at the
   die's west edge, the cell-list store beside bank 1 and the scoreboard
   beside bank 6, the standard cells in the channels, the middle band, the
   strips and the spine, the clock nets from the clock pins at the middle of
   the west edge, the spare modules in blue, and the reset synchronizer's
   region at the top left.

Sign-off
--------

Run 45 signed off the routed layout with SIGNOFF PASS for
``egilsay_fm-compact`` (28 checks), wrote its figures in
``runs/signoff.csv``, and passed every project check and the hand-off.

The release run (run 46) rebuilt 1.0 to 1.7 from a clean checkout of commit
bb307c8 with ``make signoff``, each final DEF byte for byte (1.7: SHA-256
``eb7f1ed6``, that of run 45), in 5,521 s. Every release ended SIGNOFF
PASS, 1.7 with 29 checks, its record check comparing all 26 figures with
run 45's rows. The hand-off of all eight took 635 s and ended ``handoff
PASS: 11 views, 733 port bits`` for each. Worst at sign-off in 1.7: setup +64.3 ps at SS in the func mode
(``g_tile[0].u_tile.u_lane0.partial[41]`` to ``result_dist[7]``) and
+6,643.0 ps in the shift mode (``mp_valid`` to the map-point port's
clock-gate enable); hold +2.2 ps at FF in the func mode and +1.7 ps in the
shift mode (``kp_data[151]`` to ``u_gather.g_slot[0].beat[151]``).

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - die
     - 276.642 x 141.75 um, 39,214.0 um2, 1.95 to one
     - 247.698 x 126.63 um, 31,366.0 um2, 1.956 to one
   * - core
     - 272.322 x 137.43 um, 37,425 um2
     - 243.378 x 122.31 um, 29,768 um2
   * - starting utilization (``make utilization``)
     - 53.7% (run 42)
     - 67.4% (run 45)
   * - cells and taps over the core less the macros, at the floorplan
     - 27.8% (``make utilization`` of the 1.7 copy on 1.6's floorplan)
     - 40.6% (run 45)
   * - wire length (sign-off)
     - 543.5 mm (run 42)
     - 503.7 mm (run 45)
   * - buffers (``make buffers``)
     - 4,862 (run 42)
     - 4,055 (run 45)
   * - global-route overflow
     - 0 (run 40)
     - 0 (run 44)
   * - setup at SS, worst (sign-off)
     - +74.8 ps (run 42)
     - +64.3 ps (run 45)
   * - hold at FF, worst (sign-off)
     - +2.0 ps (run 42)
     - +1.7 ps (run 45)
   * - static IR drop, VDD and VSS (sign-off)
     - 2.44% and 2.59% (run 42)
     - 1.17% and 1.54% (run 45)
   * - clk insertion at SS, mean and spread (flow's final clock report)
     - 252.3 and 23.8 ps (run 42)
     - 230.7 and 23.4 ps (run 45)
   * - port registers, largest offset from the mean at SS (same report)
     - 7.9 ps (run 42)
     - 7.3 ps (run 45)
   * - SRAM clock pins ahead of the register mean at SS (same report)
     - 55.3 to 76.2 ps (run 42)
     - 56.8 to 63.7 ps (run 45)
   * - full, idle and quarter load, switch at 0 (TT)
     - 11.823, 1.166 and 4.379 mW (run 42)
     - 11.697, 1.019 and 4.253 mW (run 45)
   * - constant match power and its budget
     - 0.732 mW of 1.19 mW (run 42)
     - 0.752 mW of 1.32 mW (run 45)
   * - full load, switch at 1 (no goal)
     - 12.404 mW (run 42)
     - 12.274 mW (run 45)
   * - cell area (sign-off)
     - 7,302.6 um2 (run 42)
     - 7,256.5 um2 (run 45)
   * - SLVT share (``make vt-share``)
     - 6.4% (run 42)
     - 4.0% (run 45)
   * - flops behind a clock gate (``make gating``)
     - 98.8%, 138 ungated (run 42)
     - 98.7%, 142 ungated (run 45)
   * - scan
     - 16 chains, 11,225 flops (run 42)
     - 16 chains, 11,225 flops (run 45)
   * - spares
     - 48 modules, 816 spares, 1.50% of the cell area (run 42)
     - 50 modules, 850 spares, 1.57% (run 45)
   * - spare reach (the spare check)
     - 32.3 um for every kind (run 42)
     - 24.8 um for every kind (run 45)
   * - router markers, DRC (sign-off)
     - 0, pass (run 42)
     - 0, pass (run 45)

The goals of 1.7 stand in ``signoff/egilsay_fm_compact.toml`` (period
800 ps, setup at least +10 ps, cell area at most 7,376 um2, standard-cell
power at most 12.20 mW, where run 45 gave 11.930 mW), in the locked limits
(die area at most 31,371 um2) and in the project's power check (full load
at most 11.94 mW, idle at most 1.178 mW, quarter load at most 4.42 mW, with
the switch at 0).

Running
-------

``make compact`` builds the copy and its layout, ``make compact-signoff``
signs it off and runs the project's checks on it, ``make compact-handoff``
writes and checks its views, and ``make compact-picture`` draws the figure
above. ``make narrow-regions`` and ``make compact-regions`` give the cell
area by region of 1.6 and 1.7, and ``make compact-congestion-map`` the
congestion map of 1.7's global route. ``make ci`` runs its flow through
global placement with its floorplan check, the equivalence of the placed
netlist and the early sign-off.

Open points
-----------

- The SRAM power and the IR drop that rests on it are the specification's
  estimates; the figure at 1.25 GHz is a calculation.
- The hold of the keypoint inputs rests on a hold ECO after the detailed
  route (20 delay cells), whose margin of 3 ps covers the 1.3 ps by which
  sign-off read below the flow's extraction in run 45.
- Only one outline was tried; how far below 80% the die could go was not
  explored.
