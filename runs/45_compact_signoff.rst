45 Area-recovery route and sign-off
===================================

The layout of run 44 routed in detail (``make final`` in the copy), then
signed off with the project's checks (``make compact-signoff``, and the
sign-off again with ``--record`` to write the rows of
``egilsay_fm-compact`` in ``runs/signoff.csv``).

Detailed route
--------------

The router cleared its markers in nine passes (5,417, 1,828, 1,178, 591,
403, 44, 2, 2, 0). After it, on the extracted wires, the stage sized the
SRAM clock chains again and then gave the endpoints under +3 ps of hold at
FF a delay cell:

.. code-block:: text

   g_tile[0].u_tile.u_bank0.u_macro/clk                51.6 ps ahead: 61.4 ps with sram_clock_0_1_1 BUFx6f_ASAP7_75t_L, sram_clock_0_1_0 BUFx12_ASAP7_75t_SL
   g_tile[1].u_tile.u_bank1.u_macro/clk                56.8 ps ahead: kept
   u_cell_ram.u_macro/clk                              46.5 ps ahead: 57.4 ps with sram_clock_8_3_1 BUFx4_ASAP7_75t_SL, sram_clock_8_3_0 BUFx4_ASAP7_75t_L
   SRAM clock trim: 6 drivers sized again.
   u_gather.g_slot[0].beat[258]$_DFF_P_/D                       hold   -1.5 ps, setup  317.1 ps: hold_eco9041
   Hold ECO: 20 delay cells under a margin of 3 ps.
   nets routed again: 44

Unlike 1.6, whose pins read up to 16 ps more lead after the route than on
the global routes, the extracted wires put six of the eleven pins below
55 ps (46.5 to 53.4 ps), and the trim brought them to 57.4 to 63.3 ps. The
incremental route that followed left no marker, and the antenna check
found none. The final reports on the flow's extraction:

.. code-block:: text

   6_final, 6_final.spef, scan_en at 0:
     setup at slow: worst    55.2 ps, total       0.0 ps
     hold at fast:  worst     2.0 ps, total       0.0 ps
   cells: 39836, 7249.5 um2, buffers 4055, SLVT 1613 (4.0%)
   clk    slow     11163    219.2    230.7    242.6     23.4
   SRAM clock pins 56.8 to 63.7 ps ahead at slow
   router violations: 0 on nets, 0 between macros

Sign-off
--------

The first sign-off failed only on its record check, which had no rows for
the new level; the second, with ``--record``, wrote 24 figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  ir           2 of 2 items passed, 579 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS egilsay_fm-compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.7
     - goal or limit
   * - die area
     - 31,366.0 um2
     - at most 31,371
   * - setup at SS, func
     - +64.3 ps
     - at least +10
   * - hold at FF, func and shift
     - +2.2 and +1.7 ps
     - at least 0
   * - cell area
     - 7,256.5 um2
     - at most 7,376
   * - standard-cell power, full window
     - 11.930 mW
     - at most 12.20
   * - static IR, VDD and VSS
     - 1.17% (8.19 mV) and 1.54% (10.8 mV), both at the scoreboard
     - at most 3%
   * - wire length
     - 503.7 mm
     -
   * - port registers from their clock's mean
     - 8.0 ps
     - at most 30

The goals check passed on its six items (the locked batch and die-area
goals and the four of the configuration). With the sign-off's
SS extraction in place of the flow's, the final clock report puts the SRAM
clock pins 55.4 to 62.8 ps ahead of the register mean and the port
registers within 8.0 ps of it at SS and FF.

The worst hold path at sign-off, ``kp_data[151]`` into
``u_gather.g_slot[0].beat[151]``, read +3.03 ps on the flow's extraction,
just above the ECO's margin, and +2.2 ps (func) and +1.7 ps (shift) at
sign-off. On ``kp_data[244]`` into ``g_slot[1].beat[244]`` the flow read
+2.02 ps and sign-off +2.4 and +2.0 ps. Sign-off therefore reads these
endpoints up to 1.3 ps below the flow, where 1.6 measured 0.7 ps, and the
margin of 3 ps stays.

The project's checks
--------------------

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
   spares PASS (modules 113.72 um2 of 7256.54 um2, 1.57%; every cell within 24.8 um of a spare of each kind)
   spare_fault PASS: the spare check failed on the planted input
   power_breakdown PASS: full 11.693 mW, idle 1.016 mW, quarter 4.249 mW

The power check ran first against the constant budget of 1.6 (1.19 mW).
The budget of 1.7 is 0.2 x 11.697 - 1.019 = 1.32 mW from these routed
figures, and the check passed again against it. The scan chains hold 744
or 745 flops each in the 15 ``clk`` chains and 62 in the ``hclk`` chain.

``make compact-regions`` on the routed layout put the most in the lane
channels (66.1% and 65.0% in the south row, 62.9% and 60.1% in the north
row) and 56.0% in the south strip west of the spine, 50.7% over the whole
core. The hand-off (``make compact-handoff``) passed with its 11 views and
733 port bits, and the boundary slacks are in the integration notes.

Not checked here: the release's rebuild of 1.0 to 1.6 beside 1.7 and the
hand-off from a clean checkout, which the release run does.
