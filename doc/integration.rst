egilsay_fm integration views
============================

egilsay_fm is delivered as one flat ASAP7 block of 442.80 x 88.56 um with
ten SRAM macros inside it. Its views are written from the routed and
signed-off layout by ``make handoff`` into ``build/handoff``, which reads the
final stage and never reruns it. The target fails unless every view below
exists and is not empty, the LEF has the block's size and a pin for each of
the 733 port bits, and each Liberty has the cell ``egilsay_fm`` with every
port and with ``clk`` and ``hclk`` marked as clocks.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
   * - ``egilsay_fm.gds``
     - the final GDS, SRAM stubs included
     - all
   * - ``egilsay_fm.lef``
     - abstract of the routed block, with every layer in use blocked over the
       die
     - all
   * - ``egilsay_fm.v``
     - the final netlist, without taps and fillers
     - all
   * - ``egilsay_fm.spef``
     - the parasitics that the final stage extracted
     - all
   * - ``egilsay_fm.sdc``
     - the functional constraints of the block
     - all
   * - ``egilsay_fm_ss.lib``
     - timing model
     - SS, 0.63 V, 100 C
   * - ``egilsay_fm_tt.lib``
     - timing model
     - TT
   * - ``egilsay_fm_ff.lib``
     - timing model
     - FF

Each timing model is written in a session of its own with only that corner's
libraries loaded. With several corners in one session, every model got the
slow clock-to-output, which hides hold at the top. The SRAMs have a typical
view only, and it serves all three corners with twice the derate of the
standard cells.

The models are written from the final stage's constraints with every
``set_driving_cell`` taken out, because the model counts the driver of a
clock port into every arc (about 25 ps on ASAP7). The top must therefore give
the block's ports its own drivers. Exceptions with ``-to`` are left out of the
models, so the crossings between ``clk`` and ``hclk`` inside the block are
timed there as ordinary paths, which is tighter than the block's own
constraints.

Clocks and port budgets
-----------------------

Both clocks enter at mid-height on the west edge and carry a propagated tree
inside the block. Sign-off measured the mean arrival of ``clk`` at the
registers 331 ps after the port at SS, 264 ps at TT and 228 ps at FF. The
models carry that delay in their arcs, so the top must not add it a second
time.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk``
     - 888.889 ps
     - 11,134 and the ten SRAMs
   * - ``hclk``
     - 2,500 ps
     - 52 on the AHB side

``clk`` and ``hclk`` are asynchronous. Every path between them ends in a
synchronizer or in data held by the handshake, and is bounded by one ``clk``
period without clock latency. ``rst_n`` is asynchronous too and enters only
the reset synchronizer.

The block was closed against these budgets, counted from the mean clock
arrival at the registers. Each input has a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block, ps
   * - ``kp_valid``, ``kp_data``, ``kp_ready``
     - ``clk``
     - 311
   * - ``mp_valid``, ``mp_data``, ``mp_ready``
     - ``clk``
     - 356
   * - ``mr_valid``, ``mr_data``, ``mr_ready``
     - ``clk``
     - 400
   * - ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` 0 to 14
     - ``clk``
     - 311
   * - AHB ports (``hsel``, ``haddr`` to ``hresp``)
     - ``hclk``
     - 1,250
   * - ``hresetn``, ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 311

Inputs were driven by a BUFx4 (LVT). Outputs were loaded with 5 fF on the
``kp``, ``mp`` and ``mr`` ports and 10 fF on the AHB and scan outputs, and
every output leaves from a register.
Clock uncertainty is 27 ps for setup and 8 ps for hold, and the derate 5% on
cells and nets. Every input of ``kp_data``, ``mp_data`` and the AHB side was
padded for hold, so these inputs need data held well past the edge at the
block's pin, as the models show.

.. list-table:: From the models at the smallest slew and load, ps
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk`` to ``kp_ready``, late
     - 415
     - 319
     - 267
   * - hold of ``kp_data[0]`` after ``clk``
     - 197
     - 170
     - 158

``egilsay_fm.sdc`` is a copy of ``constraints/egilsay_fm.sdc``. It reads on
its own in a session with any one corner loaded, and needs:

- the sign-off procedures in ``sdc.tcl``, which it sources from the sign-off
  installation for ``at_mean_arrival``,
- ``clock_tree_built`` set to 1 before it is read, or the budgets count from
  the clock source instead of the mean arrival,
- ``SIGNOFF_MODE`` set to hold ``scan_en`` at 0. Without it ``scan_en`` is
  timed as a free input, as in the flow.

The shift mode is in ``constraints/egilsay_fm_shift.sdc`` and is not part of
the hand-off.

Power
-----

The power grid ends in 20 VDD and 20 VSS straps on M9, 1.6 um wide at a
pitch of 21.6 um, which run the height of the core. The LEF blocks every
layer from M1 to M9 over the whole die, so the top routes nothing across the
block and joins its grid to these straps on M9. The signal pins lie on M4
and M5 at the edges.

Standard-cell power at TT is 12.86 mW at full load, 1.44 mW at idle and
4.90 mW at quarter load. The SRAMs add about 34.7 mW in every window by their
typical-only views, mostly internal power at their clock pins, which run
free. The specification gives 28 mW for them (3 mW for each descriptor bank
and 2 mW for each other SRAM). Both SRAM figures are estimates, and the top's
IR analysis should take the larger.
