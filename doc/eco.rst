egilsay_fm release 1.1: distance limit by ECO
==============================================

Release 1.1 adds an absolute limit on the best distance to the ratio test.
The ratio test alone passes a keypoint whose best candidate is far away
whenever its second candidate is farther still, and tracking needs such
keypoints dropped. The change is made as a functional ECO on the routed
database of release 1.0, which stays as it was: ``make signoff`` still
rebuilds 1.0 byte for byte and signs it off, and then builds and signs off
1.1 from it.

The change
----------

A register ``MAXDIST`` at 0x20 (RW, bits [8:0], reset 256) is sampled at
batch start together with R and holds for the whole batch. A keypoint passes
when at least one candidate survives, best x 16 < second x R and best <=
``MAXDIST``. Distances run from 0 to 256, so at the reset value every outcome
of 1.0 is unchanged. Ports, pins, the record format, latency and throughput
are unchanged. The interface note and the specification carry the rule in
their 1.1 text.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``fm_ahb_slave``, ``fm_cdc_handshake``
     - write data widened from 4 to 9 bits, on the same clock gates
   * - ``fm_regs``
     - ``maxdist_reg`` at word address 8, reset 256, read with its upper
       bits at 0
   * - ``fm_ctrl``
     - ``maxdist`` sampled on the edge that samples R, behind a new clock
       gate ``u_sample_gate`` that opens for that edge and in reset
   * - ``fm_reduce``
     - ``final_dist <= maxdist`` formed beside the ratio products and
       joined in the final AND of ``pass``

The R sample in ``fm_ctrl`` runs on the free clock. The new sample has a
gate of its own, so that every new flop sits behind a clock gate and the
gating share does not fall.

How it is built
---------------

``eco/maxdist.patch`` holds the RTL, model, testbench, specification and
interface text. ``make eco`` copies the checkout into ``build/eco/tree``,
applies the patch there and synthesizes the patched RTL with the release's
own script. The copy's build folder is ``build/eco``, so its synthesis,
checks, sign-off and hand-off targets serve the changed design, and it sees
the release's results as ``build/base``.

``scripts/eco_cones.py`` reads the patched and the released netlists and
cuts out the fan-in cones of the new state elements and of the released
registers listed in ``eco/registers.txt``. A cone stops at registers, ports
and SRAM outputs, and at any net that feeds the D pin of an unchanged
register, since that net carries the same function in the layout. This keeps
the accumulator merge out of the cone of ``upd_pass``, since the inputs of
``acc_dist`` and ``acc_second`` carry the best and second distances. A
register that reads a new element and is not listed stops the script.

.. list-table:: Cones, from the patched synthesis (33,051 standard cells)
   :header-rows: 1

   * - part
     - count
   * - new flops
     - 28: ``u_slave.write_data[8:4]``, ``u_crossing.access_data[8:4]``,
       ``u_regs.maxdist_reg[8:0]``, ``u_ctrl.maxdist[8:0]``
   * - new clock gate
     - ``u_ctrl.u_sample_gate``
   * - changed registers
     - 10: ``u_reduce.upd_pass``, ``u_regs.read_data[8:0]``
   * - gates of the cones
     - 289
   * - boundary nets read from the layout
     - 145
   * - cells of the same ten registers' cones in the 1.0 netlist
     - 308

``flow/scripts/eco_patch.tcl`` then edits ``6_final.odb`` of 1.0 in one
session. It records every instance and the pins of every net, starts the
global router in incremental mode and takes the fillers out. It creates the
cone cells (gates with an ``eco_`` prefix, state elements under their RTL
names and as scan flops), gives the five newly read ``hwdata`` bits the input
buffer that every other port has, moves the D pins of the changed registers
to the new cones and removes the gates left without a load. Each new cell
starts at the mean place of its neighbours. Each new flop hangs on the clock
net and scan enable of the released register nearest to it among those that
share its clock in the patched netlist (its twin), and goes into the scan
chain just ahead of that twin. The new clock gate takes the size and place of
``u_ctrl.u_count_gate``, and its flops start there. With every released cell
locked, the legalizer places the new cells, and the script stops if any
released cell has moved.

Repair then sizes and buffers the new cells and nets, and the released nets
whose pins changed, with every other released cell and net held. It aims 60
ps past the clock for setup and 2 ps for hold, with placement parasitics.
Fillers that no new cell overlaps come back under their own names and
places. Nets whose pins changed lose their wires, the incremental global
route gives them guides, and the router runs once over the whole block with
every other wire in place. Fillers fill the gaps left, and the final stage
(extraction, netlist, GDS) is the release's.

