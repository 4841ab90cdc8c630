egilsay_fm release 1.3: power recovery on the 1.25 GHz grade
=============================================================

Release 1.3 is the speed grade of release 1.2 with its power recovered: the
function of 1.1 at a core clock of 800 ps (1.25 GHz), a drop-in for the
outline, pins and supply straps of 1.0, with less power and no less area
margin. Releases 1.0, 1.1 and 1.2 stay as they are: ``make signoff`` still
rebuilds all three byte for byte and signs them off before it builds and
signs off 1.3.

Every 1.3 figure below comes from run 30 (the whole sign-off of the
layout with ``--record``, and the project's checks on the same database),
unless another run is named; the release run 31 rebuilt that layout byte for
byte from a clean checkout of commit 1087408 and matched its record. Every 1.2 figure comes from run 21, whose layout
the release runs of 1.2 and 1.3 rebuilt byte for byte.

What changed
------------

Nothing of the function, the ports, the record format, the latency or the
throughput in cycles changed. The testbench is the unchanged one of 1.1, and
it passes on 1.3's RTL and on its routed netlist.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - the gather's broadcast register (263 flops)
     - loads the served keypoint's descriptor at every grant
     - loads it at the keypoint's first grant only
   * - a tile's copy of the broadcast register (4 x 263 flops)
     - loads at every grant to one of its lanes
     - loads only when the gather marks the copy as behind the register
   * - clock gating in a tile
     - two levels: unit gate, fine gates
     - three: a tile gate in front of all the tile's registers and gates
       but the SRAMs, then the unit gate and the fine gates
   * - clock-tree cells
     - BUFx12 and BUFx16f SLVT, BUFx24 at the root
     - BUFx4, BUFx6f, BUFx8, BUFx12 and BUFx16f SLVT, BUFx24 at the root
   * - the tree's slew aim at the registers
     - the libraries' 32.6 ps
     - 50 ps (sign-off allows 60 ps at TT)
   * - the flow's hold repair margin
     - 0
     - -0.1 ps, as in 1.0, with a layout-only hold uncertainty of 13 ps on
       ``hclk`` until the last hold repair
   * - the flow's setup repair margin
     - none
     - 20 ps
   * - constant match-phase budget
     - 1.21 mW
     - 1.32 mW, from 1.3's own routed figures (section Power)

Clocks, uncertainty, OCV, port budgets, floorplan, macro places, power grid,
placement density, routing layers and the final stage are those of 1.2.

How it is built
---------------

``lowpower/recovery.patch`` holds the changes. ``make lowpower`` copies the
checkout into ``build/lowpower/tree``, applies ``eco/maxdist.patch``, then
``fast/grade.patch``, then the recovery patch, and runs the copy's own
synthesis and flow, whose build folder is ``build/lowpower``. The copy sees
the layout of 1.0 as ``build/base``. The patch changes:

- ``rtl/fm_gather.sv``: the broadcast marks (``bcast_held``), the copies'
  status (``tile_current``) and the load strobes ``desc_load[3:0]``, with
  assertions on the invariants that they rest on;
- ``rtl/fm_tile.sv`` and ``rtl/fm_bank_ram.sv``: the tile gate
  (``u_tile_gate``), the copy's gate enabled by ``desc_load``, and a
  register clock for the banks' read flags, with assertions;
- ``rtl/egilsay_fm.sv``: the wiring of ``desc_load``;
- ``doc/spec.rst``: the specification's section Clock gating, on the
  three levels;
- ``flow/config.mk``: the tree's cell list and slew aim, and the repair
  margins;
- ``constraints/egilsay_fm.sdc`` and ``flow/scripts/post_global_route.tcl``:
  the layout-only hold uncertainty of ``hclk`` and its removal after the
  last hold repair, and the route guides written again after the hook's
  repair;
- ``flow/scripts/power_windows.tcl``: the constant budget and the power
  goals of the release.

Goals
-----

Set before the first layout run of 1.3, in ``signoff/egilsay_fm_lowpower.toml``
(name ``egilsay_fm-lowpower``, which includes the locked limits) where
sign-off measures the figure, and in the project's power check where it
does not:

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - where
   * - standard-cell power at TT, full load, routed, from the testbench's
       windows
     - at most 13.43 mW (5% below 1.2's 14.133)
     - power check
   * - same, quarter load
     - at most 5.12 mW (5% below 5.393)
     - power check
   * - same, idle
     - at most 1.608 mW (1.2's)
     - power check
   * - quarter load over full load
     - at most 38.2% (1.2's), within the specification's 40%
     - power check
   * - standard-cell area of the routed layout
     - at most 7,357.02 um2, 1.2's at sign-off (run 22)
     - sign-off goal ``cell_area_um2``
   * - standard-cell power at sign-off (sign-off's own activity)
     - at most 13.670 mW, 5% below 1.2's 14.390 (run 22)
     - sign-off goal ``cell_power_mw``
   * - core clock period
     - at most 0.800 ns
     - sign-off goal ``period_ns``
   * - setup slack at sign-off
     - at least +10 ps
     - sign-off goal ``setup_slack_ns``

Hold, the AHB inputs at FF, IR drop, SLVT share, gating, scan and reset
keep the bounds of 1.2, and the frozen check of the sign-off holds ports,
pins, pin order, outline and the M8, V8 and M9 layers equal to the routed
1.0 layout.

Where the power of 1.2 went
---------------------------

``make power-breakdown`` prices every cell of a routed database at TT in
the testbench's full, idle and quarter windows, and a second time with the
flops' data pins held still, which leaves the power of their clock pins
(run 23). On 1.2's layout:

- The clock network (both parts of the tree, the gates and the flops' clock
  pins) drew 7.95 mW, 56% of full-load power and 94% of idle power.
- The free part of the tree drew 1.337 mW in every window, 83% of idle
  power: 64 buffers for 98 sinks, 53 of them BUFx12 or larger. The tiles
  took 0.954 mW of it for their grant, unit-enable and read-flag flops, their
  gates and their SRAMs.
- Flops were clocked far more often than their data changed. The gather's
  broadcast register got an edge in 91% of the cycles of the full window and
  each bit changed in 12%; each tile's copy got one in 45% and changed in
  11%. The clock pins of the two registers drew 0.90 mW.
- Hold buffers (3,936 of the 6,814 buffers) drew 0.165 mW, 1.2%, and
  leakage 0.111 mW in all, so neither removing them nor a Vt choice by slack
  could give the 5%.

So the recovery had to come from the clock network, and from the free part
of the tree, which does not scale with load, for the quarter-load ratio to
fall.

Changes, each with its reason and gain
--------------------------------------

Each gain is the project's power check at TT against 1.2 priced the same
way; runs 24 to 26 judged at global route, and later runs on the routed
database.

.. list-table::
   :header-rows: 1

   * - change (run)
     - reason in the breakdown
     - full, idle, quarter (mW); quarter / full
   * - 1.2 at global route (run 24)
     - baseline
     - 14.146, 1.649, 5.429; 38.4%
   * - broadcast register loaded once per keypoint, tile copies loaded only
       when behind, a gate for each tile (run 25, E)
     - 0.90 mW in the clock pins of registers whose data change in 11 to
       12% of the cycles; 0.954 mW of free tree in the tiles
     - 13.403, 1.422, 5.097; 38.0% at global route
   * - slew aim of 50 ps at the registers (run 25, F; tried alone on 1.2 in
       run 24, B)
     - leaf buffers sized for 32.6 ps where sign-off allows 60 ps
     - 13.230, 1.339, 5.007; 37.8% at global route
   * - BUFx4, BUFx6f and BUFx8 in the tree's cell list (run 26)
     - F's free tree still had a BUFx12 in front of almost every free sink
     - 12.249, 1.091, 4.465; 36.5% routed
   * - the review's changes: scan shift and empty queue clear the
       broadcast marks, assertions (run 27)
     - findings R3-1 to R3-4 of the design review
     - not priced: 281 more cells, 4,654 hold buffers at a margin of 0, area
       28 um2 over the goal
   * - hold repair just under zero, layout-only hold uncertainty on
       ``hclk`` (run 28)
     - a margin of exactly 0 pads endpoints that already meet hold
     - 2,374 buffers and 137 um2 fewer than run 27; setup at sign-off
       +7.6 ps, under the goal
   * - setup repair margin of 20 ps (run 29)
     - run 28's flow left a port path at +3.3 ps, 4 ps under sign-off's
       reading
     - 12.322, 1.138, 4.517; 36.7% routed

Tried and not taken: LVT buffers for the tree (run 24, A) lengthened it by
87 ps and cost 67 ps of setup after the tree for 1.6% of power; BUFx6f as the
cluster driver (run 24, C and D) spread the sinks over 832 leaves and raised
idle power. Not tried, for the breakdown's reasons: a new scan chain order
(all hold buffers drew 1.2% of full-load power in 1.2, and 1.3 has 1,802
fewer of them with the chains unchanged, from the repair margins of runs 28
and 29), a Vt choice by slack (leakage was 0.8%), and moving the existing
clock gates (the gates themselves drew 3.8%).

The breakdown before and after
------------------------------

Full load, mW, from ``make power-breakdown`` on each routed database: 1.2
in run 23, 1.3 in run 30.

.. list-table::
   :header-rows: 1

   * - kind
     - 1.2
     - 1.3
     - change
   * - clock tree, free clock
     - 1.337
     - 0.918
     - -0.419
   * - clock tree, gated
     - 3.140
     - 2.324
     - -0.816
   * - clock gates
     - 0.532
     - 0.522
     - -0.010
   * - clock pins of flops
     - 2.937
     - 2.418
     - -0.519
   * - registers
     - 2.779
     - 2.747
     - -0.032
   * - combinational logic
     - 2.403
     - 2.528
     - +0.125
   * - hold buffers
     - 0.165
     - 0.079
     - -0.086
   * - other buffers
     - 0.836
     - 0.782
     - -0.054
   * - total
     - 14.129
     - 12.318
     - -1.811

.. list-table::
   :header-rows: 1

   * - unit
     - 1.2
     - 1.3
     - change
   * - tiles
     - 5.710
     - 4.701
     - -1.009
   * - lanes
     - 3.452
     - 3.290
     - -0.162
   * - gather
     - 3.387
     - 2.834
     - -0.553
   * - scoreboard
     - 0.659
     - 0.489
     - -0.170
   * - reduce
     - 0.332
     - 0.354
     - +0.022
   * - cell RAM
     - 0.264
     - 0.225
     - -0.039
   * - control
     - 0.115
     - 0.156
     - +0.041
   * - host
     - 0.140
     - 0.117
     - -0.023
   * - map-point port
     - 0.015
     - 0.079
     - +0.064
   * - binner
     - 0.041
     - 0.055
     - +0.014
   * - ports
     - 0.014
     - 0.020
     - +0.006

The clock network fell from 7.95 to 6.18 mW, and took 97% of the saving.
A cell goes to a unit by its name or by the unit that most of its loads
belong to, so the free tree's buffers moved between the small units as the
tree was rebuilt: control and the map-point port rose by 0.041 and
0.064 mW, most of it in their share of the free tree.
The free part of the tree in the tiles fell from 0.954 to 0.440 mW. Idle
power fell from 1.604 to 1.134 mW in the breakdown's count, almost all of it
in the free tree (1.337 to 0.918 mW). Combinational logic rose by
0.125 mW: the new marks and strobes, and setup repair at a margin of 20 ps.

Power
-----

Standard-cell power at TT on the routed database with its extracted
parasitics, from the testbench's windows with the bench clocked at 0.8 ns
(``make power``; run 30):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run 21)
     - 1.3 (run 30)
     - bound of 1.3
   * - full load
     - 14.133 mW
     - 12.322 mW (-12.8%)
     - at most 13.43 mW
   * - idle
     - 1.608 mW (11.4%)
     - 1.138 mW (9.2%)
     - at most 1.608 mW and 15%
   * - quarter load
     - 5.393 mW (38.2%)
     - 4.517 mW (36.7%)
     - at most 5.12 mW and 38.2%
   * - constant match-phase power
     - 0.872 mW
     - 0.777 mW
     - budget 1.32 mW

The constant match-phase budget is derived again from 1.3's own routed
figures by the specification's formula, 0.2 x full - idle = 0.2 x 12.322 -
1.138 = 1.326 mW, kept at 1.32 mW as a fixed figure, as for 1.0 and 1.2, so
that a later change that adds constant power shows up before it spends the
quarter-load margin. It is higher than 1.2's because idle power fell more
than full-load power did. The check prints each budget to two decimals with
its unit.

Sign-off's own power figure, with its activity and the SRAM estimates, is
79.234 mW in all and 12.569 mW of standard cells (1.2: 14.390 mW, run 22),
within the goal of 13.670 mW.

Static IR drop at the grade's frequency
---------------------------------------

As for 1.2, the specification's SRAM power estimates (28 mW in all, stated
for 1.125 GHz) are scaled by 1.25/1.125, which adds 3.1 mW to sign-off's
79.2 mW, with the drop taken as proportional to the total power at an
unchanged spread. This is an estimate by calculation.

.. list-table::
   :header-rows: 1

   * - rail
     - 1.2 at sign-off (run 21), scaled
     - 1.3 at sign-off (run 30)
     - 1.3 with the SRAM estimates x 1.25/1.125, by calculation
     - limit
   * - VDD
     - 2.72%, 2.82%
     - 2.69%
     - 2.80%
     - 3%
   * - VSS
     - 2.79%, 2.90%
     - 2.76% (19.3 mV)
     - 2.87%
     - 3%

Margins
-------

Every figure at sign-off of run 30 unless said otherwise.

- Setup at SS: +36.9 ps, the lane result (``g_tile[3].u_tile.u_lane1.partial[1]``
  to ``result_dist[7]``), 4.6% of the period (1.2: +29.1 ps). The port path
  from ``mr_ready`` into the drain's count, +7.6 ps in run 28, now reads
  +45.6 ps at SS.
- Hold at FF: +3.4 ps, a tile's descriptor copy into a lane's operand
  register (``g_tile[0].u_tile.g_copy[1].slot[5]`` to
  ``u_lane1.operand_slot[5]``); 1.2: +5.9 ps. Inputs to registers:
  +8.3 ps (``kp_data[174]``); the AHB inputs: +13.5 ps (``haddr[5]``),
  against the +2.5 ps asked; registers to outputs: +40.8 ps.
- Area: 7,221.98 um2 of standard cells at sign-off, 135 um2 under 1.2's
  7,357.02.
- Power: 1.11 mW under the full-load goal, 0.60 mW under the quarter-load
  goal, and the quarter-load ratio 1.5 points under 1.2's and 3.3 under the
  specification's 40%.
- IR: 0.13 points under the limit on VSS with the scaled SRAM estimates.
- Buffers: 5,247 (1.2: 6,814), of them 2,134 from hold repair (1.2: 3,936).

Review and verification
-----------------------

The RTL changes change what the broadcast register and its copies hold
between keypoints (they keep a descriptor that they would otherwise load
again with the same value), so the plan, with the first version of the RTL
change, had a review by one fresh reviewer before any layout of it was
signed off; its findings and their resolutions are rows R3-1 to R3-4 of the
design review. The locked testbench
passes on 1.3's RTL and gate-level netlist, all 16 runs bit for bit, within
the sign-off of run 30. The new assertions run in every testbench run; one
of the tile's, doctored to fail, made the bench fail, so they are live. The sign-off's mutant run caught 28 of its 32
mutants (2 equivalent) and 18 of 20 control mutants; the four survivors are
those of 1.0 (the testbench notes, section Mutants), and its draw hit none of the new enable
terms, so the assertions and the bench's bit-exact runs, not the mutants,
speak for them. The sign-off's equivalence check and the project's
(``make eq``) both prove the routed netlist equal to 1.3's own RTL with
``scan_en`` at 0.
