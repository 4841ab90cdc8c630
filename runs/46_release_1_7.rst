46 Release 1.7
==============

The release run of 1.7: a clean checkout of commit bb307c8 with an empty
build folder and an empty home folder, ``make signoff`` and then ``make
handoff eco-handoff fast-handoff lowpower-handoff spare-handoff
metal-handoff narrow-handoff compact-handoff``. The sign-off of every
release compared its figures with the rows committed in
``runs/signoff.csv``; the rows of ``egilsay_fm-compact`` are those that
run 45 wrote.

``make signoff`` rebuilt the layouts of release 1.0 (final DEF SHA-256
``0d87c1d3``), 1.1 (``b4226ced``), 1.2 (``46379894``), 1.3
(``0fac97e6``), 1.4 (``d18976e9``), 1.5 (``ef8e8ba8``) and 1.6
(``6acebe19``), each that of run 43, and 1.7 (``eb7f1ed6``, that of run
45) byte for byte, and exited 0 after 92 minutes 1 second (5,521 s) for the
eight releases with all the project's checks and power breakdowns. The two
lanes ran side by side, each sign-off at eight jobs:

==========================  ========  ========  ===============================
sign-off                    start     end       lane
==========================  ========  ========  ===============================
``egilsay_fm``              19:08:23  19:25:41  first: 1.0, 1.2, 1.3, 1.6
``egilsay_fm-fast``         19:29:37  19:48:00  first
``egilsay_fm-lowpower``     19:51:59  20:10:31  first
``egilsay_fm-narrow``       20:14:45  20:33:22  first
``egilsay_fm-eco``          19:09:24  19:27:24  second: 1.1, 1.4, 1.5, 1.7
``egilsay_fm-spare``        19:32:21  19:50:20  second
``egilsay_fm-metal``        19:54:27  20:12:51  second
``egilsay_fm-compact``      20:18:13  20:35:06  second
==========================  ========  ========  ===============================

Times are UTC on the day of the run, from the files of each sign-off
folder; ``make signoff`` started at 19:05:18 and ended at 20:37:19. The
memory in use peaked at 34.8 GB of 47 GB (sampled every 30 s). The hand-off
of all eight releases then took 10 minutes 35 seconds (635 s) and exited 0.

.. code-block:: text

   SIGNOFF PASS egilsay_fm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-lowpower: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-narrow: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS egilsay_fm-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: releases 1.0, 1.2, 1.3 and 1.6 exit 0; releases 1.1, 1.4, 1.5 and 1.7 exit 0

Each record check passed (22 to 26 figures a release, 26 of 26 for 1.7).
The lock check is not applicable in a checkout without the locked copies
beside it; ``signoff lock`` in the working checkout passed.

=======  =========================  ====================  ===================  ===============
release  level                      setup, worst (ps)     hold, worst (ps)     cell area (um2)
=======  =========================  ====================  ===================  ===============
1.0      ``egilsay_fm``             +80.2                 +3.7                 7,279.5
1.1      ``egilsay_fm-eco``         +77.9                 +2.5                 7,303.6
1.2      ``egilsay_fm-fast``        +29.1                 +5.9                 7,357.0
1.3      ``egilsay_fm-lowpower``    +36.9                 +3.4                 7,222.0
1.4      ``egilsay_fm-spare``       +23.3                 +3.5                 7,282.9
1.5      ``egilsay_fm-metal``       +23.2                 +3.1                 7,282.9
1.6      ``egilsay_fm-narrow``      +74.8                 +2.0                 7,302.6
1.7      ``egilsay_fm-compact``     +64.3                 +1.7                 7,256.5
=======  =========================  ====================  ===================  ===============

