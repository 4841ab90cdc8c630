22 Release 1.2
==============

The release run: a fresh checkout of commit 21bc968 with an empty build
folder ran ``make signoff`` and then ``make handoff eco-handoff
fast-handoff`` at eight cores. The flow rebuilt the layouts of release 1.0
(final DEF SHA-256 ``0d87c1d3``, that of run 15), of release 1.1
(``b4226ced``, that of run 16) and of the speed grade (``46379894``, that of
run 21) byte for byte, and each of the three sign-offs compared every figure
with its record. ``make signoff`` took 110 minutes 9 seconds for the three
releases with all the project's checks, and exited 0. The hand-off took
9 minutes 51 seconds for the three, and exited 0. The commits after 21bc968 change only records and documents.

.. code-block:: text

   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS egilsay_fm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  rebuilt      1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS egilsay_fm-eco: 30 passed; not applicable: lock, antenna, levels, faults

   PASS  frozen       7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS egilsay_fm-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   (1.0) eq: EQUIVALENT (exit 0), routed netlist against the RTL, scan_en=0
   (1.0) power_6_final PASS: full 12.354 mW, idle 1.368 mW (11.1%), quarter 4.667 mW (37.8%), constant 0.737 mW
   (1.0) gating PASS: 99.4% of flops behind a clock gate (at least 90%), 62 ungated, on 6_final.odb
   (1.0) vt_share PASS: SLVT 3080 of 41082 cells, 7.5% (at most 25%), on 6_final.odb
   (1.0) scan_shift PASS: 16 chains, 11186 flops, 1550 cycles, 13630 bits compared
   (1.0) utilization PASS: 54.2% (target 54%, within 1 point), on 2_floorplan.odb
   (1.0) reset_x PASS on the RTL and the netlist
   (1.0) buffers PASS: 5771 buffers (BUF 2412, HB 3359), 0 without an origin, on 6_final.odb
   (1.1) eq: EQUIVALENT (exit 0), routed netlist against the patched RTL, scan_en=0
   (1.1) power_6_final PASS: full 12.377 mW, idle 1.374 mW (11.1%), quarter 4.678 mW (37.8%), constant 0.737 mW
   (1.1) gating PASS: 99.4% of flops behind a clock gate (at least 90%), 62 ungated, on 6_final.odb
   (1.1) vt_share PASS: SLVT 3166 of 41273 cells, 7.7% (at most 25%), on 6_final.odb
   (1.1) scan_shift PASS: 16 chains, 11214 flops, 1584 cycles, 14146 bits compared
   (1.1) reset_x PASS on the patched RTL and its netlist
   (1.2) eq: EQUIVALENT (exit 0), routed netlist against the 1.1 RTL, scan_en=0
   (1.2) power_6_final PASS: full 14.133 mW, idle 1.608 mW (11.4%), quarter 5.393 mW (38.2%), constant 0.872 mW
   (1.2) gating PASS: 99.4% of flops behind a clock gate (at least 90%), 62 ungated, on 6_final.odb
   (1.2) vt_share PASS: SLVT 1420 of 41682 cells, 3.4% (at most 25%), on 6_final.odb
   (1.2) scan_shift PASS: 16 chains, 11214 flops, 1552 cycles, 13634 bits compared
   (1.2) utilization REPORT: 54.3% (no target), on 2_floorplan.odb
   (1.2) reset_x PASS on the RTL and the netlist
   (1.2) buffers PASS: 6814 buffers (BUF 2003, HB 4811), 0 without an origin, on 6_final.odb

.. code-block:: text

   (1.0) egilsay_fm_ss.sdc: check_setup clean, worst setup 69.90 ps, worst hold 15.30 ps
   (1.0) handoff PASS: 11 views, 733 port bits
   (1.1) egilsay_fm_ss.sdc: check_setup clean, worst setup 66.19 ps, worst hold 15.30 ps
   (1.1) handoff PASS: 11 views, 733 port bits
   LEF of 1.1 equals that of 1.0
   (1.2) egilsay_fm_ss.sdc: check_setup clean, worst setup 22.57 ps, worst hold 20.38 ps
   (1.2) egilsay_fm_tt.sdc: check_setup clean, worst setup 158.34 ps, worst hold 15.50 ps
   (1.2) egilsay_fm_ff.sdc: check_setup clean, worst setup 197.82 ps, worst hold 8.17 ps
   (1.2) handoff PASS: 11 views, 733 port bits
   LEF of 1.2 equals that of 1.0

