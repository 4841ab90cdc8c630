Runs
====

One row per run of the layout flow that decided something. Setup figures are
at SS and hold at FF, with 5% OCV and 27/8 ps uncertainty. Before the clock
tree the clocks are ideal, so hold at the SRAM inputs is still open. The
records beside this table give the paths, the diagnosis and the fix.
Runs 18 on are at the speed grade's core clock of 800 ps (release 1.2, and
from run 23 on the power recovery of release 1.3, from run 32 on the spare
cells of release 1.4, from run 37 on the change in metal of release 1.5,
from run 39 on the derivative outline of release 1.6, from run 44 on its
area recovery in release 1.7);
the runs before them are
at 888.9 ps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``01_trial_place``
     - detailed placement
     - +14.3
     - 0
     - -13.6
     - 27 edges (trial global route)
     - not run
     - 6,923
   * - ``02_place``
     - detailed placement
     - +40.4
     - 0
     - -13.7
     - not run
     - not run
     - 6,925
   * - ``03_tree_lvt``
     - clock tree, stopped in the SRAM hook
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not measured
   * - ``04_tree_hold``
     - clock tree, stopped in the design check
     - +7.8 (``scan_en`` free)
     - 0
     - -9.9
     - not run
     - not run
     - not measured
   * - ``05_tree_drift``
     - clock tree
     - +17.0
     - 0
     - +2.5
     - not run
     - not run
     - 7,379
   * - ``06_global_route``
     - global route, with overflow
     - +33.4
     - 0
     - +5.5
     - 30 edges
     - not run
     - 7,550
   * - ``07_route``
     - detailed route, stopped in its check
     - +28.5 (global route)
     - 0
     - +4.2
     - 0
     - 398
     - 7,504
   * - ``08_final``
     - final stage and sign-off's slack, electrical and clocks groups
     - +57.9 (sign-off +60.7)
     - 0
     - +2.5 (sign-off +2.0)
     - 0
     - 12, all between macros
     - 7,504
   * - ``09_committed_rtl``
     - final stage and sign-off's slack, electrical and clocks groups
     - +51.1 (sign-off +60.7)
     - 0
     - +4.1 (sign-off +3.1)
     - 0
     - 12, all between macros
     - 7,504
   * - ``10_final``
     - final stage, then the whole sign-off
     - +74.2
     - 0
     - +3.8
     - 0 (one edge over the reserved capacity)
     - 0
     - 7,579
   * - ``11_signoff``
     - whole sign-off on run 10, SIGNOFF PASS at the second run
     - +68.3 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,581
   * - ``12_clean_rebuild``
     - the frozen layout from a clean checkout, then the whole sign-off
     - +68.3 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0
     - 7,581
   * - ``13_scan_by_gate``
     - final stage, with scan links kept inside clock-gate branches
     - +63.8
     - 0
     - +3.2
     - 0
     - 0
     - 7,277
   * - ``14_signoff``
     - run 13's layout from a clean checkout, whole sign-off with
       ``--record``, own checks and hand-off
     - +80.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280
   * - ``15_release``
     - release 1.0 from a clean checkout: whole sign-off, own checks and
       hand-off
     - +80.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280
   * - ``16_eco``
     - release 1.1: the distance limit as an ECO on run 15's database,
       whole sign-off of the change with ``--record``, own checks and
       hand-off
     - +77.9 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,304
   * - ``17_release_1_1``
     - release 1.1 from a clean checkout: 1.0 rebuilt and signed off, the
       change rebuilt and signed off, own checks and hand-off of both
     - +80.2 and +77.9 (sign-off)
     - 0
     - +3.7 and +2.5 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280 and 7,304
   * - ``18_grade_first``
     - speed grade: the 1.0 flow at 800 ps, to GDS
     - -19.7 (flow)
     - -34.5 (flow)
     - +4.3 (flow)
     - 0
     - not run
     - 7,376
   * - ``19_grade_scan_en``
     - speed grade without setup repair on ``scan_en``, and with a 20 ps
       setup margin beside it; sign-off of the first stopped at its frozen
       pins
     - +45.5 and +28.1 (flow); +48.8 (sign-off of the first)
     - 0
     - +7.5 and +7.9 (flow); +7.5 (sign-off of the first)
     - 0
     - not run; sign-off's routing check passed on the first
     - 7,383 and 7,380
   * - ``20_grade_pins``
     - speed grade with the pins of 1.0: the layout of release 1.2,
       whole sign-off with ``--record`` and own checks
     - +10.0 (flow), +21.7 (sign-off)
     - 0
     - +8.3 (flow), +7.8 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,391
   * - ``21_grade_scan_enable``
     - speed grade with only the scan-enable pins left out of setup repair:
       the layout of release 1.2, whole sign-off with ``--record``, own
       checks and hand-off
     - +20.0 (flow), +29.1 (sign-off)
     - 0
     - +5.3 (flow), +5.9 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,354
   * - ``22_release_1_2``
     - release 1.2 from a clean checkout: 1.0, 1.1 and 1.2 rebuilt and
       signed off, own checks and hand-off of all three
     - +80.2, +77.9 and +29.1 (sign-off)
     - 0
     - +3.7, +2.5 and +5.9 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280, 7,304 and 7,357
   * - ``23_power_breakdown``
     - no layout run: the routed layout of 1.2 (run 22) priced cell by cell
       at full, idle and quarter load
     - +29.1 (sign-off, run 22)
     - 0
     - +5.9 (sign-off, run 22)
     - 0
     - not run
     - 7,357
   * - ``24_tree_trials``
     - clock tree and global route of four tree settings on the 1.2
       placement
     - -55.6 to +28.9 (global route; LVT tree stopped)
     - not recorded
     - -1.3 to +7.2 (global route)
     - not run
     - not run
     - 7,241 to 7,390
   * - ``25_descriptor_and_tile_clocks``
     - RTL with skipped descriptor loads and tile gates, from synthesis;
       F routed, its sign-off stopped after 15 passing checks
     - +22.5 (flow, F)
     - 0
     - +6.1 (flow, F)
     - 0
     - 0 in the checks that ran
     - 7,292
   * - ``26_tree_cells``
     - run 25's F with BUFx4 to BUFx8 in the tree's cell list, routed;
       sign-off stopped after 16 passing checks by the review
     - +25.1 (flow), +30.3 (sign-off)
     - 0
     - +6.4 (flow), +5.8 (sign-off)
     - 0
     - 0 in the checks that ran
     - 7,321
   * - ``27_review_changes``
     - the reviewed RTL, routed; area over the goal; sign-off cut off by a
       stop of the machine
     - +14.3 (flow)
     - 0
     - +6.6 (flow)
     - 0
     - not run
     - 7,385
   * - ``28_hold_margin``
     - hold margin just under zero with a layout-only hclk hold
       uncertainty; whole sign-off, which failed the setup goal
     - +3.3 (flow), +7.6 (sign-off)
     - 0
     - +5.2 (flow), +5.0 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,251
   * - ``29_setup_margin``
     - setup repair margins of 10 and 20 ps, routed and priced
     - +13.2 and +25.8 (flow)
     - 0
     - +5.4 and +5.2 (flow)
     - 0
     - not run
     - 7,230 and 7,219
   * - ``30_lowpower_signoff``
     - the layout of release 1.3: whole sign-off with ``--record``, own
       checks and power breakdowns
     - +25.8 (flow), +36.9 (sign-off)
     - 0
     - +5.2 (flow), +3.4 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,222
   * - ``31_release_1_3``
     - release 1.3 from a clean checkout: 1.0, 1.1, 1.2 and 1.3 rebuilt and
       signed off, own checks, power breakdowns and hand-off of all four
     - +80.2, +77.9, +29.1 and +36.9 (sign-off)
     - 0
     - +3.7, +2.5, +5.9 and +3.4 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280, 7,304, 7,357 and 7,222
   * - ``32_spare_modules``
     - release 1.4: 40 spare modules before global placement; whole
       sign-off, own checks, spare check
     - +15.2 (flow), +23.3 (sign-off)
     - 0
     - +3.3 (flow), +3.5 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,283
   * - ``33_spares_after_placement``
     - the same modules inserted after global placement, routed and priced
     - +27.8 (flow)
     - 0
     - +1.8 (flow)
     - 0
     - not run
     - 7,282
   * - ``34_power_recovery_step``
     - run 32 with a power-recovery repair at global route, which changed
       no cell
     - +15.2 (flow)
     - 0
     - +3.3 (flow)
     - 0
     - not run
     - 7,277
   * - ``35_more_modules``
     - 44 modules and the reset synchronizer's first stage at its pin,
       routed and priced
     - +8.6 (flow)
     - 0
     - -0.5 (flow)
     - 0
     - not run
     - 7,299
   * - ``36_release_1_4``
     - release 1.4 from a clean checkout: 1.0 to 1.4 rebuilt and signed off,
       own checks, power breakdowns and hand-off of all five
     - +80.2, +77.9, +29.1, +36.9 and +23.3 (sign-off)
     - 0
     - +3.7, +2.5, +5.9, +3.4 and +3.5 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280, 7,304, 7,357, 7,222 and 7,283
   * - ``37_metal_switch``
     - release 1.5: the orientation switch wired from 19 spares of the
       routed 1.4 database, signed off, checked and handed off
     - +23.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,283
   * - ``38_release_1_5``
     - release 1.5 from a clean checkout: 1.0 to 1.5 rebuilt and signed off
       in two lanes, own checks, power breakdowns and hand-off of all six
     - +80.2, +77.9, +29.1, +36.9, +23.3 and +23.2 (sign-off)
     - 0
     - +3.7, +2.5, +5.9, +3.4, +3.5 and +3.1 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280, 7,304, 7,357, 7,222, 7,283 and 7,283
   * - ``39_derivative_place``
     - detailed placement of release 1.6, after a first start that the
       spare insertion stopped (reach)
     - +43.0 (ideal clocks)
     - 0
     - -13.2 (ideal clocks)
     - no global route
     - no route
     - 7,115
   * - ``40_clock_distribution``
     - global route, the builder's tree and the trunk on one placement
     - +55.7 and +3.9
     - 0 and 0
     - +4.6 and +7.2
     - 0 and 0
     - no route
     - 7,295 and 7,646
   * - ``41_derivative_route``
     - sign-off of release 1.6, hold short on six keypoint inputs
     - +74.8 (sign-off)
     - 0
     - -3.5 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,302
   * - ``42_derivative_signoff``
     - sign-off of release 1.6 after the hold ECO, own checks, hand-off
     - +74.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,303
   * - ``43_release_1_6``
     - release 1.6 from a clean checkout: 1.0 to 1.6 rebuilt byte for byte
       and signed off in two lanes, own checks, power breakdowns and hand-off
       of all seven
     - +80.2, +77.9, +29.1, +36.9, +23.3, +23.2 and +74.8 (sign-off)
     - 0
     - +3.7, +2.5, +5.9, +3.4, +3.5, +3.1 and +2.0 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280, 7,304, 7,357, 7,222, 7,283, 7,283 and 7,303
   * - ``44_compact_place``
     - global route of release 1.7 in the die of 247.698 x 126.63 um, with
       the SRAM clock taps chosen again
     - +51.7 (global routes, ``scan_en`` at 0)
     - 0
     - +4.5
     - 0
     - not routed
     - 7,248
   * - ``45_compact_signoff``
     - detailed route with the SRAM clock trim and hold ECO, sign-off and
       the project's checks of release 1.7
     - +64.3 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,257
   * - ``46_release_1_7``
     - release 1.7 from a clean checkout: 1.0 to 1.7 rebuilt byte for byte
       and signed off in two lanes, own checks, power breakdowns and hand-off
       of all eight
     - +80.2, +77.9, +29.1, +36.9, +23.3, +23.2, +74.8 and +64.3 (sign-off)
     - 0
     - +3.7, +2.5, +5.9, +3.4, +3.5, +3.1, +2.0 and +1.7 (sign-off)
     - 0
     - 0 (sign-off's routing and DRC checks)
     - 7,280, 7,304, 7,357, 7,222, 7,283, 7,283, 7,303 and 7,257
