egilsay_fm project checks
=========================

egilsay_fm has targets for power, clock gating, the Vt mix, the starting
utilization and the state after reset that the sign-off command does not
measure. We check each of them with a short script of our own. Every check
prints one PASS or FAIL line with its figure, and fails the make on a miss
and on any input that it cannot read, so a check that cannot run fails too.
``make own-checks`` runs all five, whatever the outcome of each, and ends with
the list of those that failed. The scan chains, which sign-off does not
trace either, have a check of their own in ``make scan-shift``. The commands
of the simulator, synthesis and layout tools that the checks call are kept in
``tools/checks.mk``, ``tools/scan.mk`` and the scripts beside them, and the
results go to ``build/checks/``.

.. list-table:: Results on the routed design (run 14) and the placed one (run 02)
   :header-rows: 1

   * - target
     - figure
     - limit
     - routed
     - placed
     - result
   * - ``power``
     - idle over full load
     - at most 15%
     - 11.1%
     - 4.5%
     - pass
   * -
     - quarter over full load
     - at most 40%
     - 37.8%
     - 33.6%
     - pass
   * -
     - constant match power
     - at most 1.13 mW
     - 0.74 mW
     - 0.63 mW
     - pass
   * - ``gating``
     - flops behind a clock gate
     - at least 90%
     - 99.4%
     - 99.4%
     - pass
   * - ``vt-share``
     - SLVT cells
     - at most 25%
     - 7.5%
     - 5.5%
     - pass
   * - ``utilization``
     - standard cells, taps and macros over the core, at the floorplan
     - 54%, within 1 point
     -
     - 54.2%
     - pass
   * - ``reset-x``
     - unknown control outputs after reset, RTL and synthesized netlist
     - none
     -
     - none
     - pass
   * - ``scan-shift``
     - chains that shift end to end
     - all 16
     - 16
     - 16
     - pass

The routed power of run 14 is full load 12.35 mW, idle 1.37 mW and quarter
load 4.67 mW of standard cells at TT, with the extracted parasitics of the
final stage. Run 10, before the scan chains kept to clock-gate branches, had
12.86, 1.44 and 4.90 mW. The placed figures (9.07, 0.41 and 3.05 mW) had no
clock tree. In run 10, 1.23 mW of the idle power was in the buffers that the
layout added, almost all of it the clock tree above the unit gates, which runs
in every cycle. The constant match power comes mainly from the clock tree
below the unit gates and the gather. The SRAMs add 34.6 to 34.9 mW in every
window by their typical-only views, an estimate that the ratios leave out.

Power windows
-------------

The specification limits standard-cell power at idle to 15% and at quarter
load to 40% of the power at full load. The three windows come from the
workload run of the testbench (``+test=workload``), which prints their start
and end as ``FIGURE`` lines:

- full: the match phase of the sustained batch, keypoints back to back
- idle: 2,000 cycles with both clocks running and no traffic
- quarter: the match phase of a batch with one keypoint every 16 cycles

``make power-place`` measures them on the placed database, and
``make power POWER_STAGE=6_final`` does the same on the routed one. The
steps are:

- The netlist is written from the stage's database, without taps and
  fillers.
- The testbench runs unchanged in the four-state simulator with this netlist
  as its DUT. The cells take the models that synthesis writes from the
  Liberty files, the SRAMs take their behavioural models in ``sim/models``,
  and the clock gates take the ICGx1 model there, copied under the name of
  any other gate cell that the netlist holds. The bench holds ``scan_en`` and
  ``scan_in`` at 0. The value-change dump comes from an option of the
  simulator, since the bench writes no files. The run must end with
  ``BENCH PASS``.
- ``scripts/vcd_windows.py`` reads the dump once and writes one SAIF file per
  window, with every pin listed under its instance.
- ``flow/scripts/power_windows.tcl`` reads the typical libraries, the
  database and its constraints with ``scan_en`` at 0, takes the parasitics
  from a SPEF beside the database or else estimates them from the placement,
  and reports power for each window. Standard-cell power is the total less
  the macro row (internal, switching and leakage).

