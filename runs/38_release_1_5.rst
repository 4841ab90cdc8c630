38 Release 1.5
==============

The release run: a fresh checkout of commit 9b4420e with an empty build
folder and an empty home folder ran ``make signoff
METAL_SIGNOFF_ARGS=--record`` and then ``make handoff eco-handoff
fast-handoff lowpower-handoff spare-handoff metal-handoff``, both in the same
checkout, and the rows of ``egilsay_fm-metal`` committed in
``runs/signoff.csv`` are the ones that this sign-off wrote. Nothing else ran
in the checkout.

``make signoff`` rebuilt the layouts of release 1.0 (final DEF SHA-256
``0d87c1d3``, that of run 15), 1.1 (``b4226ced``, run 16), 1.2
(``46379894``, run 21), 1.3 (``0fac97e6``, run 30), 1.4 (``d18976e9``,
run 32) and 1.5 (``ef8e8ba8``, that of run 37) byte for byte, and exited 0
after 72 minutes 7 seconds (4,327 s) for the six releases with all the
project's checks and power breakdowns. After the layout of 1.0 (three
minutes) the two lanes ran side by side, each sign-off at eight jobs:

========================  ========  ========  ====================
sign-off                  start     end       lane
========================  ========  ========  ====================
``egilsay_fm``            01:59:11  02:19:15  first: 1.0, 1.2, 1.3
``egilsay_fm-fast``       02:23:47  02:41:55  first
``egilsay_fm-lowpower``   02:46:19  03:04:49  first
``egilsay_fm-eco``        02:01:08  02:20:11  second: 1.1, 1.4, 1.5
``egilsay_fm-spare``      02:25:15  02:43:38  second
``egilsay_fm-metal``      02:47:21  03:05:50  second
========================  ========  ========  ====================

Times are UTC on the day of the run; each lane then ran its release's own
checks, and both had ended at 03:08:21. The memory in use peaked at 33.7 GB
of 47 GB. For the first five and a half minutes the CI command ran beside
the release run in a checkout of its own, and was then stopped, so as not to
load the machine beyond its cores while two sign-offs ran; the time above
includes that. The hand-off of all six releases took 9 minutes 12 seconds
(552 s) and exited 0.

Two earlier starts gave no result and are stated here:

- At commit e537031, ``make signoff`` ran the releases under one
  ``make -j 2``. It failed after 44 seconds: the shared job server let the
  flow's own make run its ordered steps at once, and the two lanes could
  write the same stamps. Commit 9b4420e makes each lane a plain make of its
  own after the layout of 1.0, as the Makefile's sign-off section says.
- A first start at 9b4420e ended when the machine's processes were stopped,
  before any sign-off had finished. This run is its repeat from a fresh
  checkout.

.. code-block:: text

   SIGNOFF PASS egilsay_fm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-lowpower: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS egilsay_fm-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 214 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egilsay_fm-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: releases 1.0, 1.2 and 1.3 exit 0; releases 1.1, 1.4 and 1.5 exit 0

The sign-offs of 1.0 to 1.4 compared every figure with their records. The
sign-off of 1.5 ran with ``--record``, so its record check was not
applicable in this run; its figures equal those of run 37.

The frozen check of 1.5 against the routed DEF of 1.4: ports, pins, pin
order, outline, base layers, M8, V8 and M9 with 0 changes each; cells added
0, removed 0, resized 0, moved 0; nets rerouted 54. The goals: batch 3,389
cycles (at most 4,000), period 0.8 ns, setup +23.2 ps (at least +10 ps),
cell power 12.532 mW (at most 12.60), cell area 7,282.9 um2 (at most 7,283).

The change stage of 1.5 in this run, as in run 37:

.. code-block:: text

   metal_nets PASS: 18 ports bound, 19 cells in the change
   second look, round 1: 10 cells moved to another spare
   second look, round 2: 1 cells moved to another spare
   second look, round 3: 0 cells moved to another spare
   reader pins moved to new nets: 9
   nets rerouted: 52
   nets with antenna faults: 0
   router violations: 0 on nets, 0 between macros
   metal_wires: 54 nets with other wires, 19 new, 52 of the 52 touched, 2 others moved by the router: _00065_ net7993

The project's checks on the routed database of 1.5 (those of 1.0 to 1.4
gave the figures of runs 31 and 36):

