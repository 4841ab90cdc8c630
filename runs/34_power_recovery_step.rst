34 Power recovery at global route
=================================

Run 32's idle window missed 1.16 mW by 0.004 mW. This run adds a
power-recovery repair (``repair_timing -recover_power 100`` within the
setup margin) at the end of the global-route hook, to give back SLVT and
upsized cells on paths with slack. Everything before it is run 32's, and
the flow rebuilt run 32's layout up to that step.

The recovery changed no cell: the flow's timing still read ``rst_n`` into
its synchronizer at -31.3 ps (the flow adds the port's input delay to the
bound of one core period, where sign-off times that input by the bound
alone), and the repair took back every step that it tried:

.. code-block:: text

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.284 |      -51.3 |      1 | u_core_reset.sync_stage1$_DFF_P_/D
    final |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.284 |      -31.3 |      1 | u_core_reset.sync_stage1$_DFF_P_/D

The routed layout had run 32's counts (40,713 cells, 7,276.7 um2, SLVT
10.5%) and was not priced again.
