05 A clock tree that repair moved
=================================

The clock tree stage with the clock gates and the HB cells free from the
tree stage on. A run before it had stopped in the floorplan check, whose scan
chain trace does not pass the HB cells that hold repair puts on scan paths;
from the tree on, the stages run the design checks alone.

What failed
-----------

Timing closed at the tree stage (+11.5 setup at SS, +2.5 hold at FF, 2,833
hold buffers), but the clocks did not stay where the tree builder and the
SRAM hook had put them. The tree builder left 311 to 331 at the registers
(skew 20), and the clock report of the saved stage read::

    Insertion delay at the registers
      clk    slow     11137    305.6    333.5    368.7     63.1
    SRAM clock pins
      g_tile[0].u_tile.u_bank0.u_macro/clk   327.2     6.3
      u_scoreboard.u_score_ram.u_macro/wclk  247.8    85.7
    Registers on port paths
      match      clk        34     slow    361.7    363.3      1.6     29.8

Diagnosis
---------

Three causes, each seen in the logs:

- With the clock gates free, setup repair also sized them, at their enable
  and scan-enable checks, and each size moved a whole branch. The spread
  grew from 20 to 63, and the 34 ``mr_`` registers came 30 late.
- Each SRAM chain was measured with its buffer on the macro's edge, where
  detailed placement then moved it by a few microns.
- The report priced clock wires at the platform's value, not M5's.

Fix
---

Repair may not size clock gates after the tree. Every SRAM chain is
legalized before it is measured, its first cell stands at the tap, and the
reports price clock wires as the tree stage does. The run after this one
also moved to a newer netlist with 156 clock gates (SHA-256 ``4ab784d4``),
synthesized from RTL that was then being changed.

.. list-table::
   :header-rows: 1

   * - figure at the tree stage, SS
     - before
     - after (netlist ``4ab784d4``)
   * - register latency, min / mean / max
     - 306 / 334 / 369
     - 311 / 322 / 333
   * - largest port register distance from the mean
     - 29.8 (``mr_``)
     - 10.4 (``kp_``)
   * - SRAM leads
     - 6 to 86
     - 55 to 65
   * - hold buffers
     - 2,833
     - 3,835