The hand-off check now also fails on a negative worst slack in any corner;
the views of all three releases passed it.

The power check of 1.2 printed its constant budget as "at most 1.2 mW", the
grade's 1.21 mW at one decimal. The change of 1.1 gets no utilization or
buffer report, since it keeps the floorplan of 1.0 and its edit is not a
stage of the flow.

Worst paths of release 1.2 at sign-off
--------------------------------------

From ``make release-paths SIGNOFF_RUN=build/fast/signoff/egilsay_fm-fast``.
Those of 1.0 and 1.1 came out equal, path for path and figure for figure, to
the tables of run 17.

Worst setup paths
~~~~~~~~~~~~~~~~~

=====  ==========  ======  ==========  ===============================================  =====================================================
mode   slack (ps)  corner  group       start point                                      end point
=====  ==========  ======  ==========  ===============================================  =====================================================
func   +29.1       SS      clk         ``u_reduce.merged_dist[7]$_DFF_P_``              ``u_reduce.upd_pass$_DFF_P_/D``
func   +32.8       SS      clk         ``u_gather.kp_head[0]$_DFFE_PP_``                ``u_gather.g_lane[0].level[2]$_DFF_P_/D``
func   +35.3       SS      clk         ``g_tile[0].u_tile.u_lane0.partial[7]$_DFF_P_``  ``g_tile[0].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
shift  +6583.6     SS      path delay  ``rst_n``                                        ``u_core_reset.sync_stage1$_DFF_P_/D``
shift  +6635.3     SS      clk         ``kp_valid``                                     ``u_gather.g_slot[3].u_slot_gate.u_icg/ENA``
shift  +6642.7     SS      clk         ``kp_valid``                                     ``u_gather.g_slot[2].u_slot_gate.u_icg/ENA``
=====  ==========  ======  ==========  ===============================================  =====================================================

Worst hold paths
~~~~~~~~~~~~~~~~

=====  ==========  ======  =====  =========================================  ==================================================
mode   slack (ps)  corner  group  start point                                end point
=====  ==========  ======  =====  =========================================  ==================================================
func   +5.9        FF      hclk   ``scan_in[15]``                            ``u_host.u_crossing.access_address[1]$_DFF_P_/SI``
func   +8.1        FF      clk    ``g_tile[2].u_tile.kp_desc[76]$_DFF_P_``   ``g_tile[2].u_tile.kp_desc[78]$_DFF_P_/SI``
func   +8.4        FF      clk    ``g_tile[2].u_tile.kp_desc[129]$_DFF_P_``  ``g_tile[2].u_tile.kp_desc[166]$_DFF_P_/SI``
shift  +5.9        FF      hclk   ``scan_in[15]``                            ``u_host.u_crossing.access_address[1]$_DFF_P_/SI``
shift  +8.1        FF      clk    ``g_tile[2].u_tile.kp_desc[76]$_DFF_P_``   ``g_tile[2].u_tile.kp_desc[78]$_DFF_P_/SI``
shift  +8.4        FF      clk    ``g_tile[2].u_tile.kp_desc[129]$_DFF_P_``  ``g_tile[2].u_tile.kp_desc[166]$_DFF_P_/SI``
=====  ==========  ======  =====  =========================================  ==================================================

The three path families that were within 3 ps of each other at 1.125 GHz
are again the worst setup paths of the grade, within 6.2 ps of each other.
The worst hold path is a scan input on ``hclk``; the AHB bus inputs keep at
least +14.0 ps.

Not checked
-----------

- Each sign-off ran at its default seed of the DRC windows; other windows
  were not drawn.
- The IR drop with the SRAM estimates scaled to 1.25 GHz is a calculation
  (the speed grade note), not a run of the solver.