Before the clock tree is built, the ``clk`` and ``hclk`` ports drive the
clock gates and the free-running flops directly, and the switching of a
port's net belongs to no cell. We therefore add C x V^2 / T for each clock
port (0.70 V, the full net capacitance, the clock period) to every window.
The estimate gives these ideal nets no wire, so the figure holds only their
pin loads. Once the tree is built the port drives one buffer and the addition
becomes small.

Quarter load also bounds the power that does not scale with keypoints during
the match phase (M): the clock below the unit gates, the pins of the fine
gates and the flops without a fine enable. With a linear model, quarter load
is idle + M + 0.25 x (full - idle - M), so
M = (quarter - idle - 0.25 x (full - idle)) / 0.75. Quarter load stays
within 40% while M is below 0.2 x full - idle. The plan's 7 mW at full load
and 1 mW at idle gave a first budget of 0.4 mW. The routed figures of run 10,
12.86 mW and 1.44 mW, give 1.13 mW by the same formula, and the
specification now holds M to that fixed figure (section Power).

The check also fails when fewer than 95% of the pins get an activity from a
window, so that names that do not match cannot pass as a quiet design.

A release can also set goals on the figures themselves, as pairs of a
figure (full, idle or quarter in mW, or a ratio) and its greatest value, in
``power_goals`` of ``flow/scripts/power_windows.tcl``. Release 1.3 sets
full load at most 13.43 mW, quarter load at most 5.12 mW, idle at most
1.608 mW and a quarter-load ratio of at most 38.2%; each goal is printed
with its bound and fails the check like a limit. Budgets in mW are printed
to two decimals with their unit.

.. list-table:: Placed database, parasitics estimated from placement, TT, mW
   :header-rows: 1

   * - window
     - cells
     - clock ports
     - total
     - share of full
     - macros (estimate)
   * - full
     - 8.836
     - 0.211
     - 9.047
     -
     - 34.9
   * - idle
     - 0.200
     - 0.211
     - 0.412
     - 4.5%
     - 34.6
   * - quarter
     - 2.818
     - 0.211
     - 3.030
     - 33.5%
     - 34.7

The constant match power M came to 0.61 mW here, against the first budget
of 0.4 mW. The report in ``build/checks/power_3_place/power.txt`` splits both idle
and M by instance prefix. These lines show where M comes from:

.. code-block:: text

   highest constant match power, mW          full      idle   quarter  constant
   u_gather                                0.6179    0.0040    0.2808    0.1643
   u_gather.u_unit_gate                    0.0873    0.0004    0.0873    0.0869
   (synthesized logic)                     1.8656    0.0387    0.5558    0.0805
   u_scoreboard.u_unit_gate                0.0400    0.0004    0.0400    0.0396
   u_scoreboard.u_drain                    0.0164    0.0002    0.0161    0.0158

Idle is led by the clock port nets (0.21 mW), leakage (0.10 mW in all) and
the free-running flops of ``u_ctrl`` and the crossing. Note these limits of
the figures:

- The placed database has no clock tree. The tree above the unit gates adds
  to idle and the branches below them add to M, so both figures will rise on
  the routed database.
- The SRAM views are typical only, so the macro figures are estimates. They
  are left out of every ratio. The specification gives 3 mW for each
  descriptor bank and 2 mW for each other SRAM (28 mW in all) for the IR
  analysis, while the views give about 34.7 mW, mostly internal power at the
  clock pins, which run free.
- The layout tool's own windowed VCD reader, given the same dump, reported
  3% more for full load and 2% more for quarter load than the SAIF files.

The whole check takes about 40 s with 4 threads: the netlist simulation of
the workload run 5 to 10 s, the cut of the 75 MB dump 35 s and the power
reports 10 s.

Power breakdown
---------------

