egilsay_fm integration views
============================

egilsay_fm is delivered as one flat ASAP7 block of 442.80 x 88.56 um with
ten SRAM macros inside it. Its views are written from the routed and
signed-off layout by ``make handoff`` into ``build/handoff``, which reads the
final stage and never reruns it. The same target runs the project's power and
gating checks on the final database and writes the power report beside the
views. The target fails unless every view below exists and is not empty, the
LEF has the block's size and a pin for each of the 733 port bits, each
Liberty has the cell ``egilsay_fm`` with every port and with ``clk`` and
``hclk`` marked as clocks, the power report has a figure for every window,
and each corner's SDC passes the timer check described below.

Release 1.1, which adds the distance limit ``MAXDIST`` by an ECO on the
routed layout of 1.0, has the same views, written and checked by
``make eco-handoff`` into ``build/eco/handoff``. Its LEF equals that of 1.0,
since outline, pins and blockages are kept, so the top's floorplan does not
change. The figures of this note are those of 1.0 unless they name 1.1;
where 1.1 differs, the ECO note gives both.

Release 1.2, the speed grade of 1.1 at 1.25 GHz (``clk`` at 800 ps), has
the same views, written and checked by ``make fast-handoff`` into
``build/fast/handoff``. It is placed and routed again from synthesis, with
the pins, outline and supply straps of 1.0, and its LEF equals that of 1.0,
so it drops into the same floorplan. Its timing models, SDCs and SPEF are
its own, and the top must take them whole rather than mix them with those
of 1.0 or 1.1. The sections below give the figures of 1.2 where they
differ, and the speed grade note gives the rest.

Release 1.3, the speed grade with its power recovered (the same function and
clocks as 1.2), has the same views, written and checked by
``make lowpower-handoff`` into ``build/lowpower/handoff``. It is placed and
routed again from synthesis with the pins, outline and supply straps of 1.0,
and its LEF equals that of 1.0. Its models, SDCs and SPEF are its own, as
for 1.2. The sections below give its figures where they differ, and the
power-recovery note gives the rest.

Release 1.4 is release 1.3 laid out again with 40 spare modules for
metal-only changes, with the same function, clocks, pins, outline and supply
straps. Its views are written and checked by ``make spare-handoff`` into
``build/spare/handoff``, its LEF equals that of 1.0, and its models, SDCs
and SPEF are its own. The hand-off adds ``egilsay_fm_spares.txt``, the spare
list written from the routed database by ``flow/scripts/write_spare_list.tcl``:
one line for each spare and tie cell, with its instance, kind, cell, Vt,
lower-left corner in um, orientation and module. The spare-cell note gives
the mix and how the spares are tied off.

A metal-only change on 1.4 takes spares from that list near the logic that
it changes. It disconnects the spare's inputs from their tie net, joins them
and the spare's output to the nets of the fix, and routes those nets again
on M1 to M7. Cells and their places, base layers, fill and the supply straps
on M8, V8 and M9 stay as they are. The sign-off command's frozen check, with
``base_layers`` and the supply layers against the routed 1.4 layout, then
shows that only metal moved, and the spare check shows which spares were
taken.

Release 1.5 is such a change on the routed 1.4 database: the orientation
switch ``CTRL.ORIENT_OFF`` (bit [1], reset 0), wired from 19 spares and
routed on M2 to M7, with no cell added, moved or resized. Its views are
written and checked by ``make metal-handoff`` into ``build/metal/handoff``,
its LEF equals that of 1.0, and its models, SDCs and SPEF are its own. Its
spare list ends each line with ``used:`` and the cell of the change for a
spare that the change took, or ``free``, and the free spares remain for a
later change. The switch changes no port, pin, record format, latency or
throughput. A write to ``CTRL`` sets both bits, so driver code written for
the earlier releases must write bit 1 as 0 to keep the orientation test, and
code that turns the test off while batches run writes 0x3 rather than 0x2.
The metal-change note gives the logic, the spares used and the figures.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
   * - ``egilsay_fm.gds``
     - the final GDS, SRAM stubs included
     - all
   * - ``egilsay_fm.lef``
     - abstract of the routed block, with every layer in use blocked over the
       die
     - all
   * - ``egilsay_fm.v``
     - the final netlist, without taps and fillers
     - all
   * - ``egilsay_fm.spef``
     - the parasitics that the final stage extracted
     - all
   * - ``egilsay_fm_ss.lib``
     - timing model
     - SS, 0.63 V, 100 C
   * - ``egilsay_fm_tt.lib``
     - timing model
     - TT
   * - ``egilsay_fm_ff.lib``
     - timing model
     - FF
   * - ``egilsay_fm_ss.sdc``
     - functional constraints, budgets counted from the SS clock arrival
     - SS
   * - ``egilsay_fm_tt.sdc``
     - functional constraints, budgets counted from the TT clock arrival
     - TT
   * - ``egilsay_fm_ff.sdc``
     - functional constraints, budgets counted from the FF clock arrival
     - FF
   * - ``egilsay_fm_power.rst``
     - power of the final database in the three workload windows
     - TT

