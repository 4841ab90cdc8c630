07 First detailed route
=======================

The detailed route on the global route of run 06's fix, which has no overflow.

What failed
-----------

The router stopped after five rounds with 398 violations, as the count no
longer fell. It named the scoreboard's pin edge as the place, with more nets
than tracks and pins hemmed in by obstructions or supply wires.

.. list-table::
   :header-rows: 1

   * - kind
     - count
   * - metal spacing
     - 190
   * - short
     - 105
   * - end-of-line keep-out
     - 83
   * - cut spacing and cut short
     - 10
   * - other
     - 10

Diagnosis
---------

381 of them lie on the scoreboard's pin edge (x = 258.34) and 12 between
macros. The other five (two M6 shorts at banks 1 and 4, three dead ends on
one net) went with the next route. The scoreboard's pins are M4 stubs 24 nm deep at a pitch of 144 nm,
with its M4 supply bars starting 24 nm behind them. Two of the markers:

.. list-table::
   :header-rows: 1

   * - kind
     - between
     - box (um)
     - layer
   * - metal spacing
     - ``_11195_`` and VSS
     - 258.371, 28.944 to 258.384, 28.992
     - M4
   * - cut short
     - ``_13638_`` and ``_13640_``
     - 258.336, 40.192 to 258.360, 40.224
     - V5

The router dropped vias straight onto the stubs. Their M4 enclosure reaches
past the stub toward the supply bar, and their V5 and M5 stacks on
neighbouring pins meet. The banks' pins are 36 nm deep and routed clean.
Two trials changed nothing: a 50% routing adjustment over a 4 um strip in
front of the pins, and letting wires leave the tracks.

Fix
---

A strip 40 nm wide in front of the scoreboard's pins is kept clear on V4 and
M5 during detailed routing, so the router reaches each pin on M4 and goes up
further out.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations on nets
     - 386
     - 0
   * - of which at the scoreboard
     - 381
     - 0
   * - between macros
     - 12
     - 12
   * - rounds
     - 5
     - 8
   * - detailed route time
     - 36 s
     - 16 s

The twelve left are the obstructions of back-to-back macros 14 nm apart
(banks 1 and 2, bank 3 and the cell-list store, banks 5 and 6), on M1 to M4.
They are for the floorplan to mend and are open.
