43 Release 1.6
==============

The release run: a fresh checkout of commit d7d564e with an empty build
folder and an empty home folder ran ``make signoff`` and then ``make handoff
eco-handoff fast-handoff lowpower-handoff spare-handoff metal-handoff
narrow-handoff``, both in the same checkout, and nothing
else ran on the machine meanwhile. Afterwards ``make release-paths`` and
``make boundary-slack`` read its results in the same checkout. The sign-off of every release, 1.6 included,
compared its figures with the rows committed in ``runs/signoff.csv``; the
rows of ``egilsay_fm-narrow`` are those that run 42 wrote.

``make signoff`` rebuilt the layouts of release 1.0 (final DEF SHA-256
``0d87c1d3``, that of run 15), 1.1 (``b4226ced``, run 16), 1.2
(``46379894``, run 21), 1.3 (``0fac97e6``, run 30), 1.4 (``d18976e9``,
run 32), 1.5 (``ef8e8ba8``, run 37) and 1.6 (``6acebe19``, that of run 42)
byte for byte, and exited 0 after 73 minutes 10 seconds (4,390 s) for the
seven releases with all the project's checks and power breakdowns. The
layout of 1.0 took the first three minutes; then the two lanes ran side by
side, each sign-off at eight jobs:

========================  ========  ========  ==========================
sign-off                  start     end       lane
========================  ========  ========  ==========================
``egilsay_fm``            09:40:54  09:55:31  first: 1.0, 1.2, 1.3, 1.6
``egilsay_fm-fast``       09:58:26  10:13:04  first
``egilsay_fm-lowpower``   10:16:26  10:32:00  first
``egilsay_fm-narrow``     10:35:56  10:49:17  first
``egilsay_fm-eco``        09:41:52  09:57:04  second: 1.1, 1.4, 1.5
``egilsay_fm-spare``      10:00:42  10:15:33  second
``egilsay_fm-metal``      10:18:41  10:34:20  second
========================  ========  ========  ==========================

Times are UTC on the day of the run, from the files of each sign-off
folder. The layout of 1.6, from the copy's synthesis to its final DEF, ran
in the first lane from 10:33:40 to 10:35:49. The second lane ended at
10:36:09 and the first at 10:51:19. The memory in use peaked at 36.1 GB of
47 GB (sampled every 30 s). The hand-off of all seven releases then took
8 minutes 19 seconds (499 s) and exited 0.

An earlier start gave no result: at commit 350601e, which differs from
d7d564e only in two sentences of the README, the same script ran until the
machine was shut down, after the sign-offs of 1.0, 1.1, 1.2 and 1.4 had
passed. Its build folder was lost with the machine; this run is its repeat
from a fresh checkout.

.. code-block:: text

   SIGNOFF PASS egilsay_fm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-lowpower: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS egilsay_fm-narrow: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS egilsay_fm-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: releases 1.0, 1.2, 1.3 and 1.6 exit 0; releases 1.1, 1.4 and 1.5 exit 0

Each record check passed (22 to 26 figures a release). The lock check is
not applicable in a checkout without the locked copies beside it, as in
run 38.

Worst setup and hold at sign-off, over both modes and all three corners,
and the cell area:

=======  =======================  ====================  ===================  ===============
release  level                    worst setup (ps, SS)  worst hold (ps, FF)  cell area (um2)
=======  =======================  ====================  ===================  ===============
1.0      ``egilsay_fm``           +80.2                 +3.7                 7,279.5
1.1      ``egilsay_fm-eco``       +77.9                 +2.5                 7,303.6
1.2      ``egilsay_fm-fast``      +29.1                 +5.9                 7,357.0
1.3      ``egilsay_fm-lowpower``  +36.9                 +3.4                 7,222.0
1.4      ``egilsay_fm-spare``     +23.3                 +3.5                 7,282.9
1.5      ``egilsay_fm-metal``     +23.2                 +3.1                 7,282.9
1.6      ``egilsay_fm-narrow``    +74.8                 +2.0                 7,302.6
=======  =======================  ====================  ===================  ===============

