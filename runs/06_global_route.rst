06 First global route
=====================

The global route stage on the tree of the current netlist, with the
platform's 25% held back on every layer.

What failed
-----------

The route kept overflow on 30 gcell edges, each by one track: 2 on M4 and
28 on M6, at 33% and 45% use of those layers. The router still saw free
tracks on every one. The tightest spot was at bank 1's pin edge, at 102% of
what detailed routing can fill. The SRAM leads moved out of their window::

    u_scoreboard.u_score_ram.u_macro/rclk   267.0    82.6
    g_tile[1].u_tile.u_bank0.u_macro/clk    270.7    79.0

Repair also added 2,155 hold buffers where only 9 endpoints missed hold.

Diagnosis
---------

The overflowing edges that the report lists lie at mid-height on the pin
edges of the banks (x near 72, 138, 159, 299 and 387), each one track over a
capacity of six. The
SRAM row blocks M1 to M4, so the horizontal wires across it, the write data
and the keypoint broadcast among them, all take M6. Real tracks were still
free there.

The chains were set on placement estimates. On the global routes their
wires weigh more against the buffers than the register branches' do, and the
leads moved by -5 to +24.

The extra hold buffers padded 2,529 endpoints that met hold narrowly,
against coupling that sign-off does not model. A second call of repair, in
the new SRAM trim, padded 2,055 more.

Fix
---

- M4 and M6 hold back 15% of their tracks from global routing.
- The cell that drives each SRAM clock pin is sized again on the global
  routes, to the size nearest a 60 ps lead whose pin slew stays under 70.
- A hold margin of -0.1 ps, which leaves the narrow endpoints alone.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - before
     - after
   * - overflowing edges (M4, M6)
     - 2, 28
     - 0, 0
   * - SRAM leads at SS
     - 55 to 83
     - 57 to 73
   * - hold buffers added at global route
     - 2,155
     - 1,380
   * - worst setup at SS, ``scan_en`` at 0
     - +33.4
     - +28.5
   * - worst hold at FF
     - +5.5
     - +4.2
   * - cell area (um2)
     - 7,550
     - 7,504

The tightest gcells after the fix are still at bank 1's pin edge, at 112% of
what detailed routing can fill over 2.5% of the die. Detailed routing closed
there (run 07).