.. code-block:: text

   eq: EQUIVALENT (exit 0), routed netlist against the 1.5 RTL, registers free, scan_en=0
   power_6_final PASS: full 12.268 mW, idle 1.164 mW (9.5%), quarter 4.514 mW (36.8%), constant 0.765 mW
   power_6_final PASS: full 12.888 mW, idle 1.164 mW (9.0%), quarter 4.487 mW (34.8%), constant 0.522 mW   (switch set, no goals)
   gating PASS: 98.9% of flops behind a clock gate (at least 90%), 120 ungated, on 6_final.odb
   vt_share PASS: SLVT 4268 of 40713 cells, 10.5% (at most 25%), on 6_final.odb
   scan_shift PASS: 16 chains, 11223 flops, 1554 cycles, 13657 bits compared
   reset_x PASS: no unknown control output in 215 clk and 74 hclk samples   (RTL and netlist)
   spares OPEN: reach on the pending list
   spare_fault PASS: the spare check failed on the planted input
   spare_used_fault PASS: the spare check failed on a used spare left off the list
   spare cells: 760 with their tie cells, full 3.04 uW, idle 0.87 uW, quarter 1.42 uW
   power_breakdown PASS: full 12.265 mW, idle 1.161 mW, quarter 4.511 mW

The sign-off's IR check: VDD 2.69% and VSS 2.76% (at most 3%), both at the
score SRAM. The spare check's items:

.. code-block:: text

   counts   680 spares and 80 tie cells in 40 modules, faults 0                                                  note: 14 kinds, 40 modules         pass
   area     modules 92.73 um2 (spares 89.23 um2, 1.23%) of 7282.86 um2 standard cells: 1.27%                     modules 1% to 2%                   pass
   reach    40094 cells of the function, farthest 80.8 um from the nearest unused spare of a kind, kinds beyond 12 at most 40 um, centres, Manhattan  FAIL, pending
   ties     1482 spare inputs on 80 nets of 80 tie cells, farthest load 3.3 um, faults 0                         own module, within 10 um           pass
   outputs  661 unused spare outputs, on a net 0                                                                 none on a net                      pass
   chains   78 unused spare flops, scan flops 0, reaching a port or the function 0                               no scan flop, none reaches out     pass
   used     19 spares of metal_used.txt, faults 0                                                                listed, joined in and out          pass
   fixed    680 spares and 80 tie cells, not fixed or not dont-touch 0                                           FIRM or LOCKED, dont-touch         pass
   start    760 cells against spares_3_3_place_gp.txt, changes 0                                                 same cell, place and orientation   pass

The spares used, as the spare check lists them (kind ``mux2`` is the
AO22 cell of the spare modules):

.. code-block:: text

   spare_09_nand2_0     u_ctrl_load        nand2     110.268   71.280
   spare_07_oai22_0     u_ctrl_next        oai22      88.992   71.280
   spare_09_flop_0      u_ctrl_bit         flop      110.214   70.740
   spare_09_nor2_0      u_sample_next      nor2      110.916   71.280
   spare_15_flop_1      u_sample           flop      164.754   72.630
   spare_05_nor2_1      u_read_high        nor2       67.068   77.220
   spare_09_nor2_1      u_read_low         nor2      111.240   71.280
   spare_07_nand2_1     u_read_mask        nand2      88.506   71.550
   spare_09_mux2_0      u_read_term        mux2      111.618   71.010
   spare_16_bufx4_0     u_sample_tiles01   bufx4     181.818   71.820
   spare_19_bufx4_0     u_sample_tiles23   bufx4     213.516   64.800
   spare_16_mux2_0      u_lane_0           mux2      183.546   71.550
   spare_15_mux2_0      u_lane_1           mux2      165.078   72.900
   spare_18_mux2_0      u_lane_2           mux2      205.092   82.620
   spare_13_mux2_0      u_lane_3           mux2      143.262   76.950
   spare_23_mux2_0      u_lane_4           mux2      241.272   48.870
   spare_22_mux2_0      u_lane_5           mux2      237.060   85.860
   spare_19_mux2_0      u_lane_6           mux2      215.244   64.530
   spare_21_mux2_0      u_lane_7           mux2      221.454   32.940

The hand-off of 1.5:

