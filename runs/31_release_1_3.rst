31 Release 1.3
==============

The release run: a fresh checkout of commit 1087408 with an empty build
folder ran ``make signoff`` and then ``make handoff eco-handoff fast-handoff
lowpower-handoff`` at eight cores. The flow rebuilt the layouts of release
1.0 (final DEF SHA-256 ``0d87c1d3``, that of run 15), of release 1.1
(``b4226ced``, that of run 16), of release 1.2 (``46379894``, that of run
21) and of release 1.3 (``0fac97e6``, that of runs 29 and 30) byte for byte,
and each of the four sign-offs compared every figure with its record.
``make signoff`` took 146 minutes 40 seconds (8,800 s) for the four releases
with all the project's checks and the two power breakdowns, and exited 0.
The hand-off took 8 minutes 38 seconds for the four, and exited 0. The
commits after 1087408 change only records and documents.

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

   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS egilsay_fm-lowpower: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's checks on each routed database:

.. code-block:: text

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
   (1.2) reset_x PASS on the 1.1 RTL and its netlist
   (1.2) buffers PASS: 6814 buffers (BUF 2003, HB 4811), 0 without an origin, on 6_final.odb
   (1.3) eq: EQUIVALENT (exit 0), routed netlist against the 1.3 RTL, scan_en=0
   (1.3) power_6_final PASS: full 12.322 mW, idle 1.138 mW (9.2%), quarter 4.517 mW (36.7%), constant 0.777 mW
   (1.3) gating PASS: 99.6% of flops behind a clock gate (at least 90%), 42 ungated, on 6_final.odb
   (1.3) vt_share PASS: SLVT 3800 of 40346 cells, 9.4% (at most 25%), on 6_final.odb
   (1.3) scan_shift PASS: 16 chains, 11223 flops, 1554 cycles, 13657 bits compared
   (1.3) utilization REPORT: 54.4% (no target), on 2_floorplan.odb
   (1.3) reset_x PASS on the 1.3 RTL and its netlist
   (1.3) buffers PASS: 5247 buffers (BUF 2309, HB 2938), 0 without an origin, on 6_final.odb
   (1.3) power_breakdown PASS: full 12.318 mW, idle 1.134 mW, quarter 4.514 mW
   (1.2) power_breakdown PASS: full 14.129 mW, idle 1.604 mW, quarter 5.390 mW

   handoff PASS: 11 views, 733 port bits       (each of the four)
   LEF of 1.1 equals that of 1.0
   LEF of 1.2 equals that of 1.0
   LEF of 1.3 equals that of 1.0

The views of 1.3, in bytes: ``egilsay_fm.gds`` 93,146,544, ``.lef``
113,101, ``.v`` 5,194,631, ``.spef`` 75,300,175, ``_ss.lib``, ``_tt.lib``
and ``_ff.lib`` 1,871,605, 1,878,079 and 1,876,474, ``_ss.sdc``,
``_tt.sdc`` and ``_ff.sdc`` 5,940, 5,934 and 5,947, ``_power.rst`` 2,305.
The hand-off SDCs of 1.3 carry sign-off's hold uncertainty of 8 ps on both
clocks, not the layout-only 13 ps of ``hclk``.

Worst paths of release 1.3
--------------------------

``make release-paths SIGNOFF_RUN=build/lowpower/signoff/egilsay_fm-lowpower``
on this run's sign-off (equal to run 30's), slack in ps:

.. list-table:: Setup
   :header-rows: 1

   * - mode
     - slack
     - corner
     - group
     - start point
     - end point
   * - func
     - +36.9
     - SS
     - clk
     - ``g_tile[3].u_tile.u_lane1.partial[1]$_DFF_P_``
     - ``g_tile[3].u_tile.u_lane1.result_dist[7]$_DFF_P_/D``
   * - func
     - +38.1
     - SS
     - clk
     - ``g_tile[3].u_tile.u_lane0.partial[11]$_DFF_P_``
     - ``g_tile[3].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
   * - func
     - +40.8
     - SS
     - clk
     - ``g_tile[1].u_tile.u_lane0.partial[41]$_DFF_P_``
     - ``g_tile[1].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
   * - shift
     - +6567.9
     - SS
     - path delay
     - ``rst_n``
     - ``u_core_reset.sync_stage1$_DFF_P_/D``
   * - shift
     - +6630.0
     - SS
     - clk
     - ``kp_valid``
     - ``u_gather.g_slot[0].u_slot_gate.u_icg/ENA``
   * - shift
     - +6630.6
     - SS
     - clk
     - ``g_tile[3].u_tile.u_lane1.partial[26]$_DFF_P_``
     - ``scan_out[4]``

.. list-table:: Hold
   :header-rows: 1

   * - mode
     - slack
     - corner
     - group
     - start point
     - end point
   * - func
     - +3.4
     - FF
     - clk
     - ``g_tile[0].u_tile.g_copy[1].slot[5]$_DFF_P_``
     - ``g_tile[0].u_tile.u_lane1.operand_slot[5]$_DFF_P_/D``
   * - func
     - +4.3
     - FF
     - clk
     - ``g_tile[0].u_tile.g_copy[1].slot[2]$_DFF_P_``
     - ``g_tile[0].u_tile.u_lane1.operand_slot[2]$_DFF_P_/D``
   * - func
     - +5.2
     - TT
     - clk
     - ``g_tile[0].u_tile.u_lane0.count_slot[0]$_DFF_P_``
     - ``g_tile[1].u_tile.u_lane0.result_slot[6]$_DFF_P_/SI``
   * - shift
     - +3.4
     - FF
     - clk
     - ``g_tile[0].u_tile.g_copy[1].slot[5]$_DFF_P_``
     - ``g_tile[0].u_tile.u_lane1.operand_slot[5]$_DFF_P_/D``
   * - shift
     - +4.3
     - FF
     - clk
     - ``g_tile[0].u_tile.g_copy[1].slot[2]$_DFF_P_``
     - ``g_tile[0].u_tile.u_lane1.operand_slot[2]$_DFF_P_/D``
   * - shift
     - +5.2
     - TT
     - clk
     - ``g_tile[0].u_tile.u_lane0.count_slot[0]$_DFF_P_``
     - ``g_tile[1].u_tile.u_lane0.result_slot[6]$_DFF_P_/SI``

The shift mode's clocks run at 10 ns, so its setup paths have the whole
period; its three worst hold paths are the functional mode's, at the same
slack.

Mutant survivors of release 1.3
-------------------------------

The sign-off's mutant run on 1.3's RTL caught 28 of 32 mutants (2
equivalent) and 18 of 20 control mutants. The survivors:

.. code-block:: text

   survivor 4 (all): rtl/fm_bank_ram.sv:37: g_tile[3].u_tile.u_bank1.macro_ce stuck at 1 in 'macro_ce & ~we', in the logic of g_tile[3].u_tile.u_bank1.read_pending
   survivor 11 (all): rtl/fm_cell_ram.sv:34: u_cell_ram.we stuck at 0 in '~we', in the logic of u_cell_ram.read_pending
   survivor 103 (control): rtl/fm_bank_ram.sv:36: g_tile[1].u_tile.u_bank1.read_pending stuck at 1
   survivor 107 (control): rtl/fm_gather.sv:270: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_gather.beat_hold

They are the four kinds that release 1.0 lists, for the reasons that the
testbench notes give (section Mutants). No mutant of the draw touched the
new broadcast marks, copy status, load strobes or tile enable, so no new
power-only survivor was seen; the draw does not show that none exists.
