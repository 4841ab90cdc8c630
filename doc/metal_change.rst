egilsay_fm release 1.5: orientation switch in metal
===================================================

Release 1.5 adds a switch that turns the lanes' orientation test off, and
makes it as a change in metal alone on the routed database of release 1.4.
Tracking asked for it because a predicted orientation bin is not always
reliable: in fast head rotation, or for a map point whose orientation was
never estimated, the test rejects good candidates. No cell is added, removed,
moved or resized. The change reconnects spare cells of 1.4 and reroutes the
nets that it touches on M2 to M7. Releases 1.0 to 1.4 are unchanged and
rebuild byte for byte.

The request
-----------

``CTRL`` (0x00) gains bit [1] ``ORIENT_OFF``, read and written with
``ENABLE`` and reset to 0. It is sampled at batch start on the edge that
samples R and ``MAXDIST``, and the sample holds for the whole batch. With the
sample at 1 a lane accepts a granted candidate whose level is within one of
the keypoint's, whatever its orientation bin. With it at 0 every outcome is
that of 1.4. The interface note and the specification carry the rule in
their 1.5 text, and a core reset clears the bit and its sample.

The logic
---------

The RTL change is small, and we wrote it first so that the layout change
could be proved against it.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``fm_regs``
     - ``ctrl_orient_off`` beside ``ctrl_enable``, on the register clock
       gate, written from write data bit 1 and read back in bit 1
   * - ``fm_ctrl``
     - ``orient_off`` sampled behind ``u_sample_gate``, the gate of the
       ``MAXDIST`` sample, with reset to 0
   * - ``fm_tile``, ``egilsay_fm``
     - the sample carried to the eight lanes
   * - ``fm_lane``
     - ``accept = grant && level_near && (orient_near || orient_off)``

In the routed netlist the same change takes 19 cells of six kinds (the
structural description ``metal/orient_switch.v``):

- two flops: the register bit on the clock net of ``ctrl_enable``, and the
  batch sample on the clock net of the ``MAXDIST`` sample, so that both sit
  behind the gates that their RTL names;
- the register bit's next state as an OAI22 and a NAND2, which load it
  exactly as ``ENABLE`` is loaded, from write data bit 1;
- the sample's next state as one NOR2 of the core reset and the bit;
- the read-back as two NOR2, a NAND2 and an AO22, which mask the released
  term of read data bit 1 while ``CTRL`` is addressed with the bit set;
- two BUFx4, one for each pair of tiles, on the sample's inverted output;
- one AO22 for each lane, used as an AND: the lane's orientation miss is
  masked by the inverted sample.

How the nets were found
-----------------------

The 1.4 netlist has no names inside the logic cones, so
``scripts/metal_nets.py`` binds each input of the description to a net of
the routed 1.4 netlist by name or by function:

- by name: the clock nets of ``ctrl_enable`` and of ``maxdist[0]``, and the
  inverted output of the write-data register bit 1;
- by function, computed over every assignment of the registers in a
  released register's input cone: the core reset in both polarities and the
  hold term of ``ENABLE`` in the cone of ``ctrl_enable``, and the three
  address terms in the cone of read data bit 1;
- by proof: for read data bit 1 and for each lane's ``operand_valid``, every
  gate net of the cone is masked in turn, and a net qualifies when the
  register's next state then equals the release's rule over every assignment
  of its cone. A term of a lane may also reach the lane's ``pending`` output,
  but only through the accept term or the orientation verdict; the read term
  may reach nothing else.

The script then puts the description into a copy of the netlist, moves the
readers of each masked term to its new net, and proves the registers that
the change was made for against the release's rule: the new bit loads as
``ENABLE`` does, the sample loads as bit 0 of the ``MAXDIST`` sample does,
read data bit 1 also reads the new bit wherever bit 0 reads ``ENABLE``, and
each lane accepts on its level alone while the sample is set. Any failure
stops the make before the layout is touched. The new nets also reach the
four tiles' ``unit_enable`` through the lanes' ``pending`` outputs. The
script lists those registers and leaves them, with the rest of the design,
to the equivalence check of the routed netlist against the 1.5 RTL.

The new registers sit in spare flops, whose names tell the equivalence
search nothing, and a first search of the changed netlist ended without an
answer after ten minutes. ``scripts/metal_hints.py`` therefore copies the
synthesis stages of the 1.5 RTL, which the search reads as hints, and
points their register ladder at the two spare flops. The search believes no
hint, and with them it proved the routed netlist equal to the 1.5 RTL in
under a minute.

The spares
----------

``flow/scripts/metal_eco.tcl`` runs on a copy of the routed 1.4 database.
It lists the free spares (every input on a tie net of its own module, output
open) and maps each cell of the description to the free spare of its kind
nearest to the mean place of what it connects to. The first round maps the
cells that touch the released netlist, and later rounds map the cells that
connect only to new ones, such as the two buffers, at the mean of their
neighbours. Each cell then looks again, in up to three rounds: it gives its
spare back and takes the free one nearest the mean of all its neighbours,
new cells included, so that a chain such as the register bit's NAND2, OAI22
and flop draws together (in run 37, ten cells moved in the first round and
one in the second). The script then lifts the dont-touch flags of the used spares
and of their tie nets, moves their inputs off the tie nets, joins the new
nets, moves the readers of each masked term, and sets the flags again. Inputs
that the description ties stay on their module's tie net. Unused spares keep
their ties, open outputs, fixed places and dont-touch flags, and stay out of
the scan chains. Cells that the change leaves without a reader would stay in
place, but this change leaves none.

The script stops if any cell is added, removed, resized or moved. It writes
the used spares with their cells, places and the net on each pin, the list
of rerouted nets, and a database after the edit, after global routing and
after detailed routing.

