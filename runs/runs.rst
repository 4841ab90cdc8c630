Runs
====

One row per run of the layout flow that decided something. Setup figures are
at SS and hold at FF, with 5% OCV and 27/8 ps uncertainty. Before the clock
tree the clocks are ideal, so hold at the SRAM inputs is still open. The
records beside this table give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``01_trial_place``
     - detailed placement
     - +14.3
     - 0
     - -13.6
     - 27 edges (trial global route)
     - not run
     - 6,923
   * - ``02_place``
     - detailed placement
     - +40.4
     - 0
     - -13.7
     - not run
     - not run
     - 6,925