Each timing model is written in a session of its own with only that corner's
libraries loaded. With several corners in one session, every model got the
slow clock-to-output, which hides hold at the top. The SRAMs have a typical
view only, and it serves all three corners with twice the derate of the
standard cells.

The models are written from the final stage's constraints with every
``set_driving_cell`` taken out, because the model counts the driver of a
clock port into every arc (about 25 ps on ASAP7). The top must therefore give
the block's ports its own drivers. Exceptions with ``-to`` are left out of the
models, so the crossings between ``clk`` and ``hclk`` inside the block are
timed there as ordinary paths, which is tighter than the block's own
constraints.

Pins
----

Every signal pin is a 0.024 by 0.084 um shape at the die edge, on M4 on the west
edge and on M5 on the north and south edges. The keypoint port faces the
feature extractor on the north edge, and the map-point and match-record
ports face the DSP on the south edge, both over the spine between the SRAM
columns. The east edge has no pin. Offsets count from the die's lower left
corner.

.. list-table:: Pins of the routed layout (run 14)
   :header-rows: 1

   * - pins
     - edge, layer
     - offset range (um)
   * - ``kp_valid``, ``kp_ready``, ``kp_data[287:0]``
     - north, M5
     - x 192.68 to 266.51
   * - ``mp_valid``, ``mp_ready``, ``mp_data[287:0]``
     - south, M5
     - x 192.68 to 266.51
   * - ``mr_valid``, ``mr_ready``, ``mr_data[31:0]``
     - south, M5
     - x 215.34 to 264.30
   * - ``clk``, ``hclk``
     - west, M4
     - y 47.15 and 47.24
   * - ``rst_n``, ``hresetn``, ``hsel``, ``hready``, ``hreadyout``,
       ``hresp``, ``hwrite``, ``haddr``, ``hsize``, ``hrdata``
     - west, M4
     - y 82.57 to 87.76
   * - ``htrans``, ``hwdata``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, M4
     - y 0.78 to 83.15

Clocks and port budgets
-----------------------

Both clocks enter at mid-height on the west edge and carry a propagated tree
inside the block. Sign-off measured the mean arrival of ``clk`` at the
registers 292.0 ps after the port at SS, 233.4 ps at TT and 202.8 ps at FF,
and of ``hclk`` 58.1, 44.6 and 37.2 ps (run 14). The insertion at SS spreads
over 29.5 ps, and the registers of the port paths lie within 13.3 ps of the
mean. The SRAM clock pins are 54 to 65 ps ahead of the register mean at SS.
The models carry the insertion delay in their arcs, so the top must not add
it a second time, and it balances its own registers of these ports to the
block's mean arrival.

In release 1.2 the mean arrival of ``clk`` is 297.4 ps at SS, 236.3 ps at TT
and 204.5 ps at FF, and of ``hclk`` 122.4, 94.1 and 78.7 ps; the registers
of the port paths lie within 14.3 ps of the mean (run 21). The top must
balance to these figures, not to those of 1.0.