``make power-breakdown POWER_STAGE=STAGE`` prices every cell of a stage at
TT in the three windows, from the activity that the power check left for
the same stage, and a second time with the flops' data pins and outputs held
still, which leaves the power of their clock pins. Each cell goes to a kind
(free and gated clock tree, clock gates, clock pins of flops, registers,
combinational logic, hold buffers, other buffers) and to a unit, by its
name or, for the cells that synthesis and layout name plainly, by the unit
that most of its loads belong to. The script does not compare its totals
with the power check's; on the routed layouts of 1.2 and 1.3 they equalled
the power check's cell totals (14.129 and 12.318 mW at full load, runs 23
and 30). The report is ``build/checks/breakdown_STAGE/breakdown.txt``. It is a record, not a
limit: release 1.3 was judged against it (the power-recovery note).

Clock gating
------------

At least 90% of the flops must sit behind a clock gate. ``make gating`` runs
``flow/scripts/check_gating.tcl`` on a database or a netlist
(``CHECK_DESIGN``, by default the placed database). From the clock pin of
every flop it walks up through buffers and inverters to the first clock gate
or to a port. It lists the flops that reach a port by module, and counts the
flops whose gate has its enable tied high, which are gated in name only.

On the placed database 11,118 of 11,181 flops (99.4%) are behind a gate. The
63 others are the reset synchronizers and the crossing's synchronizers (12),
the rest of the crossing (12), the phase controller (9), three flops in each
tile, one in each SRAM wrapper and a few in the AHB slave, gather, scoreboard
and reduction. Eleven gated flops sit behind gates with a tied enable. The
synthesized netlist gives the same figures.

SLVT share
----------

SLVT cells may be at most 25% of the standard cells. ``make vt-share`` runs
``flow/scripts/check_vt.tcl`` on the same input as the gating check and
counts the logic cells by the flavour suffix of their names (``_L``,
``_SL``), leaving out taps, fillers and macros. Synthesis maps to LVT only,
and the timing repair of placement brings 2,111 SLVT cells of 37,401 (5.6%).

Starting utilization
--------------------

The outline was set for a starting utilization of 54%, counting standard
cells, taps and macros over the core. ``make utilization`` runs
``flow/scripts/check_utilization.tcl`` on the floorplan of the current
netlist (``UTILIZATION_DESIGN``, by default ``2_floorplan.odb``, after the
scan swap and the taps). It passes within one point of 54%, because the
outline moves in steps of one row, about 0.35 points, and small netlist
changes move the figure as much again. The floorplan check of the flow
allows 50% to 60%, which is the window in which the outline itself still
serves.

.. list-table:: Floorplan of the current netlist (um2)
   :header-rows: 1

   * - standard cells
     - taps
     - macros
     - core
     - utilization
   * - 6,458.6
     - 108.4
     - 13,431.9
     - 36,937.6
     - 54.1%

Reset to known values
---------------------

No control output may be unknown once the resets have acted.
``tests/reset_x_tb.sv`` runs in the four-state simulator from an unknown
start. Every input is defined, and both resets are held for 12 ``clk``
cycles. From the fourth edge of each clock in reset onwards, ``kp_ready``,
``mp_ready`` and ``mr_valid`` are sampled on every falling edge of ``clk``,
``hreadyout`` and ``hresp`` on every falling edge of ``hclk``, and
``mr_data`` whenever ``mr_valid`` is high. After reset the bench reads RATIO
(12), writes and reads back CTRL, and runs an empty batch, whose single
record must be 0x8000_0000. An unknown sample or a wrong value is an error,
and the run must end with its PASS line.

``make reset-x`` runs the bench on the RTL and on the synthesized netlist
with the cell models. Both pass, with 215 ``clk`` and 74 ``hclk`` samples,
in under a second each.

The design's own assertions are switched off until the resets have acted.
Before that the output of each reset synchronizer is itself unknown, so an
assertion in the branch taken out of reset fails on the first two edges,
although nothing is wrong.

