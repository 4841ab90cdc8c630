26 Smaller cells for the clock tree
===================================

Run 25's layout still had a BUFx12 or larger in front of almost every free
sink, and 480 BUFx12 in its tree in all, since the tree's cell list
held only BUFx12 and BUFx16f (with BUFx24 at the root), a choice that 1.0
made for short insertion delay. This run (G) adds BUFx4, BUFx6f and BUFx8 of
the same SLVT flavour to the list and keeps everything else of run 25's F,
from its placement on: RTL, 50 ps slew aim, skew bound, SRAM clock chains.

.. list-table:: Clock tree cells
   :header-rows: 1

   * - run
     - BUFx4
     - BUFx6f
     - BUFx8
     - BUFx12
     - BUFx16f
     - BUFx24
   * - 1.2 (run 21)
     - 0
     - 0
     - 0
     - 519
     - 89
     - 22
   * - F (run 25)
     - 0
     - 0
     - 0
     - 480
     - 50
     - 23
   * - G
     - 274
     - 220
     - 64
     - 35
     - 30
     - 23

The SRAM clock chains (BUFx4 to BUFx12 in LVT and SLVT, sized by their own
script) are left out of both rows.

.. list-table:: The flow's own timing and power
   :header-rows: 1

   * - stage
     - latency, skew, largest sink slew
     - setup, hold
     - cells, buffers, area
     - full, idle, quarter (mW), quarter / full
   * - after the tree
     - 303-327, 24.5, 50.4 ps
     - +5.0, +6.0 ps
     - 39,332; 4,654; 7,159 um2
     - not priced
   * - global route
     - as above
     - +16.2, +7.8 ps
     - 42,027; 7,376; 7,321 um2
     - 12.294, 1.139, 4.518; 36.7%
   * - routed and extracted
     - as above
     - +25.1, +6.4 ps
     - 42,027; 7,376; 7,321 um2
     - 12.249, 1.091, 4.465; 36.5%

The tree kept its latency and skew with the small cells, and the free part
fell to 55 buffers, 18 of them BUFx4 and 11 BUFx12, at 0.870 mW in idle
(run 25's F: 1.072 mW). Against release 1.2 the routed layout draws 13.3%
less at full load, 17.2% less at quarter load and 32% less in idle, and the
quarter-load ratio fell from 38.2% to 36.5%. Hold repair added 1,369 more
buffers than in F, most of them small, and the area stayed 33 um2 under
that of 1.2 in the flow's count. ``make lowpower`` in ``build/lowpower/tree``
then rebuilt this layout byte for byte from the patch (final DEF SHA-256
``b719e583``). Its sign-off ran as far as 16 passing checks (setup +30.3 ps
at SS, hold +5.8 ps at FF) and was stopped when the review of the RTL
changes asked for changes to them (run 27).
