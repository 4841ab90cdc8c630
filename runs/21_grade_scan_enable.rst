21 Speed grade: only the scan-enable pins left out
==================================================

Run 20's hand-off showed that the flow had left the functional paths from
``scan_en`` (into the SRAM enables and the always-open clock gates)
unrepaired. In this run the flow leaves out only the setup paths from
``scan_en`` into the ``SE`` pins of the scan flops and clock gates: the
constraints of the grade name the pins that exist when they are read, and
the grade's floorplan hook adds the pins of the scan flops that it swaps in,
before the floorplan writes its constraints for the later stages. Every
other setting is that of run 20. Synthesis, which reads the same
constraints, gave 33,271 standard cells (33,372 in run 20). ``make fast``
built it in ``build/fast/tree`` from ``fast/grade.patch``, byte for byte
equal to the experiment that tried it first (final DEF SHA-256
``46379894``).

.. list-table:: The flow's own timing, ``scan_en`` at 0 (placement: ``scan_en`` free)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells, buffers, SLVT
   * - placement, ideal clocks
     - +16.7 ps
     - -13.1 ps (SRAM inputs, before the tree)
     - not reported
   * - clock tree and repair
     - +11.8 ps
     - +4.9 ps
     - 39,023; 4,135; 4.5%
   * - global route and repair
     - +16.2 ps
     - -1.3 ps (one endpoint)
     - 41,682; 6,814; 3.4%
   * - routed, extracted
     - +20.0 ps (``scan_en`` free: +22.3 ps)
     - +5.3 ps
     - 41,682; 6,814; 3.4%

With the enable paths repaired again, the flow ends 10 ps better in setup
than run 20 and with 1,069 fewer buffers, 868 fewer cells and less than
half the SLVT cells. The placement differs from run 20's from synthesis on,
since the netlist differs, so the gain is not the exception's alone.

Sign-off (``signoff run signoff/egilsay_fm_fast.toml --record`` in
``build/fast/tree``, 35 min 21 s at eight jobs beside a CI run), then the
project's checks in the same copy:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egilsay_fm-fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   eq: EQUIVALENT (exit 0), routed netlist against the 1.1 RTL, scan_en=0
   power_6_final PASS: full 14.133 mW, idle 1.608 mW (11.4%), quarter 5.393 mW (38.2%), constant 0.872 mW
   gating PASS: 99.4% of flops behind a clock gate (at least 90%), 62 ungated, on 6_final.odb
   vt_share PASS: SLVT 1420 of 41682 cells, 3.4% (at most 25%), on 6_final.odb
   utilization REPORT: 54.3% (no target), on 2_floorplan.odb
   scan_shift PASS: 16 chains, 11214 flops, 1552 cycles, 13634 bits compared
   reset_x PASS on the RTL and the netlist
   buffers PASS: 6814 buffers (BUF 2003, HB 4811), 0 without an origin, on 6_final.odb

The buffer report failed at first on one buffer without an origin,
``max_cap7764``: repair of the maximum capacitance after global routing
names its buffers so, and the 1.0 layout had none. Its rule table now counts
them as design repair, and the report passed.

The power check ran with the 1.0 budget of 1.13 mW, which it printed. The
grade's budget from these figures is 0.2 x 14.133 - 1.608 = 1.219 mW, kept
as 1.21 mW in the grade's power script (the speed grade note, section Power).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +29.1 ps ratio test, +32.8 ps gather issue, +35.3 ps lane result
   * - hold at FF
     - +5.9 ps, ``scan_in[15]`` into a scan input of the crossing
   * - hold at FF by boundary
     - input to register +5.9 ps, register to output +43.2 ps, register to
       register +8.1 ps; AHB bus inputs at least +14.0 ps (``hwdata[4]``)
   * - ``rst_n`` into its synchronizer at SS
     - +72.8 ps
   * - static IR drop
     - VDD 2.72%, VSS 2.79% (19.5 mV), with 81.0 mW in all
   * - clock insertion of ``clk`` at SS, TT, FF; skew; slew
     - 297.4, 236.3, 204.5 ps; 34.9 ps; 31.2 ps; port registers within
       14.3 ps of the mean
   * - mean insertion of ``hclk`` at SS, TT, FF
     - 122.4, 94.1, 78.7 ps
   * - cells at synthesis, placed; cell area
     - 33,271, 41,743; 7,357.0 um2
   * - mutants
     - 28 of 30, 18 of 20 in control, the four survivors of 1.0 and 1.1
   * - bench
     - 16 of 16 items, workload 3,389 cycles

The worst paths of each mode are in the release record (run 22).
