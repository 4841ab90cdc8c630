17 Release 1.1
==============

The release run: a fresh checkout of commit cf4e63a with an empty build
folder ran ``make signoff`` and then ``make handoff eco-handoff`` at eight
cores. The flow rebuilt the layout of release 1.0 exactly (the final DEF is
byte for byte that of run 15), the change rebuilt the layout of run 16
exactly, and both sign-offs compared every figure with their records.
``make signoff`` took 72 minutes 18 seconds for both releases with all the
project's checks, and ``make handoff eco-handoff`` 6 minutes 13 seconds. The
commits after cf4e63a change only records and documents.

.. code-block:: text

   SIGNOFF PASS egilsay_fm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 289 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS egilsay_fm-eco: 30 passed; not applicable: lock, antenna, levels, faults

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

   (1.0) handoff PASS: 11 views, 733 port bits
   (1.1) egilsay_fm_ss.sdc: check_setup clean, worst setup 66.19 ps, worst hold 15.30 ps
   (1.1) egilsay_fm_tt.sdc: check_setup clean, worst setup 207.68 ps, worst hold 10.42 ps
   (1.1) egilsay_fm_ff.sdc: check_setup clean, worst setup 259.67 ps, worst hold 4.62 ps
   (1.1) handoff PASS: 11 views, 733 port bits
   LEF of 1.1 equals that of 1.0

A further sign-off of the change with the release bars
(``signoff run signoff/egilsay_fm_eco.toml --release``) on the same build
also passed, in 30 minutes:

.. code-block:: text

   SIGNOFF PASS egilsay_fm-eco: 30 passed; not applicable: lock, antenna, levels, faults

The ratio-test path into ``upd_pass`` at SS, from ``make path-slack`` on the
hand-off netlist and SDC with the sign-off's extraction, has +96.2 ps in 1.0
(from ``u_reduce.merged_dist[3]``) and +77.9 ps in 1.1 (from
``u_reduce.merged_slot[1]``). In 1.0 it was not the worst path; in 1.1 it is.

Worst paths at sign-off, release 1.0
------------------------------------

From ``make release-paths`` on the sign-off run of 1.0. The three worst
paths of each mode, each endpoint at the corner where it is worst.

Worst setup paths
~~~~~~~~~~~~~~~~~

=====  ==========  ======  ==========  ===============================================  =====================================================
mode   slack (ps)  corner  group       start point                                      end point
=====  ==========  ======  ==========  ===============================================  =====================================================
func   +80.2       SS      clk         ``g_tile[2].u_tile.u_lane0.partial[3]$_DFF_P_``  ``g_tile[2].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
func   +81.4       SS      clk         ``u_gather.kp_head[1]$_DFFE_PP_``                ``u_gather.issue_kp[6]$_DFFE_PP_/D``
func   +82.5       SS      clk         ``u_gather.kp_head[1]$_DFFE_PP_``                ``u_gather.issue_kp[4]$_DFFE_PP_/D``
shift  +6585.4     SS      path delay  ``rst_n``                                        ``u_core_reset.sync_stage1$_DFF_P_/D``
shift  +6601.8     SS      clk         ``u_binner.read_entry[8]$_DFF_P_``               ``scan_out[11]``
shift  +6603.1     SS      clk         ``g_tile[3].u_tile.u_lane1.partial[6]$_DFF_P_``  ``scan_out[2]``
=====  ==========  ======  ==========  ===============================================  =====================================================

Worst hold paths
~~~~~~~~~~~~~~~~

=====  ==========  ======  =====  ============  =========================================
mode   slack (ps)  corner  group  start point   end point
=====  ==========  ======  =====  ============  =========================================
func   +3.7        FF      hclk   ``hwrite``    ``u_host.u_slave.write$_DFFE_PP_/D``
func   +4.5        FF      hclk   ``haddr[4]``  ``u_host.u_slave.address[2]$_DFFE_PP_/D``
func   +4.6        FF      hclk   ``haddr[3]``  ``u_host.u_slave.address[1]$_DFFE_PP_/D``
shift  +3.7        FF      hclk   ``hwrite``    ``u_host.u_slave.write$_DFFE_PP_/D``
shift  +4.5        FF      hclk   ``haddr[4]``  ``u_host.u_slave.address[2]$_DFFE_PP_/D``
shift  +4.6        FF      hclk   ``haddr[3]``  ``u_host.u_slave.address[1]$_DFFE_PP_/D``
=====  ==========  ======  =====  ============  =========================================

Worst paths at sign-off, release 1.1
------------------------------------

From ``make release-paths SIGNOFF_RUN=build/eco/signoff/egilsay_fm-eco``.

Worst setup paths
~~~~~~~~~~~~~~~~~

=====  ==========  ======  ==========  ===============================================  =====================================================
mode   slack (ps)  corner  group       start point                                      end point
=====  ==========  ======  ==========  ===============================================  =====================================================
func   +77.9       SS      clk         ``u_reduce.merged_slot[1]$_DFF_P_``              ``u_reduce.upd_pass$_DFF_P_/D``
func   +80.2       SS      clk         ``g_tile[2].u_tile.u_lane0.partial[3]$_DFF_P_``  ``g_tile[2].u_tile.u_lane0.result_dist[7]$_DFF_P_/D``
func   +81.4       SS      clk         ``u_gather.kp_head[1]$_DFFE_PP_``                ``u_gather.issue_kp[6]$_DFFE_PP_/D``
shift  +6585.0     SS      path delay  ``rst_n``                                        ``u_core_reset.sync_stage1$_DFF_P_/D``
shift  +6587.6     SS      clk         ``u_binner.read_entry[8]$_DFF_P_``               ``scan_out[11]``
shift  +6603.6     SS      clk         ``g_tile[3].u_tile.u_lane1.partial[6]$_DFF_P_``  ``scan_out[2]``
=====  ==========  ======  ==========  ===============================================  =====================================================

Worst hold paths
~~~~~~~~~~~~~~~~

=====  ==========  ======  =====  ============  =========================================
mode   slack (ps)  corner  group  start point   end point
=====  ==========  ======  =====  ============  =========================================
func   +2.5        FF      hclk   ``hwrite``    ``u_host.u_slave.write$_DFFE_PP_/D``
func   +2.8        FF      hclk   ``haddr[4]``  ``u_host.u_slave.address[2]$_DFFE_PP_/D``
func   +3.5        FF      hclk   ``haddr[3]``  ``u_host.u_slave.address[1]$_DFFE_PP_/D``
shift  +2.5        FF      hclk   ``hwrite``    ``u_host.u_slave.write$_DFFE_PP_/D``
shift  +2.8        FF      hclk   ``haddr[4]``  ``u_host.u_slave.address[2]$_DFFE_PP_/D``
shift  +3.5        FF      hclk   ``haddr[3]``  ``u_host.u_slave.address[1]$_DFFE_PP_/D``
=====  ==========  ======  =====  ============  =========================================

The AHB inputs hold the least hold margin in both releases, and the change
took 1.2 ps of it (section Slack at the boundary of the integration notes).
The shift-mode setup path into ``scan_out[11]`` lost 14 ps, still 6.6 ns
within its budget.

Not checked
-----------

- The sign-off of each release ran at its default seed of the DRC windows
  (81 of the die's 405); other windows were not drawn.
- The release run did not redraw the layout picture, which shows release
  1.0.
