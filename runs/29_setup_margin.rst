29 A setup margin in the flow
=============================

Sign-off asks release 1.3 for +10 ps of setup, and run 28 reached +7.6 ps
on a port path that the flow had left at +3.3 ps. Two runs from run 28's
patch, both from synthesis on, set the flow's setup repair margin
(``SETUP_SLACK_MARGIN``), which the repair after the tree and after global
routing aim at, and which hold repair may not spend. With the margin,
repair fixes that family in the flow's own timing, and the hold buffers may
no longer take it below the margin.

.. list-table::
   :header-rows: 1

   * - margin
     - setup, hold (flow, routed)
     - cells, buffers, area
     - SLVT
     - full, idle, quarter (mW), quarter / full
   * - none (run 28)
     - +3.3, +5.2 ps
     - 40,545; 5,372; 7,248.0 um2
     - 13.6%
     - not priced
   * - 10 ps
     - +13.2, +5.4 ps
     - 40,284; 5,125; 7,229.6 um2
     - 13.6%
     - 12.362, 1.156, 4.540; 36.7%
   * - 20 ps
     - +25.8, +5.2 ps
     - 40,346; 5,247; 7,219.3 um2
     - 9.4%
     - 12.322, 1.138, 4.517; 36.7%

Both margins cost nothing: repair with a margin met setup earlier with
fewer and smaller cells, and at 20 ps it swapped fewer cells to SLVT. The
20 ps margin leaves the sign-off goal twice the distance between the flow
and sign-off seen in run 28, and goes into the patch. ``make lowpower``
then rebuilt that run byte for byte (final DEF SHA-256 ``0fac97e6``), and
the constant match-phase budget was derived again from its routed figures:
0.2 x 12.322 - 1.138 = 1.326 mW, kept as 1.32 mW. Run 30 signs it off.
