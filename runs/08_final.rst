08 First complete layout
========================

The whole flow from the clock tree to the GDS with the fixes of runs 03 to 07,
on the placement of netlist ``4ab784d4``, then sign-off's slack, electrical
and clocks groups on ``build/flow/final.def``. A second run of the same
stages on the same inputs wrote the same DEF, byte for byte.

Results
-------

::

    6_final, 6_final.spef, scan_en at 0:
      setup at slow: worst    57.9 ps, total       0.0 ps
      hold at fast:  worst     2.5 ps, total       0.0 ps
    cells: 44128, 7503.6 um2, buffers 8929, SLVT 4284 (9.7%)
    router violations: 0 on nets, 12 between macros

    PASS  electrical   13 of 13 items passed, 246 s
    PASS  slack        36 of 36 items passed, 247 s
    PASS  clocks       16 of 16 items passed, 1126 s
    figures: period_ns=0.88889 setup_slack_ns=0.060723 hold_slack_ns=0.00204

.. list-table::
   :header-rows: 1

   * - figure
     - flow (own extraction)
     - sign-off
   * - setup WNS at SS
     - +57.9
     - +60.7
   * - setup TNS at SS
     - 0
     - 0
   * - worst hold at FF
     - +2.5
     - +2.0
   * - mean register latency at SS, FF
     - 309, 213
     - 310, 214
   * - port registers from the mean at SS
     - 12.6
     - 13.3 (limit 44.4)
   * - SRAM leads at SS, FF
     - 55 to 66, 35 to 46
     - not reported
   * - hold buffers, at SRAM inputs
     - 5,196, 1
     -
   * - global route overflow
     - 0
     -
   * - router violations, on nets and between macros
     - 0, 12
     -

The worst setup path runs from ``mr_ready`` to the drain's queue count, and
the next through the lanes' second popcount stage into ``result_dist``. The
latter's capturing register is clocked 35 before its launching one, so a
little useful skew is spent against it, but both meet by 58 and more. The
worst hold path is a scan path between neighbouring flops of tile 1.

Not checked
-----------

The twelve violations between back-to-back macros are left to the
floorplan, and sign-off's routing, DRC and LVS checks were not run, so they
are unjudged here. IR drop, power, equivalence of ``final.v`` and the scan
chain trace after hold repair were not checked either. The clocks group took
19 minutes, longer than the 3 to 10 that the slack and electrical groups
took together.
