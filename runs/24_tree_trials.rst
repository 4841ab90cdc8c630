24 Clock-tree trials on the 1.2 placement
=========================================

The breakdown of run 23 puts 56% of full-load power into the clock network,
and the largest share that does not scale with load into the free part of
the tree. We first tried the tree builder's settings alone, on the netlist
and placement of release 1.2 (its ``3_place`` database, copied, so that only
the clock tree and the global route ran again). Power is the project's power
check on the global-route database, with placement-estimated parasitics, and
the baseline is release 1.2 priced the same way. Each trial changed one
thing:

- A: LVT buffers for the tree (BUFx12, BUFx16f, root BUFx24).
- B: leaves aim at a slew of 50 ps at their registers, where the tree
  builder had taken 32.6 ps from the libraries (``-max_slew 50``).
- C: BUFx6f as the cell that drives each sink cluster.
- D: B and C together.

.. list-table:: Tree, then global route and repair (setup at SS, hold at FF, power at TT)
   :header-rows: 1

   * - trial
     - latency, skew, largest sink slew
     - setup, hold after the tree
     - setup, hold at global route
     - cells, buffers, area
     - full, idle, quarter (mW)
   * - 1.2
     - 300-322, 22.4, 39.3 ps
     - +11.8, +4.9 ps
     - +16.2, -1.3 ps
     - 41,682; 6,814; 7,354 um2
     - 14.146, 1.649, 5.429
   * - A
     - 386-409, 22.4, 39.9 ps
     - -55.6, +4.2 ps
     - stopped (below)
     - 39,764; 4,795; 7,241 um2 (after the tree)
     - 13.810, 1.650, 5.338 (after the tree; 1.2 there: 14.036, 1.651, 5.399)
   * - B
     - 295-321, 26.8, 49.5 ps
     - +5.5, +5.0 ps
     - +25.3, +7.2 ps
     - 42,377; 7,572; 7,390 um2
     - 13.872, 1.625, 5.281
   * - C
     - 309-329, 20.0, 38.6 ps
     - +0.7, +4.7 ps
     - +28.9, +4.4 ps
     - 42,559; 7,670; 7,373 um2
     - 14.178, 1.744, 5.514
   * - D
     - 301-326, 24.5, 48.4 ps
     - +0.5, +5.6 ps
     - +19.0, +4.7 ps
     - 41,544; 6,671; 7,314 um2
     - 13.805, 1.729, 5.350

LVT buffers lengthen the tree by 87 ps, and the derates on the longer
unshared clock paths cost 67 ps of setup after the tree, for 1.6% of power
and nothing at idle. It was dropped. Its global route stopped in the stage's
own timing report (``GRT-0234 Cannot find net``): the flow writes its route
guides before the global-route hook, whose repair had removed nets, and the
report reads the guides. Trial C hit the same stop. Release 1.3 writes the
guides again at the end of the hook; releases 1.0 to 1.2 are left as they
are, since their repairs removed no net and the guides are read only by the
reports.

The slew aim alone (B) saved 1.9% at full load and 2.7% at quarter load and
gained setup, but added 758 buffers, and its area came to 36 um2 over that
of 1.2, so it cannot be used alone under the area goal. Driving the clusters
with BUFx6f (C) spread the sinks over 832 leaves and cost power; with the
slew aim (D) it saved 2.4% at full load but raised idle power by 0.08 mW,
which spends the quarter-load ratio. None of the four reaches 5%: the
settings move the gated leaves, while the free part of the tree, the part
that does not scale with load, stayed at one large buffer for each free sink.
The next run changes what is on the free clock (run 25).