The edit also writes the names of the removed cells and of the new clock
sinks. ``scripts/eco_except.py`` turns them into the except list of the
frozen-layout check (``signoff/egilsay_fm_eco_except.toml``), and the sign-off
compares the committed list with the one just built.

Targets
-------

The change must meet every target of the specification with nothing eased:
setup and hold in both modes, static IR drop per rail, DRC, LVS, the idle and
quarter-load ratios with the constant match power, clock gating, the SLVT
share, the scan shift through every chain with the new flops, and the state
after reset. Its own sign-off configuration (``signoff/egilsay_fm_eco.toml``,
name ``egilsay_fm-eco``) includes the same locked limits and adds a
``[frozen]`` table on the 1.0 DEF that keeps ports, pins, pin order, outline,
placement and clock tree, with the removed cells and new clock sinks as
exceptions.

We set three goals from the patch before the first layout run. The cones
hold 318 cells (289 gates, 28 flops and the clock gate), and the released
cones of the changed registers 308. Each bound allows twice that for buffers
and sizing.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
   * - ``cells_added``
     - at most 636
     - 2 x 318 cells of the new cones
   * - ``cells_removed``
     - at most 616
     - 2 x 308 cells of the released cones of the changed registers
   * - ``cells_moved``
     - 0
     - every released cell is locked

Results
-------

From run ``16_eco`` (``runs/16_eco.rst``), the sign-off of the change with
``--record``, against release 1.0 (run ``15_release``). The release run
``17_release_1_1`` rebuilt both layouts byte for byte and matched both
records.


.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     -
     - 346, 155, 0, 0
   * - nets rerouted
     -
     - 756
   * - worst setup, SS
     - +80.2 ps
     - +77.9 ps
   * - ratio-test path into ``upd_pass``, SS
     - +96.2 ps
     - +77.9 ps
   * - worst hold, FF
     - +3.7 ps
     - +2.5 ps
   * - static IR drop, VDD and VSS
     - 2.50% and 2.57%
     - 2.50% and 2.57%
   * - full-load power (standard cells, TT)
     - 12.354 mW
     - 12.377 mW
   * - idle and quarter-load ratios
     - 11.1% and 37.8%
     - 11.1% and 37.8%
   * - constant match power
     - 0.737 mW
     - 0.737 mW
   * - flops behind a clock gate
     - 99.4% (62 ungated)
     - 99.4% (62 ungated)
   * - standard cells at synthesis, routed
     - 33,466, 41,082 (run 15)
     - 33,051, 41,273 (run 17)

Of the 346 added cells, 289 are the cone gates, 29 the state elements, five
the input buffers and 23 come from repair. The router rerouted 756 nets: the
203 released nets whose pins changed, the new nets, and neighbours that it
moved. Of the 475,885 fillers, 1,425 lay under new cells and were replaced.

The ratio-test path is now the block's worst setup path, with 18 ps less
slack than in 1.0, where the lane result ``result_dist`` was the worst
(``make path-slack`` on the hand-off netlist and SDC with sign-off's
extraction gives +96.2 ps into ``upd_pass`` for 1.0 and +77.9 ps for 1.1).
The limit compare sits beside the products, so the path gains no level of
logic. The loss lies in the new compare cone, whose full adders run with
slews of 50 to 78 ps at SS, since repair of the change stops once its aim
of 60 ps past the clock is met on placement parasitics. The worst hold
path is the same in both releases, ``hwrite`` into
``u_host.u_slave.write``. It lost 1.2 ps because the five new write-data
flops load the clock net of the AHB transfer gate, which delays the capture
clock of that register.

What was checked and what was not
----------------------------------

- The sign-off command checks the change as a whole: its equivalence check
  compares the routed netlist with the patched synthesis and its RTL check
  with the patched RTL, and our own ``make eq`` in the copy proves the routed
  netlist equal to the patched RTL.
- Every run of the 1.0 testbench passes bit for bit on the patched design.
  The new checks sit in one run, ``+test=maxdist``, because the sign-off
  command takes at most twelve runs and 1.0 has eleven. The mutants are drawn
  from the patched RTL.
- The frozen-layout check keeps placement, clock tree, pins and outline. It
  does not keep the metal layers, since the change reroutes nets.
- The reset value of the batch's copy of the limit in ``fm_ctrl`` cannot be
  seen at the ports, because every batch start loads it before it is read.
- The SRAM views are still typical only, as in 1.0.
