32 Spare modules before global placement
========================================

The first layout of release 1.4: release 1.3 with 40 spare modules (17 LVT
spares and two tie cells each), inserted before the global placement that
the repair stages start from, so that the placer spreads the function
around them. The modules were spread over the bins of the first global
placement and the placed pins. The insertion read a farthest bin 30.9 um
from its module centre, and 35.5 um from the nearest spare of a kind once
the cells were on their rows.

Three scripts stopped on the spare flops before the layout was routed, and
each was mended in the patch: the design check failed on 80 unclocked
register clock pins (the clock pins of the spare flops, tied low), the SRAM
clock hook took the clock of every register and found none on a spare flop,
and the clock report read the net of every cell output, which a spare leaves
open. The design check now sets apart only the clock pins of spare flops
that a tie cell of their module drives.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, hold
     - cells, buffers, area
   * - clock tree
     - -53.8, +4.8 ps (``rst_n`` into its synchronizer, in the flow's view)
     - 40,403; 4,617; 7,248.5 um2
   * - global route
     - overflow 0
     - 40,713; 4,926; 7,276.7 um2
   * - routed and extracted (flow, ``scan_en`` at 0)
     - +15.2, +3.3 ps
     - 40,713; 4,926; 7,276.7 um2; SLVT 10.5%
   * - sign-off (whole command)
     - +23.3 ps at SS, +3.5 ps at FF
     - cell area 7,282.9 um2, cell power 12.526 mW

The whole sign-off passed 28 checks (DRC, LVS, frozen, equivalence, bench,
gate-level simulation, structure, crossings, constrained and mutants among
them), its 7 goals among them, and failed only the record, since
``runs/signoff.csv`` had no row for ``egilsay_fm-spare`` yet.

An early run on a placed DEF of the first insertion, which had left the
flops' clock pins open (the script tied only pins of signal type, and a
clock pin is of clock type), failed ``constrained`` on those 80 pins. Once
they were tied, the early run on this layout's placed DEF and the whole run
passed it:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed, 100 s    (first insertion, clock pins open)
           fail registers: 80 registers are clocked in no mode: spare_00_flop_0/CLK, ...
   PASS  constrained  19 of 19 items passed, 1578 s   (whole run, clock pins tied)
   PASS  goals        7 of 7 items passed, 0 s

Power at TT (project's check): full 12.263 mW, idle 1.164 mW (9.5%),
quarter 4.512 mW (36.8%), constant 0.765 mW. The idle window missed its goal
of 1.16 mW. The spares and tie cells draw 0.87 uW in every window
(leakage); the idle rise over release 1.3 (1.138 mW) is mostly the free
clock tree, 0.939 against 0.918 mW, of a placement that the modules
changed.

The spare check passed every item but reach: a few cells of
``u_binner`` at the top left lay 40.1 to 40.9 um from the nearest spare of
twelve of the kinds. The first global placement, over which the modules are
spread, put those cells elsewhere.
