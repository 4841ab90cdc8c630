Spare cells
===========

Release 1.4 is release 1.3 laid out again with spare cells, so that a fix
found after the masks can be made in metal alone. The function, clock,
outline, pins and supply straps are those of 1.3, and the RTL is unchanged.
This note derives the mix of spares from the fixes that such a change would
most likely need, and says where the spares stand, how they are tied off and
what they cost. The figures of 1.4 come from run 32 unless another run is
named.

Likely fixes
------------

A fix made in metal reconnects spares between existing nets. We sized the
mix from the kinds of change that this design invites.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - cells it takes
   * - a compare or select term changed
     - lane distance, the reduction's best and second, the scoreboard's
       group bits
     - NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, an inverter, a 2:1 mux
   * - an equality or parity term added
     - a field compared with a register, such as the distance limit
     - XOR2, XNOR2
   * - a register field or status bit added
     - the host's register block
     - a flop with a 2:1 mux in front as its load enable, NAND2 or NOR2 for
       the address decode
   * - a flop added on a control path
     - the controller, the gather's issue logic
     - a flop, an inverter
   * - a clock-gate enable changed
     - any enable term in front of an ICG
     - NAND2, NOR2, AOI21 or OAI21, an inverter
   * - a weak or long net driven again
     - anywhere, after a metal change lengthens a net
     - BUFx2, BUFx4

The library has no 2:1 mux cell, so the mux is an AO22 whose select arrives
true on one AND and inverted on the other, the inversion coming from a spare
inverter of the same module.

Mix
---

Every module holds one or two of each kind, so that a fix finds all the
kinds it needs close together. Flops, NAND2, NOR2 and inverters come in
pairs, since a new register bit takes a flop and its enable, and most
changed terms take one gate and one inverter. Every spare is LVT, the Vt
that synthesis maps the logic to, so that a fix has the speed of the cells
around it. An SLVT spare would leak more for the life of the part. Drive
strengths are x1 for the gates and x2 for the inverter, which serve a few
nearby pins, and a BUFx4 serves a longer net.

.. table:: Spare mix (read by the spare check)

   ======  ======================  ==========  =====  ===
   kind    cell                    per module  total  Vt
   ======  ======================  ==========  =====  ===
   flop    DFFHQNx1_ASAP7_75t_L    2           80     LVT
   nand2   NAND2x1_ASAP7_75t_L     2           80     LVT
   nor2    NOR2x1_ASAP7_75t_L      2           80     LVT
   inv     INVx2_ASAP7_75t_L       2           80     LVT
   mux2    AO22x1_ASAP7_75t_L      1           40     LVT
   xor2    XOR2x1_ASAP7_75t_L      1           40     LVT
   xnor2   XNOR2x1_ASAP7_75t_L     1           40     LVT
   aoi21   AOI21x1_ASAP7_75t_L     1           40     LVT
   oai21   OAI21x1_ASAP7_75t_L     1           40     LVT
   aoi22   AOI22x1_ASAP7_75t_L     1           40     LVT
   oai22   OAI22x1_ASAP7_75t_L     1           40     LVT
   buf     BUFx2_ASAP7_75t_L       1           40     LVT
   bufx4   BUFx4_ASAP7_75t_L       1           40     LVT
   tielo   TIELOx1_ASAP7_75t_L     2           80     LVT
   ======  ======================  ==========  =====  ===

There are 40 modules of 17 spares and 2 tie cells. A module takes 2.23 um2
of spares and 0.09 um2 of tie cells. We do not add a spare clock gate: a
changed enable reuses the gate that is there, and a new gated group can
take a flop with a mux as its load enable.

Placement
---------

The modules go in before the global placement that the repair stages start
from (``flow/scripts/spare_insert.tcl``), so that the placer spreads the
function's cells around them. The function's cells, as the first global
placement left them, are binned at 2 um and weighted by area, and the
placed pins are added as points, since the flow buffers every port next to
its pin. The bins are split into 40 clusters by weighted k-medians in
Manhattan distance, seeded farthest first, which spreads the modules in
proportion to the logic. Each cluster's module then moves to the Manhattan
middle of its cluster, and to the occupied bin nearest to that, for as long
as the farthest bin from any module comes nearer. A module never stands
over a macro, because it is always on a bin that holds cells, and its cells
are placed on three rows there, clear of taps and of the other modules.

The insertion fails the flow if a bin lies more than 36 um from the nearest
spare of some kind as placed. That leaves 4 um of the 40 um reach for the
cells that global placement, repair and the clock tree move or add later.

Tie-off
-------

- Every input of a spare, the flops' clock and data pins among them, is tied
  low by one of the two tie cells of its module, each of which drives at
  most 20 inputs within 3.3 um.
- Every output is left open.
- The spare flops are plain DFFHQN cells, which the scan insertion never
  sees, because they are added after the flops are swapped for scan flops
  and the chains stitched. No spare is in a chain, and the scan chains hold
  the same 11,223 scan flops as release 1.3.
- Spares and their tie cells are placed FIXED and dont-touch, so no later
  stage removes, moves or resizes one.

Area and power
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
   * - spares
     - 680 cells, 89.23 um2
   * - their tie cells
     - 80 cells, 3.50 um2
   * - modules against routed standard-cell area
     - 92.73 um2 of 7,282.86 um2, 1.27% (spares alone 1.23%)
   * - power of spares and tie cells at TT, every window
     - 0.87 uW, leakage alone (``make power-breakdown``)

The spares draw leakage only, since nothing switches at their inputs.

Checks
------

The sign-off command does not measure spares, so the project's spare check
(``make spares`` in the copy, run by ``make spare-signoff``) reads the
routed database and fails the make on any miss:

- counts by kind, each with the cell that this note's table gives;
- module area between 1% and 2% of the routed standard-cell area;
- every standard cell of the function within 40 um, Manhattan and centre to
  centre, of a spare of each kind;
- every spare input on a tie net of its own module, with no function pin on
  it, and no spare output on a net;
- no scan flop among the spares, and no spare flop reaching the function;
- every spare FIXED and dont-touch, and in the cell, place and orientation
  that it had when it was inserted.

``make spare-fault`` moves the data pin of one spare flop onto a function
net in a copy of the routed database, and passes only if the spare check
then fails.

Sign-off
--------

A spare flop's clock pin is tied low by a tie cell, so the sign-off command
takes it as a constant and its ``constrained`` check passes, in the early
run on the placed DEF and in the whole run. The flow's own timer still lists
those pins as unclocked register pins. The design check of every layout
stage therefore sets apart only the clock pins of spare flops that a tie
cell of their module drives, and still fails on any other unclocked
register.

Two targets stayed open after three placements of the spares (runs 32, 33
and 35), and are listed in the pending list under the project's own keys,
which the spare check and the power check read:

- reach: 40.9 um at the worst cell, against at most 40 um. A few cells of
  the binner at the top left lie beyond 40 um of twelve kinds, because the
  modules are spread over the first global placement and the final one
  moves those cells. Inserting the modules after global placement met the
  reach (35.8 um) but cost more power than it saved.
- idle power: 1.164 mW against at most 1.16 mW. The spares draw 0.9 uW;
  the rest is the free clock tree of the changed placement.

Using the spares
----------------

A metal-only change starts from the routed database of 1.4 and the spare
list of the hand-off, which gives each spare's instance, kind, cell, Vt,
place and module. The change may alter wires and vias on M1 to M7 only.
Base layers, cells and their places, fill and the supply straps on M8, V8
and M9 stay as they are. The sign-off command's frozen check, with
``base_layers`` against the 1.4 layout, then shows that only metal moved.