In release 1.3 the mean arrival of ``clk`` is 309.6 ps at SS, 245.2 ps at TT
and 211.1 ps at FF, and of ``hclk`` 121.0, 92.2 and 76.8 ps (the hand-off
SDCs of run 30's layout). Its tree is built from smaller buffers, so these
arrivals are 12 ps (SS) later than those of 1.2, and the top balances to
them.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk``
     - 888.889 ps
     - 11,134 and the ten SRAMs
   * - ``hclk``
     - 2,500 ps
     - 52 on the AHB side

In release 1.2, ``clk`` runs at 800 ps and every other figure of the table is
unchanged. Release 1.3 has the clocks of 1.2; its scan chains hold 11,223
flops, 9 more than those of 1.1 and 1.2.

``clk`` and ``hclk`` are asynchronous. Every path between them ends in a
synchronizer or in data held by the handshake, and is bounded by one ``clk``
period without clock latency (888.9 ps, 800 ps in 1.2). ``rst_n`` is asynchronous too and enters only
the reset synchronizer.

The block was closed against these budgets, counted from the mean clock
arrival at the registers. Each input has a minimum delay of 0. Release 1.2
keeps the same budgets in ps, so the part of each core port path inside the
block is 88.9 ps shorter.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block, ps
   * - ``kp_valid``, ``kp_data``, ``kp_ready``
     - ``clk``
     - 311
   * - ``mp_valid``, ``mp_data``, ``mp_ready``
     - ``clk``
     - 356
   * - ``mr_valid``, ``mr_data``, ``mr_ready``
     - ``clk``
     - 400
   * - ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` 0 to 14
     - ``clk``
     - 311
   * - AHB ports (``hsel``, ``haddr`` to ``hresp``)
     - ``hclk``
     - 1,250
   * - ``hresetn``, ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 311

Inputs were driven by a BUFx4 (LVT). Outputs were loaded with 5 fF on the
``kp``, ``mp`` and ``mr`` ports and 10 fF on the AHB and scan outputs, and
every output leaves from a register.
Clock uncertainty is 27 ps for setup and 8 ps for hold, and the derate 5% on
cells and nets. Every input of ``kp_data``, ``mp_data`` and the AHB side was
padded for hold, so these inputs need data held well past the edge at the
block's pin, as the models show.

.. list-table:: From the models of run 14 at the smallest slew and load, ps
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk`` to ``kp_ready``, late
     - 420
     - 320
     - 266
   * - hold of ``kp_data[0]`` after ``clk``
     - 185
     - 161
     - 152

Slack at the boundary
---------------------

The block's worst hold path starts at a port, so the top should know the
margin at the boundary apart from the one inside. At sign-off the worst hold
at FF is +3.7 ps in release 1.0 and +2.5 ps in release 1.1, on ``hwrite``
into ``u_host.u_slave.write``. In release 1.2 it is +5.9 ps, on
``scan_in[15]`` into a scan input of the crossing, and the AHB bus inputs
keep at least +14.0 ps (``hwdata[4]``; ``hresetn`` +9.4 ps). In release 1.3
the worst hold path is inside, +3.4 ps from a tile's descriptor copy into a
lane's operand register; the inputs keep +8.3 ps (``kp_data[174]``) and the
AHB inputs +13.5 ps (``haddr[5]``). Up to release 1.1 the AHB inputs carried the least hold margin of
the block. The five new write-data flops of 1.1 load the clock net of the AHB
transfer gate, which delays the capture clock of that register by 1.2 ps.

.. list-table:: Worst hold slack at FF at sign-off, ps
   :header-rows: 1

   * - paths
     - 1.0 (run 15)
     - 1.1 (run 16)
     - 1.2 (run 21)
     - 1.3 (run 30)
   * - input to register
     - +3.7
     - +2.5
     - +5.9
     - +8.3
   * - register to output
     - +46.2
     - +47.1
     - +43.2
     - +40.8
   * - register to register
     - +5.1
     - +5.1
     - +8.1
     - +3.4

The same split on the hand-off views (netlist, SPEF and the stand-alone SDC
of each corner, in a plain timer session) comes from ``make boundary-slack``.
It reads the input side about 3 ps more optimistic for hold than sign-off
does, because the hand-off SDC counts the port budgets from the mean clock
arrival, while sign-off counts them from the arrival at a reference register
of each port group. The internal paths differ by the extraction alone (the
layout tool's in the views, sign-off's own at sign-off). The top should
therefore keep at least the sign-off figure as its hold margin at the AHB
inputs.

.. list-table:: Hand-off views of release 1.1, ``make boundary-slack BOUNDARY_VIEWS=build/eco/handoff``, ps
   :header-rows: 1

   * - paths
     - hold SS
     - hold TT
     - hold FF
     - setup SS
   * - input to register
     - +26.4
     - +14.8
     - +6.2
     - +105.6
   * - register to output
     - +92.1
     - +60.8
     - +39.8
     - +142.5
   * - register to register
     - +15.3
     - +10.4
     - +4.6
     - +66.2
   * - register to SRAM
     - +76.9
     - +46.1
     - +29.1
     - +154.9
   * - SRAM to register
     - +87.7
     - +107.4
     - +116.1
     - +618.6

.. list-table:: Hand-off views of release 1.2, ``make boundary-slack BOUNDARY_VIEWS=build/fast/handoff``, ps
   :header-rows: 1

   * - paths
     - hold SS
     - hold TT
     - hold FF
     - setup SS
   * - input to register
     - +32.7
     - +17.1
     - +10.7
     - +68.4
   * - input to SRAM (``scan_en`` into the SRAM enables)
     - +152.5
     - +101.4
     - +75.3
     - +85.1
   * - register to output
     - +75.3
     - +49.4
     - +34.5
     - +136.1
   * - register to register
     - +20.4
     - +15.5
     - +8.2
     - +22.6
   * - register to SRAM
     - +75.2
     - +38.9
     - +18.5
     - +114.5
   * - SRAM to register
     - +82.0
     - +98.0
     - +106.3
     - +533.4

As for 1.1, the views read the input side of 1.2 more optimistically for
hold than sign-off does (+10.7 ps against +5.9 ps at FF, on the same
``scan_in[15]`` path). ``scan_en`` is timed in the views as data into the
SRAM enables with its budget of 311 ps, as in 1.0, and meets it with 85 ps
to spare at SS.

.. list-table:: Hand-off views of release 1.3, ``make boundary-slack BOUNDARY_VIEWS=build/lowpower/handoff``, ps
   :header-rows: 1

   * - paths
     - hold SS
     - hold TT
     - hold FF
     - setup SS
   * - input to register
     - +43.6
     - +27.1
     - +17.2
     - +69.8
   * - input to SRAM (``scan_en`` into the SRAM enables)
     - +143.7
     - +96.3
     - +70.8
     - +70.5
   * - input to clock gate
     - +139.7
     - +98.6
     - +75.8
     - +95.1
   * - register to output
     - +74.7
     - +47.8
     - +31.8
     - +111.0
   * - register to register
     - +9.7
     - +7.9
     - +5.2
     - +25.9
   * - register to SRAM
     - +72.8
     - +41.6
     - +24.6
     - +115.5
   * - register to clock gate
     - +95.8
     - +69.2
     - +49.9
     - +95.2
   * - SRAM to register
     - +87.5
     - +106.5
     - +117.1
     - +537.7

The views read the inputs of 1.3 more optimistically for hold than sign-off
does (+17.2 ps against +8.3 ps at FF), as for 1.1 and 1.2, and the internal
paths within the difference of the two extractions (+5.2 ps against +3.4 ps
at FF; setup +25.9 ps against +36.9 ps at SS). The top should keep the
sign-off figures as its margins at the inputs.

Constraints
-----------

Each corner has an SDC of its own, which reads in a plain timer session with
``egilsay_fm.v``, ``egilsay_fm.spef`` and that corner's Liberty files (the
cells and the three SRAM views) and needs nothing else. The flow's
constraints are not handed off, since they source a procedure of the sign-off
installation and carry the flow's mode switches. Each SDC is generated from
the final stage's constraints in the session that writes the timing model of
its corner, after the model, and holds:

- both clocks with their uncertainty, propagated,
- ``scan_en`` held at 0 by case analysis on the ``SE`` pin of every scan flop
  and clock gate,
- the port budgets above as numbers, with the mean clock arrival added in,
- the input driver (BUFx4, LVT) and the output loads of the flow,
- the derates, 5% on cells and nets and 10% on the SRAMs,
- the crossing bounds and the ``rst_n`` exceptions, each with its reason as a
  comment.

The case analysis sits on the ``SE`` pins rather than on the port. From the
port the constant reaches the always-open clock gates, whose enable is the
inverted ``scan_en``, as a 1, and OpenSTA passes no rising edge through an
ASAP7 gate whose enable is held at 1, so their registers were left unclocked
(39 unconstrained endpoints at SS). The rest of the fan-out of ``scan_en``
is timed as data from the port, as in the flow.

An input delay is the mean arrival plus the budget, and an output delay the
budget less the mean arrival. The arrivals are measured in each corner's
session on the final stage's SPEF, which is the one handed off.

.. list-table:: Mean clock arrival at the registers, run 14, ps
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 289.3
     - 230.8
     - 200.1
   * - ``hclk``
     - 57.9
     - 44.4
     - 37.1

The flow's constraints count each budget from one register near the mean (a
reference pin) instead, and the timer then applies that register's late
arrival to setup and its early arrival to hold. At SS its late arrival is
22 ps after the mean, so inputs show 22 ps more setup slack with the hand-off
SDC and outputs 22 ps less. We compared the two on the same paths in
OpenSTA, with the hand-off netlist and SPEF of run 10's layout:

.. list-table:: Port paths with each set of constraints, slack in ps
   :header-rows: 1

   * - path
     - flow's constraints
     - hand-off SDC
   * - SS setup, ``mr_ready`` input
     - 69.67
     - 91.84
   * - SS setup, ``mp_ready`` output
     - 194.70
     - 172.53
   * - FF hold, ``haddr[6]`` input
     - 2.94
     - 7.89

The check reads each SDC in OpenSTA (``sta``) after the corner's libraries,
the netlist and the SPEF, and runs ``check_setup``. It fails on a read error,
on any warning after the libraries are read, on an object query that returns
nothing, and on anything that ``check_setup`` reports (unconstrained
endpoints, unclocked registers, ports without a delay). The ASAP7 libraries
give 20 warnings of their own (a timing group from an output port), which are
only counted.

.. list-table:: Worst slack in the timer check, run 14, ps
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - 69.90
     - 15.30
   * - TT
     - 207.73
     - 10.42
   * - FF
     - 259.72
     - 4.62

The shift mode is in ``constraints/egilsay_fm_shift.sdc`` and is not part of
the hand-off.

Supply and routing blockage
---------------------------

The block has one supply, VDD at 0.7 V, and VSS. Its supply pins are the
M9 straps of its grid, 1.6 um wide and 84.26 um long (y 2.15 to 86.41), 20
for each rail at a pitch of 21.6 um:

.. list-table::
   :header-rows: 1

   * - rail
     - M9 strap centres, x (um)
     - M8 straps inside the block, y (um)
   * - VDD
     - 14.76 to 425.16, every 21.6
     - 8.76, 30.36, 51.96, 73.56
   * - VSS
     - 12.16 to 422.56, every 21.6
     - 6.16, 27.76, 49.36, 70.96

The M8 straps are 1.6 um wide and run the width of the core, and they join
the M9 pins to the M7, M6 and M5 straps below. They are the block's own and
are not pins. The top joins its grid to the M9 pins only, with M9 straps of
its own on the same centres or from a layer above.

The LEF obstructs M1 to M9 over the whole die, outside the pin shapes. The
block asks the top to route no signal over it on M1 to M7, where its own
signals run, and to keep M8 and M9 over the block for the supply straps
above. The signal pins lie on M4 and M5 at the edges (section Pins).

Static IR drop
--------------

Sign-off's static analysis at TT, with the 20 M9 pins of each rail as ideal
sources, the workload's standard-cell power and the specification's SRAM
power (3 mW for each descriptor bank, 2 mW for each other SRAM), gives
these drops inside the block (run 14):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - at
     - left to the top of the 3% limit
   * - VDD
     - 2.50% (17.5 mV)
     - the score memory
     - 0.50 points
   * - VSS
     - 2.57% (18.0 mV)
     - the score memory
     - 0.43 points

The limit of 3% per rail holds for the sum of the top's drop to the M9 pins
and the block's own, since the two add. The worst drop is at the score
memory, whose power is the specification's estimate, and the figure moves
with that estimate.

In release 1.2 the same analysis gives 2.72% on VDD and 2.79% (19.5 mV) on
VSS (run 21), which leaves 0.28 and 0.21 points to the top. The SRAM
estimates were stated for 1.125 GHz; scaled by 1.25/1.125, they would raise
the drops to about 2.82% and 2.90% by calculation (the speed grade note), so
the top should budget its own drop to the M9 pins of 1.2 against that.
In release 1.3 it gives 2.69% on VDD and 2.76% (19.3 mV) on VSS (run 30),
and about 2.80% and 2.87% with the SRAM estimates scaled the same way, by
calculation (the power-recovery note).

Power
-----

Standard-cell power at TT is 12.35 mW at full load, 1.37 mW at idle (11.1%)
and 4.67 mW at quarter load (37.8%), run 14. In release 1.2 it is 14.13 mW,
1.61 mW (11.4%) and 5.39 mW (38.2%), run 21, and in release 1.3 12.32 mW,
1.14 mW (9.2%) and 4.52 mW (36.7%), run 30. The SRAMs add about 34.7 mW in
every window by their typical-only views, mostly internal power at their
clock pins, which run free. The specification gives 28 mW for them (3 mW for
each descriptor bank and 2 mW for each other SRAM). Both SRAM figures are
estimates, and the top's IR analysis should take the larger.

``egilsay_fm_power.rst`` is assembled from the reports of the power and
gating checks on the final database, in milliwatts at TT, and has three
tables:

- standard cells: internal, switching and leakage power, the clock port nets
  and the total, for the full-load, idle and quarter-load windows,
- limits: the idle and quarter-load ratios of the totals against 15% and 40%,
  the constant match power M against its budget of 1.13 mW (1.21 mW in 1.2, 1.32 mW in 1.3), and the share of
  flops behind a clock gate against 90%, each with its margin (in points for
  a share),
- SRAMs, apart and marked as estimates: what their typical-only views give in
  each window, and the specification's 28 mW for IR analysis.

Resets
------

``rst_n`` resets the core and is asynchronous to ``clk``. It enters only the
reset synchronizer, so the top can drive it from any domain. It must stay low
for at least four ``clk`` cycles, and the core enters reset two ``clk`` edges
after it falls and leaves it two ``clk`` edges after it rises. ``hresetn``
resets the AHB slave. It may be asserted at any time and is released after an
``hclk`` edge, as AHB-Lite requires, and it stays low for at least four
``hclk`` cycles. Both of its edges are timed as an ``hclk`` input with a
budget of 311 ps. Either reset may be applied alone. What each does to the
ports and registers is given in the interface note (section Resets). Both
clocks must run while a reset is held, because gated registers see the reset
only once their clock gates have opened.

Scan
----

The block has 16 scan chains, stitched by location after placement, with
``scan_en`` as their common shift enable. Each chain runs from
``scan_in[N]`` to ``scan_out[N]`` on the west edge. Every stage is an SDFH
flop, which has only an inverted output, so the data inverts at every stage
and a chain of odd length returns the complement of what entered.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 14
     - ``clk``
     - 742 or 743 (0, 1, 2, 4, 5, 6, 8, 9, 10, 12 and 13 have 742)
   * - 15
     - ``hclk``
     - 52

The shift mode is timed at 10 ns on both clocks with ``scan_en`` at 1
(``constraints/egilsay_fm_shift.sdc``), and ``make scan-shift`` shifts a
pattern through every chain of the final netlist and compares all 13,630
bits. The chains are not part of the functional SDCs, whose ``scan_en`` is
held at 0, and the block has no compression or test controller of its own.

Known limits
------------

- The SRAMs have typical timing views only. Their delays serve all three
  corners, with twice the derate of the standard cells, so every path that
  touches an SRAM is an estimate at SS and FF.
- SRAM power, and the IR drop that rests on it, are estimates: the
  specification's 28 mW, or the 34.7 mW of the typical-only views.
- The timing models leave out the exceptions with ``-to``, so the crossings
  between ``clk`` and ``hclk`` inside the block are timed in them as
  ordinary paths, which is tighter than the block's own constraints. The
  hand-off SDCs carry those exceptions with their reasons.
- The models were written without input drivers, so the top must give the
  ports its own.
- The inputs of ``kp_data``, ``mp_data`` and the AHB side carry hold buffers
  for a minimum input delay of 0 at the mean clock arrival, and the models
  show the hold time that follows.
- The clock tree is the tree builder's, bounded at 30 ps of skew, and not
  the hand-built trunk that the plan describes. Its buffers are SLVT.

Release 1.6
-----------

Release 1.6 is the derivative for the SoC's second matcher slot: the
function of release 1.5 in an outline of 276.642 x 141.75 um, with its own
floorplan, pins, grid and tree (the derivative note). Its views are written
and checked by ``make narrow-handoff`` into ``build/narrow/handoff`` and are
those of the table in section Views, with the spare list of release 1.4's
form. The ports, their directions and their timing budgets are those of
1.0, so only the abstract and the figures below differ.

Abstract
~~~~~~~~

``egilsay_fm.lef`` of 1.6 is 276.642 x 141.75 um (39,214.0 um2), with every
layer in use blocked over the die. The supply pins are 13 pairs of M9
straps 1.6 um wide at a pitch of 21.6 um, the last pair at x 270.56 (VSS)
and 273.16 um (VDD), each from y 2.151 to 139.599 um. The handoff check
holds the LEF to that size and to the 733 signal pins of 1.0.

Pins
~~~~

Every signal pin is 0.024 um wide at the die edge, on M5 on the north and
south edges and on M4 on the west edge. Each interface keeps the order of
1.0 along its edge. Offsets count from the die's lower left corner and give
the pin centres (run 42).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span (um)
   * - north
     - ``kp_data``
     - 288
     - x 2.172 to 274.476
   * - north
     - ``kp_ready``, ``kp_valid``
     - 2
     - x 59.868, 60.252
   * - south
     - ``mp_data``
     - 288
     - x 2.172 to 274.476
   * - south
     - ``mp_valid``, ``mp_ready``
     - 2
     - x 98.124, 98.460
   * - south
     - ``mr_data``
     - 32
     - x 85.740 to 266.316
   * - south
     - ``mr_ready``, ``mr_valid``
     - 2
     - x 244.044, 249.324
   * - west
     - ``clk``, ``hclk``
     - 2
     - y 70.428, 71.388
   * - west
     - AHB-Lite (``hsel`` to ``hresp``, ``hwdata``, ``hrdata``), ``hresetn``
     - 83
     - y 2.172 to 139.596 (``hwdata`` and ``htrans[0]`` lower on the edge,
       the rest above 131.5)
   * - west
     - ``rst_n``
     - 1
     - y 131.388
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - y 5.628 to 131.244

Clocks
~~~~~~

Both clocks enter at the middle of the band between the two SRAM rows and
carry the tree builder's tree. The mean arrival of ``clk`` at the registers
is 252.3 ps at SS and 170.4 ps at FF after the port, spread over 23.8 and
32.1 ps, and that of ``hclk`` 98.7 and 62.2 ps (the flow's final clock
report, run 42). The registers of the port paths lie within 13.7 ps of their
clock's mean at every corner (sign-off, run 42). The SRAM clock pins are
55.3 to 76.2 ps ahead of the register mean at SS. These arrivals are some
60 ps (SS) earlier than those of 1.5, so the top balances to them, not to
those of 1.5.

Slack at the boundary
~~~~~~~~~~~~~~~~~~~~~

On the hand-off views of run 42, with the sign-off's extraction
(``make boundary-slack BOUNDARY_VIEWS=build/narrow/handoff``):

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - input to register
     - +109.8 (``mr_ready``)
     - +18.1 (``kp_data[245]``)
   * - input to SRAM
     - +124.0
     - +47.7
   * - input to clock gate
     - +118.5
     - +71.1
   * - register to output
     - +161.2 (``mr_valid``)
     - +31.9 (``mr_data[13]``)

The keypoint and map-point data now reach their port registers from pins
spread over the whole edge, up to 161 um away, which the budgets of 1.0
still cover with the margins above.

Static IR drop
~~~~~~~~~~~~~~

Sign-off's static analysis, with the 13 M9 pins of each rail as ideal
sources and the specification's SRAM power, gives 2.44% (17.1 mV) on VDD and
2.59% (18.2 mV) on VSS, both at the score memory (run 42), which leaves 0.56
and 0.41 points to the top. With the SRAM estimates scaled to 1.25 GHz the
drops become about 2.54% and 2.70% by calculation (the derivative note).

Power
~~~~~

Standard-cell power at TT is 11.823 mW at full load, 1.166 mW idle (9.9%)
and 4.379 mW at quarter load (37.0%) with ``CTRL.ORIENT_OFF`` at 0, and
12.404 mW at full load with it set (run 42). The constant match power M is
0.732 mW against its budget of 1.19 mW. The SRAMs add the same estimates as
in the earlier releases.

Release 1.7
-----------

Release 1.7 is the area recovery of 1.6 for the SoC's second floorplan: the
function of release 1.5 in a die of 247.698 x 126.63 um, with its own
floorplan, pins, grid and tree (the area-recovery note). Its views are
written and checked by ``make compact-handoff`` into
``build/compact/handoff`` and are those of the table in section Views, with
the spare list of release 1.4's form. The ports, their directions and their
timing budgets are those of 1.0, so only the abstract and the figures below
differ.

Abstract
~~~~~~~~

``egilsay_fm.lef`` of 1.7 is 247.698 x 126.63 um (31,366.0 um2), with every
layer in use blocked over the die. The supply pins are M9 straps 1.6 um
wide at a pitch of 10.8 um, 22 of VDD from x 8.96 to 235.76 um and 23 of VSS
from x 6.36 to 243.96 um (left edges), each from y 2.151 to 124.479 um. The
handoff check holds the LEF to that size and to the 733 signal pins of 1.0.

Pins
~~~~

Every signal pin is 0.024 um wide at the die edge, on M5 on the north and
south edges and on M4 on the west edge. Each interface keeps the order of
1.0 along its edge. Offsets count from the die's lower left corner and give
the pin centres (run 45).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span (um)
   * - north
     - ``kp_data``
     - 288
     - x 2.172 to 245.532
   * - north
     - ``kp_ready``, ``kp_valid``
     - 2
     - x 53.724, 54.060
   * - south
     - ``mp_data``
     - 288
     - x 2.172 to 245.532
   * - south
     - ``mp_valid``, ``mp_ready``
     - 2
     - x 87.948, 88.236
   * - south
     - ``mr_data``
     - 32
     - x 76.860 to 238.236
   * - south
     - ``mr_ready``, ``mr_valid``
     - 2
     - x 218.316, 223.068
   * - west
     - ``clk``, ``hclk``
     - 2
     - y 63.948, 64.908
   * - west
     - AHB-Lite (``hsel`` to ``hresp``, ``hwdata``, ``hrdata``), ``hresetn``
     - 83
     - y 2.172 to 124.476 (``hwdata`` and ``htrans[0]`` lower on the edge,
       the rest above 117.3)
   * - west
     - ``rst_n``
     - 1
     - y 117.180
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - y 5.244 to 117.036

Clocks
~~~~~~

Both clocks enter at the middle of the band between the two SRAM rows and
carry the tree builder's tree. The mean arrival of ``clk`` at the registers
is 230.7 ps at SS and 151.4 ps at FF after the port, spread over 23.4 and
25.3 ps, and that of ``hclk`` 118.7 and 76.2 ps (the flow's final clock
report, run 45). The registers of the port paths lie within 8.0 ps of their
clock's mean at every corner (sign-off, run 45). The SRAM clock pins are
55.4 to 62.8 ps ahead of the register mean at SS on the sign-off's
extraction. These arrivals are some 22 ps (SS) earlier than those of 1.6,
so the top balances to them, not to those of 1.6.

Slack at the boundary
~~~~~~~~~~~~~~~~~~~~~

On the hand-off views of run 45, with the sign-off's extraction
(``make boundary-slack BOUNDARY_VIEWS=build/compact/handoff``):

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - input to register
     - +108.4 (``mr_ready``)
     - +12.5 (``haddr[4]``)
   * - input to SRAM
     - +110.7
     - +63.4
   * - input to clock gate
     - +104.5 (``mp_valid``)
     - +63.9
   * - register to output
     - +149.6 (``scan_out[9]``)
     - +33.5 (``mr_data[12]``)

Static IR drop
~~~~~~~~~~~~~~

Sign-off's static analysis, with the M9 pins of each rail as ideal sources
and the specification's SRAM power, gives 1.17% (8.19 mV) on VDD and 1.54%
(10.8 mV) on VSS, both at the score memory (run 45), which leaves 1.83 and
1.46 points to the top. With the SRAM estimates scaled to 1.25 GHz the drops
become about 1.22% and 1.60% by calculation (the area-recovery note).

Power
~~~~~

Standard-cell power at TT is 11.697 mW at full load, 1.019 mW idle (8.7%)
and 4.253 mW at quarter load (36.4%) with ``CTRL.ORIENT_OFF`` at 0, and
12.274 mW at full load with it set (run 45). The constant match power M is
0.752 mW against its budget of 1.32 mW. The SRAMs add the same estimates as
in the earlier releases.