The goals of 1.6 (``signoff/egilsay_fm_narrow.toml``), 7 of 7 passed: batch
3,389 cycles (at most 4,000), period 0.8 ns, setup +74.8 ps (at least
+10 ps), cell power 12.082 mW (at most 12.60), cell area 7,302.6 um2 (at
most 7,366), and the locked die-area and batch goals; die 276.642 x
141.75 um, 39,214.0 um2. The frozen check against the routed DEF of 1.0
keeps the ports: 1 of 1 items passed. The IR check: VDD 2.44% and VSS 2.59%
(at most 3%).

The project's checks on the routed database of 1.6 (those of 1.0 to 1.5
gave the figures of runs 31, 36 and 38):

.. code-block:: text

   equivalence check: equivalent (exit 0), routed netlist against the 1.5 RTL, registers free, scan_en=0
   power_6_final PASS: full 11.823 mW, idle 1.166 mW (9.9%), quarter 4.379 mW (37.0%), constant 0.732 mW
   power_6_final PASS: full 12.404 mW, idle 1.166 mW (9.4%), quarter 4.348 mW (35.1%), constant 0.497 mW   (switch set, no goals)
   gating PASS: 98.8% of flops behind a clock gate (at least 90%), 138 ungated, on 6_final.odb
   vt_share PASS: SLVT 2639 of 41267 cells, 6.4% (at most 25%), on 6_final.odb
   scan_shift PASS: 16 chains, 11225 flops, 1554 cycles, 13655 bits compared
   utilization PASS: 53.7% (target 54%, within 1 point), on 2_floorplan.odb
   reset_x PASS: no unknown control output in 215 clk and 74 hclk samples   (RTL and netlist)

The spare check of 1.6, every item passing, and its two planted faults
failing as they should (``ties`` and ``chains``):

.. code-block:: text

   counts   816 spares and 96 tie cells in 48 modules, faults 0                                     note: 13 kinds, 48 modules         pass
   area     modules 109.18 um2 (spares 104.98 um2, 1.44%) of 7302.58 um2 standard cells: 1.50%      modules 1% to 2%                   pass
   reach    40512 cells of the function, farthest 32.3 um from the nearest spare of a kind, kinds beyond 0   at most 40 um   pass
   ties     1920 spare inputs on 96 nets of 96 tie cells, farthest load 3.8 um, faults 0            own module, within 10 um           pass
   outputs  816 spare outputs, on a net 0                                                           none on a net                      pass
   chains   96 spare flops, scan flops 0, reaching a port or the function 0                         no scan flop, none reaches out     pass
   fixed    816 spares and 96 tie cells, not fixed or not dont-touch 0                              FIRM or LOCKED, dont-touch         pass
   start    912 cells against spares_3_3_place_gp.txt, changes 0                                    same cell, place and orientation   pass

The hand-off of 1.6:

.. code-block:: text

   handoff_power: build/handoff/egilsay_fm_power.rst, full 11.823 mW, idle 1.166 mW, quarter 4.379 mW, SRAMs 38.68 mW (specification 28 mW)
   egilsay_fm_ss.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 68.66 ps, worst hold 13.04 ps
   egilsay_fm_tt.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 177.00 ps, worst hold 10.29 ps
   egilsay_fm_ff.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 209.41 ps, worst hold 3.50 ps
   handoff PASS: 11 views, 733 port bits
   spare list: 912 cells in build/handoff/egilsay_fm_spares.txt

The hand-offs of 1.0 to 1.5 each ended ``handoff PASS: 11 views, 733 port
bits``, and the LEFs of 1.1 to 1.5 equal that of 1.0. The LEF of 1.6 is
its own (the new outline and pins). The Liberty views are written one
corner a session, so the FF view carries the fast clock-to-output. The
hand-off views' worst figures come from the stand-alone SDC, whose port
budgets differ from the sign-off's, so they are not the sign-off's worst
paths.

Worst paths of 1.6 at sign-off, three a check and mode
(``make release-paths SIGNOFF_RUN=build/narrow/signoff/egilsay_fm-narrow``):

Worst setup paths
-----------------

