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
readers of each masked term to its new net, and proves each changed
register against the release's rule: the new bit loads as ``ENABLE`` does,
the sample loads as bit 0 of the ``MAXDIST`` sample does, read data bit 1
also reads the new bit wherever bit 0 reads ``ENABLE``, and each lane
accepts on its level alone while the sample is set. Any failure stops the
make before the layout is touched. The equivalence check of the routed
netlist against the 1.5 RTL covers the rest of the design.

The spares
----------

``flow/scripts/metal_eco.tcl`` runs on a copy of the routed 1.4 database.
It lists the free spares (every input on a tie net of its own module, output
open) and maps each cell of the description to the free spare of its kind
nearest to the mean place of what it connects to. The first round maps the
cells that touch the released netlist, and later rounds map the cells that
connect only to new ones, such as the two buffers, at the mean of their
neighbours. The script then lifts the dont-touch flags of the used spares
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
