18 Speed grade: the 1.0 flow at 800 ps
======================================

The first run of the speed grade (release 1.2): the function of release 1.1
(the RTL with ``eco/maxdist.patch``), synthesized and laid out from scratch
with the settings of release 1.0, the core clock at 800 ps in the
constraints and the design file, and the hold repair margin at 0 in place of
-0.1 ps. Eight threads, synthesis to GDS in 5 minutes.

Synthesis at 800 ps gave 33,508 standard cells (11,214 flops), and its own
estimate of the layout put the ratio-test path at +14.6 ps and the lane
result at +16.2 ps.

.. list-table:: The flow's own timing, SS setup and FF hold, 5% OCV, 27/8 ps uncertainty
   :header-rows: 1

   * - stage
     - setup, ``scan_en`` free
     - setup, ``scan_en`` at 0
     - hold
     - cells, buffers, SLVT
   * - placement, ideal clocks
     - -177.5 ps (TNS -18,479.5 ps)
     - not reported
     - -13.6 ps (SRAM inputs, before the tree)
     - not reported
   * - clock tree and repair
     - -135.6 ps (TNS -25,298.6 ps)
     - -39.7 ps (TNS -229.8 ps)
     - +4.0 ps
     - 39,817; 4,897; 5.8%
   * - global route and repair
     - -65.2 ps (TNS -4,137.9 ps)
     - -39.4 ps (TNS -100.7 ps)
     - +5.4 ps
     - 42,410; 7,508; 6.9%
   * - routed, extracted
     - -19.7 ps (TNS -67.7 ps)
     - -19.7 ps (TNS -34.5 ps)
     - +4.3 ps
     - 42,410; 7,508; 6.9%

The routed worst paths with ``scan_en`` at 0 were the ratio test
(``u_reduce.merged_slot[4]`` to ``upd_pass``, -19.7 ps) and the lane result
(``g_tile[2].u_tile.u_lane0.partial[70]`` to ``result_dist[7]``,
-14.8 ps).

Diagnosis. The flow leaves ``scan_en`` free, so that the shift paths get
hold repair at the functional clocks. Its setup paths, from the port with its
311 ps budget through the enable tree to the SE pins of 11,214 scan flops and
into the SRAM enables, are not functional: sign-off holds ``scan_en`` at 0 in
the functional mode and times the shift mode at 10 ns. At 888.9 ps they had
room; at 800 ps they were the worst paths of the design (-177.5 ps at the
SRAM ``ce_in`` pins after placement, -135.6 ps after the tree), and both
timing-driven placement and repair spent their effort on them. The
difference between the two columns is that effort: after the tree the total
negative slack was 25,298.6 ps with ``scan_en`` free and 229.8 ps with it at
0, and repair stopped with the functional paths still failing.

Decision: the grade's flow excludes the setup paths from ``scan_en``
(``set_false_path -setup -from scan_en``, in the branch of the constraints
that only the flow reads; sign-off's modes are unchanged). Hold on the shift
paths is still repaired. Run 19.