=====  ==========  ======  =====  ================================================  =====================================================
mode   slack (ps)  corner  group  start point                                       end point
=====  ==========  ======  =====  ================================================  =====================================================
func   +74.8       SS      clk    ``g_tile[0].u_tile.u_lane0.partial[26]$_DFF_P_``  ``g_tile[0].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
func   +80.0       SS      clk    ``u_reduce.merged_dist[2]$_DFF_P_``               ``u_reduce.upd_pass$_DFF_P_/D``
func   +80.5       SS      clk    ``g_tile[2].u_tile.u_lane1.partial[26]$_DFF_P_``  ``g_tile[2].u_tile.u_lane1.result_dist[7]$_DFF_P_/D``
shift  +6645.2     SS      clk    ``kp_valid``                                      ``u_gather.g_slot[2].u_slot_gate.u_icg/ENA``
shift  +6649.7     SS      clk    ``kp_valid``                                      ``u_gather.g_slot[1].u_slot_gate.u_icg/ENA``
shift  +6650.3     SS      clk    ``kp_valid``                                      ``u_gather.g_slot[3].u_slot_gate.u_icg/ENA``
=====  ==========  ======  =====  ================================================  =====================================================

Worst hold paths
----------------

=====  ==========  ======  =====  =========================================  ============================================
mode   slack (ps)  corner  group  start point                                end point
=====  ==========  ======  =====  =========================================  ============================================
func   +2.0        FF      clk    ``kp_data[42]``                            ``u_gather.g_slot[1].beat[42]$_DFF_P_/D``
func   +2.5        FF      clk    ``kp_data[245]``                           ``u_gather.g_slot[1].beat[245]$_DFF_P_/D``
func   +3.2        FF      clk    ``g_tile[3].u_tile.kp_desc[205]$_DFF_P_``  ``g_tile[3].u_tile.kp_desc[241]$_DFF_P_/SI``
shift  +2.1        FF      clk    ``kp_data[42]``                            ``u_gather.g_slot[1].beat[42]$_DFF_P_/D``
shift  +2.6        FF      clk    ``kp_data[245]``                           ``u_gather.g_slot[1].beat[245]$_DFF_P_/D``
shift  +3.2        FF      clk    ``g_tile[3].u_tile.kp_desc[205]$_DFF_P_``  ``g_tile[3].u_tile.kp_desc[241]$_DFF_P_/SI``
=====  ==========  ======  =====  =========================================  ============================================

The worst func setup path is a lane's popcount into its distance register,
inside the tile; the worst hold paths are keypoint inputs into the gather's
beat registers, which the hold ECO of the detailed route (12 delay cells)
lifted above +2 ps; the worst shift setup is ``kp_valid`` into the gather's
clock-gate enables.

At the block's boundary on the hand-off views of 1.6 (``make boundary-slack
BOUNDARY_VIEWS=build/narrow/handoff``), at the corner that binds:

==================  ======================  =================================================================
check               slack (ps)              worst path
==================  ======================  =================================================================
input hold, FF      +18.1 to registers      ``kp_data[245]`` to ``u_gather.g_slot[1].beat[245]``
                    +47.7 to SRAMs          ``scan_en`` to ``g_tile[1].u_tile.u_bank1.u_macro/we_in``
                    +71.1 to clock gates    ``mr_ready`` to ``u_scoreboard.u_drain.u_record_gate.u_icg/ENA``
output hold, FF     +31.9                   ``u_scoreboard.u_drain.record_out[13]`` to ``mr_data[13]``
input setup, SS     +109.8 to registers     ``mr_ready`` to ``u_scoreboard.u_drain.queue_count[2]``
                    +124.0 to SRAMs         ``scan_en`` to ``g_tile[2].u_tile.u_bank1.u_macro/ce_in``
                    +118.5 to clock gates   ``mp_valid`` to ``u_mp_port.u_main_gate.u_icg/ENA``
output setup, SS    +161.2                  ``u_scoreboard.u_drain.mr_valid`` to ``mr_valid``
==================  ======================  =================================================================

These equal the figures of run 42. The register names drop the synthesis
suffix (``$_DFF_P_``).