.. code-block:: text

   handoff_power: build/handoff/egilsay_fm_power.rst, full 12.268 mW, idle 1.164 mW, quarter 4.514 mW, SRAMs 38.64 mW (specification 28 mW)
   egilsay_fm.v: 78 spare flops with their clock pins tied low, set apart from the unclocked registers
   egilsay_fm_ss.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 18.85 ps, worst hold 17.43 ps
   egilsay_fm_tt.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 156.05 ps, worst hold 8.49 ps
   egilsay_fm_ff.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 199.17 ps, worst hold 2.84 ps
   handoff PASS: 11 views, 733 port bits
   spare list: 760 cells in build/handoff/egilsay_fm_spares.txt   (19 marked used)
   LEF of 1.5 equals that of 1.0

The hand-offs of 1.0 to 1.4 each ended ``handoff PASS: 11 views, 733 port
bits``, and the LEFs of 1.1 to 1.4 equal that of 1.0. (The hand-off views'
worst figures come from the stand-alone SDC, whose port budgets differ from
the sign-off's, so they are not the sign-off's worst paths.)

Worst paths of 1.5 at sign-off, three a check and mode
(``make release-paths SIGNOFF_RUN=build/metal/signoff/egilsay_fm-metal``):

Worst setup paths
-----------------

=====  ==========  ======  ==========  ================================================  =====================================================
mode   slack (ps)  corner  group       start point                                       end point
=====  ==========  ======  ==========  ================================================  =====================================================
func   +23.2       SS      path delay  ``rst_n``                                         ``u_core_reset.sync_stage1$_DFF_P_/D``
func   +30.7       SS      clk         ``g_tile[1].u_tile.u_lane0.partial[70]$_DFF_P_``  ``g_tile[1].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
func   +35.5       SS      clk         ``g_tile[2].u_tile.u_lane1.partial[70]$_DFF_P_``  ``g_tile[2].u_tile.u_lane1.result_dist[7]$_DFF_P_/D``
shift  +6532.9     SS      path delay  ``rst_n``                                         ``u_core_reset.sync_stage1$_DFF_P_/D``
shift  +6628.0     SS      clk         ``mp_valid``                                      ``u_mp_port.u_main_gate.u_icg/ENA``
shift  +6630.4     SS      clk         ``kp_valid``                                      ``u_gather.g_slot[3].u_slot_gate.u_icg/ENA``
=====  ==========  ======  ==========  ================================================  =====================================================

Worst hold paths
----------------

=====  ==========  ======  =====  ====================================================  =======================================================
mode   slack (ps)  corner  group  start point                                           end point
=====  ==========  ======  =====  ====================================================  =======================================================
func   +3.1        FF      clk    ``g_tile[1].u_tile.u_lane1.result_slot[3]$_DFF_P_``   ``g_tile[1].u_tile.g_copy[1].orient[0]$_DFF_P_/SI``
func   +5.2        FF      clk    ``g_tile[2].u_tile.u_lane0.count_slot[8]$_DFF_P_``    ``g_tile[2].u_tile.u_lane1.count_valid$_DFF_P_/SI``
func   +5.4        FF      clk    ``g_tile[2].u_tile.u_lane1.kp_operand[134]$_DFF_P_``  ``g_tile[2].u_tile.u_lane1.kp_operand[128]$_DFF_P_/SI``
shift  +3.1        FF      clk    ``g_tile[1].u_tile.u_lane1.result_slot[3]$_DFF_P_``   ``g_tile[1].u_tile.g_copy[1].orient[0]$_DFF_P_/SI``
shift  +5.2        FF      clk    ``g_tile[2].u_tile.u_lane0.count_slot[8]$_DFF_P_``    ``g_tile[2].u_tile.u_lane1.count_valid$_DFF_P_/SI``
shift  +5.4        FF      clk    ``g_tile[2].u_tile.u_lane1.kp_operand[134]$_DFF_P_``  ``g_tile[2].u_tile.u_lane1.kp_operand[128]$_DFF_P_/SI``
=====  ==========  ======  =====  ====================================================  =======================================================

None of these paths ends at a register that the change reaches (listed
below). The worst hold path is that of 1.4 (+3.5 ps there), on the scan
input of a tile copy's orientation register, whose neighbourhood the new
wires cross.

Paths through the changed nets
------------------------------

