36 Release 1.4
==============

The release run: a fresh checkout of commit 43ffa6b with an empty build
folder ran ``make signoff SPARE_SIGNOFF_ARGS=--record`` at eight cores. It
rebuilt the layouts of release 1.0 (final DEF SHA-256 ``0d87c1d3``, that of
run 15), 1.1 (``b4226ced``, run 16), 1.2 (``46379894``, run 21), 1.3
(``0fac97e6``, run 30) and 1.4 (``d18976e9``, that of run 32) byte for byte.
The sign-offs of 1.0 to 1.3 compared every figure with their records. The
sign-off of 1.4 ran with ``--record``, so its record check was not applicable
in that run. ``make signoff`` took 171 minutes 5 seconds (10,265 s) for the
five releases with all the project's checks and the three power breakdowns,
and exited 0.

Two things were done beside the run in the same checkout, and are stated
here because they were not part of ``make signoff`` itself:

- The layouts of 1.2, 1.3 and 1.4 were built by ``make fast lowpower spare``
  while the sign-off of 1.1 ran (944 s), and ``make signoff`` found them up
  to date. Their final DEFs are those listed above.
- After the sign-off of 1.4 had started, the checkout was brought forward to
  commit 593bb3e (the hand-off check's handling of the spare flops' tied
  clock pins, the 1.4 picture script and documents), and
  ``make handoff eco-handoff fast-handoff lowpower-handoff`` ran beside it
  (846 s, exit 0). ``make spare-handoff spare-picture`` followed (217 s,
  exit 0).

The hand-off target of 1.4 brings the copy up to date, which wrote the
checkout's ``runs/signoff.csv`` over the one that the recording sign-off had
written in the copy. A second whole sign-off of the same layout with
``--record`` then wrote the rows of ``egilsay_fm-spare`` that are committed.

.. code-block:: text

   SIGNOFF PASS egilsay_fm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS egilsay_fm-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS egilsay_fm-lowpower: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 284 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS egilsay_fm-spare: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The hand-off of 1.4:

.. code-block:: text

   egilsay_fm.v: 80 spare flops with their clock pins tied low, set apart from the unclocked registers
   egilsay_fm_ss.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 18.85 ps, worst hold 17.44 ps
   egilsay_fm_tt.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 156.09 ps, worst hold 9.06 ps
   egilsay_fm_ff.sdc: read clean with 13 libraries (20 library warnings), check_setup clean, worst setup 199.18 ps, worst hold 3.29 ps
   handoff PASS: 11 views, 733 port bits
   spare list: 760 cells in build/handoff/egilsay_fm_spares.txt
   LEF of 1.4 equals that of 1.0

The hand-offs of 1.0 to 1.3 each ended ``handoff PASS: 11 views, 733 port
bits``, and the LEFs of 1.1, 1.2 and 1.3 equal that of 1.0.

The project's checks on the routed database of 1.4 (those of 1.0 to 1.3
gave the figures of run 31):

.. code-block:: text

   eq: EQUIVALENT (exit 0), routed netlist with the spares against the RTL of 1.3, scan_en=0
   power_6_final OPEN: full 12.263 mW, idle 1.164 mW (9.5%), quarter 4.512 mW (36.8%), constant 0.765 mW
   idle, goal               1.164 mW     at most 1.160 mW FAIL, pending
   gating PASS: 98.9% of flops behind a clock gate (at least 90%), 122 ungated, on 6_final.odb
   vt_share PASS: SLVT 4268 of 40713 cells, 10.5% (at most 25%), on 6_final.odb
   scan_shift PASS: 16 chains, 11223 flops, 1554 cycles, 13657 bits compared
   utilization REPORT: 54.4% (no target), on 2_floorplan.odb
   reset_x PASS on the RTL and the netlist
   buffers PASS: 4926 buffers (BUF 2281, HB 2645), 0 without an origin, on 6_final.odb
   spares OPEN: reach on the pending list
   spare_fault PASS: the spare check failed on the planted input
   spare cells: 760 with their tie cells, full 0.87 uW, idle 0.87 uW, quarter 0.87 uW
   power_breakdown PASS: full 12.259 mW, idle 1.160 mW, quarter 4.509 mW

