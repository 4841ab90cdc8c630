44 Area-recovery floorplan to global route
==========================================

The first runs of release 1.7, the 1.5 RTL in the outline of 247.698 x
126.63 um (31,366.0 um2), from synthesis through the global route
(``make compact-tree``, then ``make global-route`` in the copy), after the
review of the area-recovery note (rows R7 of the design review). The
floorplan put the ten SRAMs in the two tile columns of 1.6, with the west
banks at the core's west edge, and the pins on their sides in the order of
1.0.

Three starts stopped early, each on a fault of the patch, and were fixed
before the next:

- The grid stage refused the M7 links at 0.272 um (``PDN-0114``: M7 takes
  0.032, 0.160, 0.288, 0.416 or 0.544). They are 0.288 wide, with 0.288
  between the two straps of a pair.
- The pin script read ``MACRO_ROWS_HALO_Y``, which the flow clears before
  the pin stage. The reset synchronizer's region now follows the rows that
  start at the west edge.
- The floorplan check held 66% to 68% utilization, but it reads the placed
  database, with spares and port buffers, at 68.7%. It holds 66% to 70%.

The fourth start reached the global route. Spare insertion, utilization and
the floorplan check:

.. code-block:: text

   spare_insert: 50 modules over 33512 cells in 4011 bins, 5 rounds for reach, farthest bin 23.7 um from its module
   spare_insert: 50 modules, 850 spares of 109.35 um2 and 100 tie cells of 4.37 um2
   spare_insert: farthest bin 33.0 um from a spare of its nearest kind (xor2)
   utilization          68.7% (7027 + 13432 over 29768 um2)          66% to 70%             pass
   strips               north 6.39, south 8.64 um                    6 to 9 um              pass
   middle_band          13.68 um, 0 banks off their row              13 to 14 um, tiles 0, 2 north pass
   channels             20.32, 20.32, 20.32, 20.32                   19.5 to 20.5 um        pass
   spine                69.57 um (88.98 to 158.54)                   65 to 75 um            pass
   row_lengths          0 short rows, shortest 16.25 um              none under 14.0 um     pass
   pin_order            7 interfaces as in 1.0                       order of 1.0           pass

``make utilization`` gave 67.4% on the floorplan database, with the cells
and taps at 40.6% of the core outside the macros and 46.0% of the rows.
After detailed placement, with ideal clocks, setup had -5.5 ps at SS on the
enable of bank 6 (the repair after the clock tree and on the global routes
covers it) and hold -13.5 ps at FF at the SRAM inputs, which the clock tree
covers. ``make region-area`` on the placement found no region above 62%
(the area-recovery note gives the table).

Global route
------------

The global route had no overflow, with 25.5% of the resources in use
(20.4% in 1.6) and 597.8 mm of wire (641.5 mm in 1.6):

.. code-block:: text

   M2              400304         85735           21.42%             0 /  0 /  0
   M3              618933        166297           26.87%             0 /  0 /  0
   M4              524945        191951           36.57%             0 /  0 /  0
   M5              743030        124077           16.70%             0 /  0 /  0
   M6              637899        207590           32.54%             0 /  0 /  0
   M7              528905        104544           19.77%             0 /  0 /  0
   Total          3454016        880194           25.48%             0 /  0 /  0
   Tightest area (85.5, 26.2) (87.8, 28.5) um: 120% of what detailed routing can fill; 6.3% of the die is above 100%.

.. figure:: 44_congestion_map.png
   :width: 600

   Routing congestion of the global route of run 44 (``make
   compact-congestion-map``, the same placement routed again globally by
   OpenROAD). The lane channels, the middle band and the centre of the spine
   carry most; the SRAMs read as full because their lower layers are
   blocked.

The first global route put two SRAM clock pins outside 50 to 70 ps ahead
of the register mean: bank 4 at 82.0 ps and the cell-list store at
75.4 ps. Bank 4 hung on a tap 136 um away, which the clock tree stage had
chosen for a miss of 7.0 ps over one of 9.4 ps 62 um away, and the routes
moved it by 15 ps, past what sizing the cell at the pin could take back.
Two changes followed, each run again from the clock tree:

- The trim on the global routes also sizes the chain's tap buffer where the
  pin stays more than 5 ps from the lead. This took the store to 57.5 ps,
  but not bank 4.
- A first change of the tap choice priced the distance at 0.1 ps a micron
  in the choice itself, which moved bank 0 onto a tap 85 um away at 80 ps
  ahead, and cost 13 ps of setup. It was replaced by the rule that kept:
  among the taps within 10 ps of the wanted latency the nearest, and
  otherwise the least miss.

With that rule:

.. list-table::
   :header-rows: 1

   * - figure, global routes
     - first start
     - kept
   * - setup at SS, ``scan_en`` at 0
     - +42.6 ps
     - +51.7 ps
   * - hold at FF
     - +4.4 ps
     - +4.5 ps
   * - clk insertion at SS, mean and spread
     - 251.3 and 30.2 ps
     - 248.8 and 29.7 ps
   * - SRAM clock pins ahead at SS
     - 55.2 to 82.0 ps
     - 51.9 to 63.0 ps
   * - port registers, largest offset at SS and FF
     - 13.3 ps
     - 13.2 ps
   * - cell area, SLVT
     - 7,237.5 um2, 4.4%
     - 7,248.3 um2, 4.0%

Setup and the global route being met with margin, the detailed route
followed (run 45).
