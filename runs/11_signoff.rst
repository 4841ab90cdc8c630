11 Whole sign-off
=================

The first whole run of the sign-off command, on the routed layout of run 10
(``build/flow/final.def`` and ``final.gds``) and the frozen RTL. It took 25
minutes at eight cores.

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 21 constant outputs not listed under [[allow]]
           fail unread_input: 48 unread inputs not listed under [[allow]]
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 157 crossings with no [[crossing]] entry
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for egilsay_fm
   SIGNOFF FAIL egilsay_fm (not signed off): 26 passed; failed: structure, crossings, record

The three misses were of the configuration, not of the layout:

- structure: the upper half of ``hrdata`` and bits 29 to 25 of ``mr_data``
  are zero by design, and ``htrans[0]``, ``hwdata[31:4]`` and the reserved
  beat fields are never read. Each group is now listed under ``[[allow]]``
  with its reason.
- crossings: the request, acknowledge and the two reset indications are
  synchronizers, ``rst_n`` reaches only its reset synchronizer, and the
  address, write data and read data of the register path are held data
  qualified by the synchronized handshake. The four entries were added, and
  a run of the two groups alone then passed (structure 7 of 7, crossings 6
  of 6).
- record: the first run had no ``runs/signoff.csv``. The next whole run is
  made with ``--record``.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack (SS, worst mode)
     - +68.3 ps
   * - hold slack (FF, worst mode)
     - +3.3 ps
   * - cell area
     - 7,581.2 um2
   * - die and core area
     - 39,214 and 36,938 um2
   * - cells at synthesis
     - 33,466
   * - power of the workload's full-load window, SRAMs included (estimate)
     - 76.1 mW
   * - batch cycles
     - 3,427

The SRAM figures rest on their typical-only views and the power estimates of
the specification, so the power and IR drop figures are estimates. The DRC
deck ran on 81 of the die's 405 windows, and LVS traced metal to the cells'
pins, as the command does on ASAP7.

Second run
----------

The whole run was repeated with ``--record`` on the same layout and RTL,
with the structure and crossing entries in the configuration. It wrote
``runs/signoff.csv`` and gave the command's pass verdict:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egilsay_fm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's own checks, the power script still fails on the constant
match power (0.81 mW against the 0.4 mW budget on the routed database), so
the design is not declared signed off; ``signoff/pending`` keeps the row.