The spare check's items:

.. code-block:: text

   counts   680 spares and 80 tie cells in 40 modules, faults 0                                                  note: 14 kinds, 40 modules         pass
   area     modules 92.73 um2 (spares 89.23 um2, 1.23%) of 7282.86 um2 standard cells: 1.27%                     modules 1% to 2%                   pass
   reach    40094 cells of the function, farthest 40.9 um from the nearest spare of a kind, kinds beyond 12      at most 40 um, centres, Manhattan  FAIL, pending
   ties     1520 spare inputs on 80 nets of 80 tie cells, farthest load 3.3 um, faults 0                         own module, within 10 um           pass
   outputs  680 spare outputs, on a net 0                                                                        none on a net                      pass
   chains   80 spare flops, scan flops 0, reaching a port or the function 0                                      no scan flop, none reaches out     pass
   fixed    680 spares and 80 tie cells, not fixed or not dont-touch 0                                           FIRM or LOCKED, dont-touch         pass
   start    760 cells against spares_3_3_place_gp.txt, changes 0                                                 same cell, place and orientation   pass

The planted fault moved ``spare_05_flop_0/D`` onto the output net of a
function cell 0.38 um away; the ties and chains items failed on it.

Worst paths of 1.4 at sign-off, three a check and mode
(``make release-paths SIGNOFF_RUN=build/spare/signoff/egilsay_fm-spare``):

Worst setup paths
-----------------

=====  ==========  ======  ==========  ================================================  =====================================================
mode   slack (ps)  corner  group       start point                                       end point
=====  ==========  ======  ==========  ================================================  =====================================================
func   +23.3       SS      path delay  ``rst_n``                                         ``u_core_reset.sync_stage1$_DFF_P_/D``
func   +30.7       SS      clk         ``g_tile[1].u_tile.u_lane0.partial[70]$_DFF_P_``  ``g_tile[1].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
func   +35.5       SS      clk         ``g_tile[2].u_tile.u_lane1.partial[70]$_DFF_P_``  ``g_tile[2].u_tile.u_lane1.result_dist[7]$_DFF_P_/D``
shift  +6533.8     SS      path delay  ``rst_n``                                         ``u_core_reset.sync_stage1$_DFF_P_/D``
shift  +6628.8     SS      clk         ``mp_valid``                                      ``u_mp_port.u_main_gate.u_icg/ENA``
shift  +6629.8     SS      clk         ``g_tile[3].u_tile.u_lane1.partial[26]$_DFF_P_``  ``scan_out[4]``
=====  ==========  ======  ==========  ================================================  =====================================================

Worst hold paths
----------------

=====  ==========  ======  =====  ====================================================  =======================================================
mode   slack (ps)  corner  group  start point                                           end point
=====  ==========  ======  =====  ====================================================  =======================================================
func   +3.5        FF      clk    ``g_tile[1].u_tile.u_lane1.result_slot[3]$_DFF_P_``   ``g_tile[1].u_tile.g_copy[1].orient[0]$_DFF_P_/SI``
func   +5.2        FF      clk    ``g_tile[2].u_tile.u_lane0.count_slot[8]$_DFF_P_``    ``g_tile[2].u_tile.u_lane1.count_valid$_DFF_P_/SI``
func   +5.4        FF      clk    ``g_tile[2].u_tile.u_lane1.kp_operand[134]$_DFF_P_``  ``g_tile[2].u_tile.u_lane1.kp_operand[128]$_DFF_P_/SI``
shift  +3.5        FF      clk    ``g_tile[1].u_tile.u_lane1.result_slot[3]$_DFF_P_``   ``g_tile[1].u_tile.g_copy[1].orient[0]$_DFF_P_/SI``
shift  +5.2        FF      clk    ``g_tile[2].u_tile.u_lane0.count_slot[8]$_DFF_P_``    ``g_tile[2].u_tile.u_lane1.count_valid$_DFF_P_/SI``
shift  +5.4        FF      clk    ``g_tile[2].u_tile.u_lane1.kp_operand[134]$_DFF_P_``  ``g_tile[2].u_tile.u_lane1.kp_operand[128]$_DFF_P_/SI``
=====  ==========  ======  =====  ====================================================  =======================================================