The goals of 1.7 (``signoff/egilsay_fm_compact.toml``), 6 of 6 passed:
batch 3,389 cycles (at most 4,000), die 31,366 um2 (at most 31,371), period
0.8 ns, setup +64.3 ps (at least +10 ps), cell power 11.930 mW (at most
12.20) and cell area 7,256.5 um2 (at most 7,376). The frozen check against
the routed DEF of 1.0 keeps the ports. The IR check: VDD 1.17% and VSS
1.54% (at most 3%).

The project's checks on the routed database of 1.7:

.. code-block:: text

   equivalence check: equivalent (exit 0), routed netlist against the 1.5 RTL, registers free, scan_en=0
   power_6_final PASS: full 11.697 mW, idle 1.019 mW (8.7%), quarter 4.253 mW (36.4%), constant 0.752 mW
   power_6_final PASS: full 12.274 mW, idle 1.019 mW (8.3%), quarter 4.219 mW (34.4%), constant 0.515 mW   (switch set, no goals)
   gating PASS: 98.7% of flops behind a clock gate (at least 90%), 142 ungated, on 6_final.odb
   vt_share PASS: SLVT 1613 of 39836 cells, 4.0% (at most 25%), on 6_final.odb
   scan_shift PASS: 16 chains, 11225 flops, 1554 cycles, 13655 bits compared
   utilization PASS: 67.4% (target 67%, within 1 point), on 2_floorplan.odb
   reset_x PASS: no unknown control output in 215 clk and 74 hclk samples   (RTL and netlist)
   buffers PASS: 4055 buffers (BUF 2026, HB 2029), 0 without an origin, on 6_final.odb
   power_breakdown PASS: full 11.693 mW, idle 1.016 mW, quarter 4.249 mW

The spare check of 1.7, every item passing, and its planted fault failing
as it should (``ties`` and ``chains``):

.. code-block:: text

   counts   850 spares and 100 tie cells in 50 modules, faults 0                                    note: 13 kinds, 50 modules         pass
   area     modules 113.72 um2 (spares 109.35 um2, 1.51%) of 7256.54 um2 standard cells: 1.57%      modules 1.5% to 2.0%               pass
   reach    39047 cells of the function, farthest 24.8 um from the nearest spare of a kind, kinds beyond 0   at most 40 um   pass
   ties     2000 spare inputs on 100 nets of 100 tie cells, farthest load 3.2 um, faults 0          own module, within 10 um           pass
   chains   100 spare flops, scan flops 0, reaching a port or the function 0                        no scan flop, none reaches out     pass
   fixed    850 spares and 100 tie cells, not fixed or not dont-touch 0                             FIRM or LOCKED, dont-touch         pass

The hand-off of 1.7:

.. code-block:: text

   handoff_power: build/handoff/egilsay_fm_power.rst, full 11.697 mW, idle 1.019 mW, quarter 4.253 mW, SRAMs 38.67 mW (specification 28 mW)
   egilsay_fm_ss.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 57.91 ps, worst hold 20.23 ps
   egilsay_fm_tt.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 181.27 ps, worst hold 11.81 ps
   egilsay_fm_ff.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 217.14 ps, worst hold 5.18 ps
   handoff PASS: 11 views, 733 port bits
   spare list: 950 cells in build/handoff/egilsay_fm_spares.txt

The hand-offs of 1.0 to 1.6 each ended ``handoff PASS: 11 views, 733 port
bits`` as well. The LEF of 1.7 is its own (the new outline, pins and
supply pins). The hand-off views' worst figures come from the stand-alone
SDC, whose port budgets differ from the sign-off's, so they are not the
sign-off's worst paths.

Worst paths of 1.7 at sign-off, three a check and mode
(``make release-paths SIGNOFF_RUN=build/compact/signoff/egilsay_fm-compact``):

Worst setup paths
-----------------