Routing
-------

Only the touched nets lose their wires: the released nets that gain or lose
a pin, the tie nets of the used spares, and the new nets. Global routing
runs in incremental mode with the release's layer adjustments, and the
detailed router joins those nets on M2 to M7, the release's routing layers.
Fill cells, taps and the M8 and M9 straps are untouched, and no antenna
diode can be added, so antenna faults are reported rather than repaired.

In run 37 the change took these 19 spares (lower-left corners in um):

.. list-table::
   :header-rows: 1

   * - cell of the change
     - spare
     - place
     - why there
   * - ``u_ctrl_load`` (NAND2), ``u_ctrl_bit`` (flop), ``u_sample_next``
       (NOR2), ``u_read_low`` (NOR2), ``u_read_term`` (AO22)
     - module 09: ``spare_09_nand2_0``, ``flop_0``, ``nor2_0``, ``nor2_1``,
       ``mux2_0``
     - 110.2, 70.7 to 111.6, 71.3
     - the module nearest the register block and the write-data and
       address registers
   * - ``u_ctrl_next`` (OAI22), ``u_read_mask`` (NAND2)
     - ``spare_07_oai22_0``, ``spare_07_nand2_1``
     - 89.0, 71.3 and 88.5, 71.6
     - between module 09 and the read-data register's drivers
   * - ``u_read_high`` (NOR2)
     - ``spare_05_nor2_1``
     - 67.1, 77.2
     - beside the address bit registers
   * - ``u_sample`` (flop)
     - ``spare_15_flop_1``
     - 164.8, 72.6
     - between the gate of the ``MAXDIST`` sample and the two buffers
   * - ``u_sample_tiles01``, ``u_sample_tiles23`` (BUFx4)
     - ``spare_16_bufx4_0``, ``spare_19_bufx4_0``
     - 181.8, 71.8 and 213.5, 64.8
     - at the mean of the sample flop and each pair of tiles' four lane
       gates
   * - ``u_lane_0`` to ``u_lane_7`` (AO22)
     - ``spare_16``, ``15``, ``18``, ``13``, ``23``, ``22``, ``19`` and
       ``21_mux2_0``
     - 143.3 to 241.3 in x
     - the nearest free AO22 to each lane's window logic; a module holds one
       AO22, so the lanes of a tile take neighbouring modules, up to
       28.9 um from their logic

Each lane could have used a NAND2 in place of its AO22 where the masked
term feeds an inverter, but not in the lane where the term is one input of
an AO221. We kept one kind for all eight lanes, so that the mapping is the
same rule everywhere. The price is that nine of the 40 AO22 are used, and
the nearest free AO22 is now 80.8 um from the farthest cell of the function
(the other kinds stay at 40.9 um, as in 1.4).

Timing, power and area
----------------------

Run 37 signed off the routed database with the whole sign-off command
(SIGNOFF PASS, 28 checks) and ran every project check. Run 38, the release
run, rebuilt the same final DEF (``ef8e8ba8``) from a clean checkout of the
release commit and gave the same figures as those below. Setup is +23.2 ps at
SS, on ``rst_n`` into its synchronizer as in 1.4, and the worst register
path is +30.7 ps, a lane's result as in 1.4; hold is +3.1 ps at FF
(+3.5 ps in 1.4), on the scan input of a tile copy's orientation register,
whose neighbourhood the new wires cross. Into the registers that the
change reaches (the two new flops, read data bit 1, the eight
``operand_valid`` and the four ``unit_enable``), the worst setup path is
+150.3 ps at SS, into tile 3's ``unit_enable`` from its keypoint
orientation, and the worst hold path +28.7 ps at FF (``make path-slack`` on
the hand-off views with the sign-off's extraction, run 37). The window test
had 240 to 350 ps of setup slack in 1.4, so the detour of each lane's term
through an AO22 up to 29 um away costs margin that the path could spare.

Standard-cell power at TT with the switch at 0 is 12.268 mW at full load,
1.164 mW idle and 4.514 mW at quarter load (goals at most 12.30, 1.170 and
4.53 mW), against 12.263, 1.164 and 4.512 mW in 1.4. With the switch set,
the full-load window draws 12.888 mW, since the lanes then score every
candidate of the right level: that figure is for integration and has no
goal. The cell area is that of 1.4, 7,282.9 um2, since no cell changed.

What was checked and what was not
---------------------------------

- The routed netlist is proved equal to the 1.5 RTL by the project's
  equivalence check, with the hints above, and by the sign-off command's own
  equivalence and RTL checks.
- The sign-off command's frozen check compares the routed DEF with that of
  1.4: no cell added, removed, resized or moved, the base layers, the ports,
  the pins and their order, the outline and the M8, V8 and M9 layers
  unchanged, and 54 nets rerouted. ``scripts/metal_wires.py`` lists the
  same 54: the 52 that the script touched and two released nets that the
  detailed router moved beside the new wires to clear a spacing fault.
- The spare check of 1.4 runs on 1.5 with the used spares apart: unused
  spares are tied, open, fixed, dont-touch and out of the chains, and each
  used spare is listed, joined in and out. Its two planted faults (a spare
  input moved onto a function net, and a used spare left off the list) make
  it fail.
- The two new flops are not scan flops, and the 19 cells of the change can
  be neither controlled nor observed by scan. The scan shift through the 16
  chains of 1.4 passes unchanged, and the bench covers the switch.
- Antenna faults are reported by the router (none), since a diode would be
  a new cell. The kit has no antenna rules in the sign-off command.
- Hold into the new flops and on the two gated clock nets that they joined
  was judged by the sign-off's timing at every corner, not separately.
