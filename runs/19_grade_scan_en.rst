19 Speed grade: no setup repair on scan_en; a setup margin tried
================================================================

Two runs from the netlist of run 18's settings with the setup paths of
``scan_en`` left out of the flow (run 18's decision), side by side at eight
threads each:

- A: nothing else changed.
- B: as A, with a setup margin of 20 ps for repair after the tree and after
  global routing (``SETUP_SLACK_MARGIN``), as room for the difference
  between the flow's estimate and sign-off.

.. list-table:: The flow's own timing, ``scan_en`` at 0
   :header-rows: 1

   * - stage
     - A: setup, hold
     - B: setup, hold
   * - placement, ideal clocks (``scan_en`` free)
     - +62.3 ps, -13.6 ps
     - +62.3 ps, -13.6 ps
   * - clock tree and repair
     - +4.9 ps, +4.0 ps
     - +22.3 ps, +4.0 ps
   * - global route and repair
     - +41.4 ps, +7.2 ps
     - +26.3 ps, +7.1 ps
   * - routed, extracted
     - +45.5 ps, +7.5 ps
     - +28.1 ps, +7.9 ps
   * - cells, buffers, SLVT (routed)
     - 42,325; 7,727; 2.4%
     - 42,633; 7,959; 5.6%

The timing-driven placement no longer chases the enable tree, and repair
after the tree meets every path. The margin of B bought 17 ps at the tree
stage and lost it again: its placement after repair came out worse, and it
ended 17 ps below A with 308 more cells and more than twice the SLVT cells.
B was dropped.

A sign-off of A (stopped once the decision below was clear, before the
mutant, gate-simulation and IR checks) read setup +48.8 ps at SS and hold
+7.5 ps at FF in the functional mode, and passed slack, electrical, clocks,
crossings, structure, equivalence, routing and LVS. Its frozen check failed
on two items: 711 pins and 643 positions in the pin order differed from
release 1.0. The flow's pin placer places the pins after global placement
from the cells that they connect to, and the grade's placement differs from
1.0's, so the pins moved within the regions that ``pins.tcl`` gives them.

Decision: the grade replays the pin placement of release 1.0 (the list that
the 1.0 flow wrote in its pin-placement stage) before the pin placer, which
then finds no pin to place. Run 20.