=====  ==========  ======  =====  ================================================  =====================================================
mode   slack (ps)  corner  group  start point                                       end point
=====  ==========  ======  =====  ================================================  =====================================================
func   +64.3       SS      clk    ``g_tile[0].u_tile.u_lane0.partial[41]$_DFF_P_``  ``g_tile[0].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
func   +70.4       SS      clk    ``g_tile[1].u_tile.u_lane1.partial[26]$_DFF_P_``  ``g_tile[1].u_tile.u_lane1.result_dist[7]$_DFF_P_/D``
func   +80.0       SS      clk    ``u_reduce.merged_slot[4]$_DFF_P_``               ``u_reduce.upd_pass$_DFF_P_/D``
shift  +6643.0     SS      clk    ``mp_valid``                                      ``u_mp_port.u_main_gate.u_icg/ENA``
shift  +6653.8     SS      clk    ``kp_valid``                                      ``u_gather.g_slot[0].u_slot_gate.u_icg/ENA``
shift  +6653.9     SS      clk    ``kp_valid``                                      ``u_gather.g_slot[1].u_slot_gate.u_icg/ENA``
=====  ==========  ======  =====  ================================================  =====================================================

Worst hold paths
----------------

=====  ==========  ======  =====  ================  ==========================================
mode   slack (ps)  corner  group  start point       end point
=====  ==========  ======  =====  ================  ==========================================
func   +2.2        FF      clk    ``kp_data[151]``  ``u_gather.g_slot[0].beat[151]$_DFF_P_/D``
func   +2.4        FF      clk    ``kp_data[244]``  ``u_gather.g_slot[1].beat[244]$_DFF_P_/D``
func   +2.7        FF      clk    ``kp_data[151]``  ``u_gather.g_slot[3].beat[151]$_DFF_P_/D``
shift  +1.7        FF      clk    ``kp_data[151]``  ``u_gather.g_slot[0].beat[151]$_DFF_P_/D``
shift  +2.0        FF      clk    ``kp_data[244]``  ``u_gather.g_slot[1].beat[244]$_DFF_P_/D``
shift  +2.3        FF      clk    ``kp_data[151]``  ``u_gather.g_slot[3].beat[151]$_DFF_P_/D``
=====  ==========  ======  =====  ================  ==========================================

The worst func setup path is a lane's popcount into its distance register,
inside the tile, as in 1.6; the worst hold paths are keypoint inputs into
the gather's beat registers, which the hold ECO of the detailed route
(20 delay cells) keeps above +1.5 ps; the worst shift setup is ``mp_valid``
into the map-point port's clock-gate enable.

At the block's boundary on the hand-off views of 1.7 (``make boundary-slack
BOUNDARY_VIEWS=build/compact/handoff``), at the corner that binds:

==================  ======================  =================================================================
check               slack (ps)              worst path
==================  ======================  =================================================================
input hold, FF      +12.5 to registers      ``haddr[4]`` to ``u_host.u_slave.address[2]``
                    +63.4 to SRAMs          ``scan_en`` to ``g_tile[2].u_tile.u_bank1.u_macro/we_in``
                    +63.9 to clock gates    ``hready`` to ``u_host.u_slave.u_transfer_gate.u_icg/ENA``
output hold, FF     +33.5                   ``u_scoreboard.u_drain.record_out[12]`` to ``mr_data[12]``
input setup, SS     +108.4 to registers     ``mr_ready`` to ``u_scoreboard.u_drain.queue_count[2]``
                    +110.7 to SRAMs         ``scan_en`` to ``g_tile[0].u_tile.u_bank0.u_macro/we_in``
                    +104.5 to clock gates   ``mp_valid`` to ``u_mp_port.u_main_gate.u_icg/ENA``
output setup, SS    +149.6                  ``u_gather.g_entry[9].field[15]`` to ``scan_out[9]``
==================  ======================  =================================================================

These equal the figures of run 45. CI (``.ci/run``) from a clean checkout
of bb307c8 alone, with an empty build folder and home folder, then exited 0
in 792 s (13 minutes 12 seconds); a few seconds of the timing-records
script ran beside its start.

The register names drop the synthesis suffix (``$_DFF_P_``).