Every net that the change made or joined ends at one of the registers
below: the two new flops, read data bit 1 (through the read-back), the
eight lanes' ``operand_valid`` and the four tiles' ``unit_enable`` (through
each lane's window term). The worst path into each, on the hand-off netlist
and stand-alone SDC with the sign-off's extraction (``make path-slack
SIGNOFF_RUN=build/metal/signoff/egilsay_fm-metal
BOUNDARY_VIEWS=build/metal/handoff PATH_PINS=...``, at SS for setup, and
with ``PATH_CORNER=ff PATH_CHECK=min`` for hold), in the func mode:

=================================================  =================================================  ==========  =================================================  ========
end point                                          worst setup start point at SS                      setup (ps)  worst hold start point at FF                       hold (ps)
=================================================  =================================================  ==========  =================================================  ========
``spare_09_flop_0/D`` (``CTRL.ORIENT_OFF``)        ``u_host.u_crossing.access_address[5]``            +276.2      ``spare_09_flop_0`` (its own hold loop)            +37.1
``spare_15_flop_1/D`` (the batch's sample)         ``spare_09_flop_0``                                +570.6      ``spare_09_flop_0``                                +46.7
``u_host.u_regs.read_data[1]``                     ``u_host.u_crossing.access_address[1]``            +249.2      ``u_host.u_regs.read_data[1]``                     +38.1
``g_tile[0].u_tile.u_lane0.operand_valid``         ``g_tile[0].u_tile.kp_orient[0]``                  +278.8      ``g_tile[0].u_tile.grant[0]``                      +36.9
``g_tile[0].u_tile.u_lane1.operand_valid``         ``g_tile[0].u_tile.kp_orient[0]``                  +262.9      ``g_tile[0].u_tile.grant[1]``                      +28.7
``g_tile[0].u_tile.unit_enable``                   ``g_tile[0].u_tile.kp_orient[0]``                  +258.1      ``g_tile[0].u_tile.grant[1]``                      +58.3
``g_tile[1].u_tile.u_lane0.operand_valid``         ``g_tile[1].u_tile.kp_orient[0]``                  +259.3      ``g_tile[1].u_tile.g_copy[0].level[1]``            +58.8
``g_tile[1].u_tile.u_lane1.operand_valid``         ``g_tile[1].u_tile.g_copy[1].orient[0]``           +231.7      ``g_tile[1].u_tile.g_copy[1].level[1]``            +57.9
``g_tile[1].u_tile.unit_enable``                   ``g_tile[1].u_tile.kp_orient[0]``                  +254.1      ``g_tile[1].u_tile.u_lane0.operand_valid``         +37.7
``g_tile[2].u_tile.u_lane0.operand_valid``         ``g_tile[2].u_tile.kp_orient[0]``                  +227.6      ``g_tile[2].u_tile.g_copy[0].level[1]``            +61.3
``g_tile[2].u_tile.u_lane1.operand_valid``         ``g_tile[2].u_tile.kp_orient[0]``                  +171.2      ``g_tile[2].u_tile.g_copy[1].level[1]``            +60.3
``g_tile[2].u_tile.unit_enable``                   ``g_tile[2].u_tile.kp_orient[0]``                  +188.4      ``g_tile[2].u_tile.u_lane0.count_valid``           +55.7
``g_tile[3].u_tile.u_lane0.operand_valid``         ``g_tile[3].u_tile.kp_orient[1]``                  +161.4      ``g_tile[3].u_tile.grant[0]``                      +45.3
``g_tile[3].u_tile.u_lane1.operand_valid``         ``g_tile[3].u_tile.kp_orient[1]``                  +184.4      ``g_tile[3].u_tile.grant[1]``                      +41.3
``g_tile[3].u_tile.unit_enable``                   ``g_tile[3].u_tile.kp_orient[1]``                  +150.3      ``g_tile[3].u_tile.u_lane0.operand_valid``         +41.6
=================================================  =================================================  ==========  =================================================  ========

The register names drop the synthesis suffix (``$_DFF_P_``, or
``$_DFFE_PP_`` for read data) and the pin. The stand-alone SDC times the
func mode; the shift mode's worst paths at sign-off are those in the tables
above. The new flops are not scan flops, so no scan path runs into them.

At the block's boundary on the hand-off views of 1.5 (``make boundary-slack
BOUNDARY_VIEWS=build/metal/handoff``), hold from the inputs is at least
+20.1 ps at FF (``scan_in[15]``) and setup from the inputs at least
+63.7 ps at SS (``rst_n``), as in run 37.
