30 Sign-off of the 1.3 layout
=============================

``make lowpower-signoff LOWPOWER_SIGNOFF_ARGS=--record`` in the working
checkout, with run 29's patch (setup margin 20 ps, constant budget 1.32 mW).
``make lowpower`` rebuilt run 29's layout byte for byte (final DEF SHA-256
``0fac97e6``), the sign-off command signed it off and wrote its 22 figures
to ``runs/signoff.csv``, and the project's checks ran on the same database,
followed by the power breakdown of 1.3 and of 1.2 (the last step, the
breakdown of 1.2, stopped at first for want of 1.2's layout in the working
build folder; the target now builds it, and the breakdown then ran alone and
equalled run 23's).

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egilsay_fm-lowpower: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   eq: EQUIVALENT (exit 0), routed netlist against the 1.3 RTL, scan_en=0
   power_6_final PASS: full 12.322 mW, idle 1.138 mW (9.2%), quarter 4.517 mW (36.7%), constant 0.777 mW
   gating PASS: 99.6% of flops behind a clock gate (at least 90%), 42 ungated, on 6_final.odb
   vt_share PASS: SLVT 3800 of 40346 cells, 9.4% (at most 25%), on 6_final.odb
   scan_shift PASS: 16 chains, 11223 flops, 1554 cycles, 13657 bits compared
   utilization REPORT: 54.4% (no target), on 2_floorplan.odb
   reset_x PASS on the 1.3 RTL and its netlist
   buffers PASS: 5247 buffers (BUF 2309, HB 2938), 0 without an origin, on 6_final.odb
   power_breakdown PASS: full 12.318 mW, idle 1.134 mW, quarter 4.514 mW

The power check's goals, each printed with its bound:

.. code-block:: text

   constant match power     0.777 mW     at most 1.32 mW  pass
   full, goal               12.322 mW    at most 13.430 mW pass
   quarter, goal            4.517 mW     at most 5.120 mW pass
   idle, goal               1.138 mW     at most 1.608 mW pass
   quarter / full, goal     36.7%        at most 38.2%    pass

Sign-off's figures: setup +36.9 ps at SS, hold +3.4 ps at FF, cell area
7,221.98 um2 (goal at most 7,357.02), standard-cell power 12.569 mW in
sign-off's own count (goal at most 13.670), 79.234 mW in all with the SRAM
estimates, IR drop 2.69% on VDD and 2.76% (19.3 mV) on VSS.

From sign-off's timing tables, the worst path of each kind:

.. list-table::
   :header-rows: 1

   * - paths
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - input to register
     - +45.6 (``mr_ready``)
     - +31.9
     - +22.1
     - +8.3 (``kp_data[174]``); AHB +13.5 (``haddr[5]``)
   * - register to output
     - +120.2
     - +94.8
     - +58.4
     - +40.8
   * - register to register
     - +36.9
     - +6.0
     - +5.2
     - +3.4

The sign-off's mutant run caught 28 of 32 mutants of the whole design (2
equivalent) and 18 of 20 control mutants. The four survivors are the kinds
that release 1.0 lists (bank read flag and its enable term, the cell list's
write term, the reset value of ``beat_hold``); none of the 52 mutants hit
the new broadcast marks, copy status, load strobes or tile enable.

The breakdown of 1.3 against that of 1.2 is in the power-recovery note
(section The breakdown before and after). The release run (run 31)
reproduced this layout and these figures from a clean checkout.
