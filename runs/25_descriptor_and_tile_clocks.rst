25 Descriptor loads and tile clocks
===================================

Run 23 found two causes that the tree settings of run 24 cannot reach:
registers clocked far more often than their data change, and a free part of
the tree that runs in every cycle for the tiles' grant, unit-enable and
read-flag flops and their six clock gates each. Three RTL changes address
them (section Changes of the power-recovery note gives the reasoning and the
review):

- The gather's broadcast register loads the served keypoint's descriptor at
  the keypoint's first grant only (``bcast_held``).
- A tile copies the broadcast register only when its copy is behind it
  (``desc_load``, from ``tile_current`` in the gather).
- Each tile has a clock gate of its own (``u_tile_gate``) in front of all its
  registers and gates but the SRAMs, open through reset, at a grant, and while
  its unit clock is open or a lane has work pending.

The synthesized netlist has 33,255 standard cells (1.2: 33,271), with 9
more flops and 4 more clock gates. The whole flow ran again from synthesis,
once with the tree settings of 1.2 (E) and once with the 50 ps slew aim of
run 24's trial B (F). Both passed the locked bench on the RTL, all 16 runs
bit for bit (``signoff run --only design,bench``).

.. list-table:: Global route and repair, then routed (F)
   :header-rows: 1

   * - run
     - latency, skew, largest sink slew
     - setup, hold
     - cells, buffers, area
     - full, idle, quarter (mW), quarter / full
   * - 1.2, global route
     - 300-322, 22.4, 39.3 ps
     - +16.2, -1.3 ps
     - 41,682; 6,814; 7,354 um2
     - 14.146, 1.649, 5.429; 38.4%
   * - E, global route
     - 330-351, 20.8, 38.9 ps
     - +19.6, +3.9 ps
     - 41,403; 6,548; 7,347 um2
     - 13.403, 1.422, 5.097; 38.0%
   * - F, global route
     - 327-346, 18.3, 48.7 ps
     - +21.2, +8.2 ps
     - 40,671; 6,007; 7,292 um2
     - 13.230, 1.339, 5.007; 37.8%
   * - F, routed and extracted
     - as above
     - +22.5, +6.1 ps
     - 40,671; 6,007; 7,292 um2
     - 13.215, 1.305, 4.974; 37.6%

The RTL changes alone (E) saved 5.3% at full load and 6.1% at quarter load,
and took 0.23 mW off idle power. With the slew aim (F) the routed layout met
all four power goals: full 13.215 mW against 13.43, quarter 4.974 mW against
5.12, idle 1.305 mW and a quarter-load ratio of 37.6%. The slew aim also took
541 buffers and 55 um2 off E, where on the 1.2 netlist it had added them.

A breakdown of F at global route showed the free part of the tree at
1.101 mW, down from 1.337, with the tiles' share down from 0.954 to
0.489 mW. It still had 58 buffers, 42 of them BUFx12, for 58 sinks: 28
flops, 19 clock gates and 11 SRAM clock pins. The tree builder only had
BUFx12 and BUFx16f to build with, so each sink that needs little load still
got a large buffer, and so did the delay that balances the free flops
against the gated ones. Run 26 gives it smaller cells.

Sign-off of F (the whole command in the experiment's copy) was stopped once
run 26 had replaced it, after 15 checks had passed, ``slack``, ``equiv``,
``crossings``, ``structure``, ``frozen``, ``lvs`` and ``coverage`` among
them.
