03 First clock tree
===================

The first clock tree stage, on the placement of run 02's netlist (153 clock
gates), with LVT buffers BUFx4, BUFx8 and BUFx12, the platform's bar on clock
gates, the skew limit of 30 and the SRAM taps sought within 40 of each pin.

What failed
-----------

The tree was deep and slow: 1,055 buffers in paths of 10 to 13 stages, and
477 to 500 of latency at the registers with 23.6 of skew. Then the SRAM hook
stopped the stage::

    [INFO FLW-0955] clk: mean register latency 483.9 ps at slow, 68 free tree nets.
    [ERROR FLW-0956] No free clock net within 40 um of g_tile\[0\].u_tile.u_bank0.u_macro/clk.

Diagnosis
---------

Most of ``clk``'s registers sit behind two levels of clock gates, so the free
part of the tree is only its trunk and the nets that feed the gates, 68 of
1,055. Near the west end of the row the nearest free nets were 43 to 65 away.

The insertion came from the number of stages (up to 13, many of them
BUFx4) and from gates left at ICGx1. In trial trees on the same placement we
compared buffer lists, all with the gates free to be sized:

.. list-table::
   :header-rows: 1

   * - buffers
     - latency at SS
     - depth
   * - BUFx12 LVT
     - 357 to 390
     - 6 to 8
   * - BUFx12, BUFx16f LVT, BUFx24 root
     - 364 to 386
     - 8 to 10
   * - the same with at most 120 between cells
     - 422 to 443
     - 9 to 11
   * - BUFx12, BUFx16f SLVT, BUFx24 SLVT root
     - 296 to 315
     - 8 to 11

The same SLVT tree with the gates barred from sizing took 369 to 394.

Fix
---

SLVT BUFx12 and BUFx16f with a BUFx24 root, and the gates free for the tree
builder. The SRAM taps are sought within 150, and each chain's first cell
stands at the tap and drives the wire to the pin.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (run 05)
   * - register latency at SS (tree builder)
     - 477 to 500
     - 315 to 334
   * - SRAM clock pins attached
     - 0 of 11
     - 11 of 11

Not checked in this run: timing, since the stage stopped before repair.
