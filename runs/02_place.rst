02 Placement of the full RTL
============================

The RTL with every unit complete (33,351 cells, 11,186 flops, 153 clock gates)
was synthesized and placed with the settings of run 01. The flow's checks
passed: no unconstrained endpoint, every constraint matching, macros legal,
every supply pin connected, the outline, utilization, orientations, channels,
keep-outs, pin sides, routing layers and 16 stitched chains.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   wns min -13.7
   tns min -690.3
   worst slack max 40.4
   worst slack min -13.7

The worst setup endpoints are the second popcount stage of a lane in tile 2
(+40.4 ps), the ratio test (+47.2 ps) and the gather's read count (+56.0 ps).
Hold misses are at the SRAM data inputs before the clock tree. Setup is met
with ideal clocks, well inside the trial target of -44 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - worst setup slack at SS
     - +14.3 ps
     - +40.4 ps
   * - setup TNS
     - 0
     - 0
   * - worst hold at FF
     - -13.6 ps
     - -13.7 ps
   * - utilization
     - 55.1%
     - 55.1%
