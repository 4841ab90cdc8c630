37 Orientation switch in metal
==============================

The first whole run of release 1.5: the orientation switch wired from 19
spares of the routed 1.4 database (final DEF ``d18976e9``, run 36), signed
off and checked with ``make metal-signoff METAL_SIGNOFF_ARGS=--record``
(43 minutes 47 seconds). The net finder bound all 18 inputs of the
structural description and proved the changed registers over every
assignment of their cones (read data bit 1 over 20 registers, each lane over
17), and left the four tiles' ``unit_enable`` to the equivalence check.
After the first mapping, the second look moved ten cells to nearer spares
in its first round and one in its second, so that the register bit's
NAND2, OAI22 and flop and the read-back's NOR2 and AO22 sit in module 09
beside the register block.

.. code-block:: text

   metal_nets PASS: 18 ports bound, 19 cells in the change
   reader pins moved to new nets: 9
   nets rerouted: 52
   nets with antenna faults: 0
   router violations: 0 on nets, 0 between macros
   metal_wires: 54 nets with other wires, 19 new, 52 of the 52 touched, 2 others moved by the router: _00065_ net7993
   PASS  frozen       8 of 8 items passed, 469 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS egilsay_fm-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one)
   power_6_final PASS: full 12.268 mW, idle 1.164 mW (9.5%), quarter 4.514 mW (36.8%), constant 0.765 mW
   power_6_final PASS: full 12.888 mW, idle 1.164 mW (9.0%), quarter 4.487 mW (34.8%), constant 0.522 mW   (switch set)
   gating PASS: 98.9% of flops behind a clock gate (at least 90%), 120 ungated, on 6_final.odb
   vt_share PASS: SLVT 4268 of 40713 cells, 10.5% (at most 25%), on 6_final.odb
   scan_shift PASS: 16 chains, 11223 flops, 1554 cycles, 13657 bits compared
   reset_x PASS: no unknown control output in 215 clk and 74 hclk samples   (RTL and netlist)

The spare check first stopped, since the 1.4 spare list that it compares
places with was read from the 1.4 copy's check folder, which this build
folder had never filled. The list is now written again from 1.4's first
global placement into a folder of 1.5 (``build/metal/spare_start``), which
also keeps it apart from the spare check of 1.4 when the two releases are
signed off side by side. The check, its two planted faults and the power
breakdown then ran on the same database:

.. code-block:: text

   reach    40094 cells of the function, farthest 80.8 um from the nearest unused spare of a kind, kinds beyond 12   FAIL, pending
   ties     1482 spare inputs on 80 nets of 80 tie cells, farthest load 3.3 um, faults 0   pass
   outputs  661 unused spare outputs, on a net 0                                          pass
   chains   78 unused spare flops, scan flops 0, reaching a port or the function 0        pass
   used     19 spares of metal_used.txt, faults 0                                         pass
   spares OPEN: reach on the pending list
   spare_fault PASS: the spare check failed on the planted input
   spare_used_fault PASS: the spare check failed on a used spare left off the list
   power_breakdown PASS: full 12.265 mW, idle 1.161 mW, quarter 4.511 mW

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (run 32)
     - 1.5 (run 37)
   * - setup at SS (sign-off)
     - +23.3 ps
     - +23.2 ps
   * - hold at FF (sign-off)
     - +3.5 ps
     - +3.1 ps
   * - into the registers that the change reaches (hand-off views)
     - none
     - setup +150.3 ps, hold +28.7 ps
   * - full, idle, quarter at TT (switch at 0)
     - 12.263, 1.164, 4.512 mW
     - 12.268, 1.164, 4.514 mW
   * - cell power and area (sign-off)
     - 12.526 mW, 7,282.9 um2
     - 12.532 mW, 7,282.9 um2

The hand-off of 1.5 passed (``handoff PASS: 11 views, 733 port bits``, 78
spare flops with their clock pins tied low set apart), and its spare list
marks the 19 used spares. The constant match-phase budget of 1.5 is derived
from this run: 0.2 x 12.268 - 1.164 = 1.290 mW, kept at 1.28 mW. Not run in
this run: the other five releases.