Scan shift
----------

The layout stitches 16 chains by location after the first global placement
and writes their order to ``build/flow/reports/scan_chains.tsv``. Chains 0 to
14 hold the ``clk`` flops and chain 15 the ``hclk`` flops. The SDFH scan flop
has only QN, so a bit that enters ``scan_in[i]`` leaves ``scan_out[i]`` after
L rising edges, inverted when the chain length L is odd.

``make scan-shift`` writes the netlist of the placed database (``SCAN_STAGE``,
by default ``3_place``) without taps and fillers, and runs
``tests/scan_shift_tb.sv`` on it in the four-state simulator with the same
cell and clock gate models as the power check. The steps are:

- The chain lengths and clocks are read from the stitch report and passed to
  the testbench as plusargs. The report must have its header, positions
  counting from 1 and one clock a chain, and it must name exactly the SDFH
  flops of the netlist, so that a flop left off every chain fails.
- The testbench holds ``scan_en`` at 1 and both resets inactive, and runs both
  clocks at 10 ns with ``hclk`` a quarter period behind ``clk``.
- All chains shift at once for 2 x 743 + 64 = 1,550 cycles (twice the
  longest chain and 64 more). A walking one over the 16 chains is applied
  while the longest chain fills, then random bits, so every chain carries
  data of its own.
- ``scan_out`` is sampled on each falling edge, and from cycle L onwards must
  equal the bit applied L cycles earlier, inverted when L is odd. Every chain
  is thus compared over at least L + 64 bits, and an unknown output is a
  miss.

A broken, shortened, reordered or crossed chain fails. For every failing
chain the testbench also matches its last 64 outputs against every
``scan_in`` of its clock at every depth up to one stage past the longest
chain, and names what the chain has become. Chains too long for that window
are reported as matching nothing.

.. list-table:: Placed database
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - flops
     - result
   * - 0 to 14
     - ``clk``
     - 742 or 743
     - 11,134
     - pass
   * - 15
     - ``hclk``
     - 52
     - 52
     - pass

After repair, 337 of the 11,186 SI pins are reached through buffers or a
pair of inverters, and the run shows that every chain keeps its polarity. The check takes 3 to 4 s, of which the simulation takes 1 to 2 s. The
simulation has no delays, so hold on the shift paths is left to the timing of
the shift mode at sign-off.

Another netlist is checked with ``SCAN_NETLIST``, and the results go to
``SCAN_OUT`` (by default ``build/checks/scan_shift``), for example::

    make scan-shift SCAN_NETLIST=path/to/netlist.v SCAN_OUT=path/to/run

Seen to fail
------------

Each check was run once on a bad input:

- ``power``: a stage without a database stops at once. A dump cut short, and
  a log without the idle lines, stop the SAIF step. SAIF files from the RTL
  run give activity to 0.5% of the pins and fail the annotation limit.
- ``power`` with goals: release 1.3's routed database with a full-load goal
  of 12.30 mW, under its 12.322 mW, fails the goal's row and the check.
- ``power-breakdown``: a stage whose power check has not run stops at once,
  and a cell list cut short stops the sorting script.
- ``gating``: the synthesized netlist with every clock gate replaced by a
  buffer gives 0.0%.
- ``vt-share``: the same netlist with every cell turned SLVT gives 100%.
- ``utilization``: the placed database gives 55.1%, and a missing database
  stops the script.
- ``reset-x``: the RTL with the reset of ``kp_ready`` removed gives 22
  unknown samples.
- ``scan-shift``: the placed netlist with the SI pins of flop 100 of chain 3
  and flop 400 of chain 9 swapped fails both chains, and chain 9 is named as
  ``scan_in[3]`` at 442 stages. The SI pins of two neighbours in chain 5
  swapped leave a chain of 741, and one SI tied low or left open fails its
  chain. A report that moves the last flop of chain 3 to chain 4 fails both
  chains, and a report cut short or missing stops before the simulation.
