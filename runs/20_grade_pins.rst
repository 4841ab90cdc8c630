20 Speed grade: the pins of release 1.0
=======================================

Run 19's first configuration with the pin placement of release 1.0 replayed
before the flow's pin placer (``flow/scripts/pins.tcl`` of the grade). The
placer then reports no pin left to place, and every pin keeps its 1.0 edge,
layer and place. This is the layout of the speed grade: ``make fast`` built
it from ``fast/grade.patch`` in ``build/fast/tree``, byte for byte equal to
the experiment that tried it first (final DEF SHA-256 ``b44266c0``).

.. list-table:: The flow's own timing, ``scan_en`` at 0
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells, buffers, SLVT
   * - placement, ideal clocks (``scan_en`` free)
     - +31.6 ps
     - -13.7 ps (SRAM inputs, before the tree)
     - not reported
   * - clock tree and repair
     - -15.1 ps (one endpoint, lane result)
     - +6.1 ps
     - 39,491; 4,823; 6.1%
   * - global route and repair
     - +2.2 ps (``rst_n`` into the reset synchronizer)
     - +7.4 ps
     - 42,550; 7,883; 8.8%
   * - routed, extracted
     - +10.0 ps (lane result)
     - +8.3 ps
     - 42,550; 7,883; 8.8%

The fixed pins cost 35 ps of setup in the flow's routed figure against
run 19 (+45.5 ps), where the pin placer had put each pin near the cells of
this placement. The reset input ``rst_n`` has one core period, without clock
latency, to its synchronizer, less its 311 ps budget counted from the mean
clock arrival, so at 800 ps its wire from the 1.0 pin is the tightest path at
global route; repair buffered it to +60.8 ps in the routed layout.

Sign-off of the layout (``make fast-signoff`` parts: ``signoff run
signoff/egilsay_fm_fast.toml --record`` in ``build/fast/tree``, 29 min 44 s
at eight jobs), then the project's checks in the same copy:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egilsay_fm-fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   power_6_final PASS: full 14.291 mW, idle 1.710 mW (12.0%), quarter 5.536 mW (38.7%), constant 0.908 mW
   gating PASS: 99.4% of flops behind a clock gate (at least 90%), 62 ungated, on 6_final.odb
   vt_share PASS: SLVT 3744 of 42550 cells, 8.8% (at most 25%), on 6_final.odb
   utilization REPORT: 54.3% (no target), on 2_floorplan.odb
   scan_shift PASS: 16 chains, 11214 flops, 1552 cycles, 13634 bits compared
   buffers PASS: 7883 buffers (BUF 2225, HB 5658), 0 without an origin, on 6_final.odb

The power check above ran before the grade's constant budget was set; it
printed the 1.0 budget of 1.13 mW. By these figures the grade's budget would
be 0.2 x 14.291 - 1.710 = 1.148 mW; run 21 replaced the layout, and the
budget comes from its figures.

The hand-off of this layout (``make fast-handoff``) wrote every view, and the
LEF equalled that of 1.0, but the stand-alone SDCs read a worst setup slack
of -571.3 ps at SS, -281.3 ps at TT and -117.9 ps at FF, and the hand-off
check still passed, since it did not judge the slack. The failing paths run
from ``scan_en`` to the SRAM enables (``ce_in``, ``we_in``). The hand-off
constraints hold only the ``SE`` pins at 0 and time ``scan_en`` as data with
its 311 ps budget, as in release 1.0, whose flow repaired those paths. The
grade's flow had left out every setup path from ``scan_en``, these
functional ones too, so nothing repaired them; sign-off does not see them,
since it holds ``scan_en`` at 0 in the functional mode and at 1 in the shift
mode. Decisions: the flow leaves out only the paths into the ``SE`` pins
(run 21), and the hand-off check fails on a negative worst slack in any
corner (it now fails on this layout's views).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional mode
     - +21.7 ps, lane result ``g_tile[0].u_tile.u_lane1.partial[31]`` to
       ``result_dist[7]``
   * - hold at FF
     - +7.8 ps, ``hresetn`` into the AHB reset synchronizer
   * - hold at FF by boundary
     - input to register +7.8 ps, register to output +46.7 ps, register to
       register +8.2 ps; the AHB bus inputs +8.8 ps (``htrans[1]``) and
       more
   * - static IR drop
     - VDD 2.72%, VSS 2.78% (19.5 mV)
   * - clock insertion at SS, skew, slew
     - 313 ps mean, 24.4 ps skew, 30.2 ps slew; port registers within
       13.2 ps of the mean
   * - cells at synthesis, placed
     - 33,372, 42,611
   * - bench cycles of the workload
     - 3,389
   * - wire length
     - 565,071 um

The frozen check holds ports, pins, pin order, outline and the wires and
vias of M8, V8 and M9 equal to release 1.0.

A further run with the hold-repair margin of 1.0 (-0.1 ps) in place of 0 on
the same netlist and pins gave 5,368 buffers in place of 7,883 and the
flow's routed hold +3.1 ps in place of +8.3 ps, at 14.203 mW against
14.291 mW full-load power (idle 12.0% and quarter 38.8% in both). So the
margin of zero that the grade asks for costs 2,515 hold buffers, most of
them placed by repair after global routing, and 0.6% of full-load power.
