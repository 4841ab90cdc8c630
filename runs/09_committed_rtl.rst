09 Layout of the committed RTL
==============================

The whole flow from synthesis to the GDS on the RTL of commit ``455ffa1``
(netlist SHA-256 ``e5784178``, 33,476 cells with the ten macros, 33,466
standard cells, 11,186 flops, 156 clock gates),
then sign-off's slack, electrical and clocks groups. The netlist of runs 05
to 08 came from RTL that was still being changed, and the two differ.

What failed
-----------

Two of run 08's settings did not carry over to the new placement:

- Five SRAM chains were single cells driving 73 to 125 of wire. On the
  global routes four of them had no size that kept the slew at the pin under
  70, and the fifth, bank 0's, grew from 60 ahead to 93::

      [WARNING FLW-0959] No size of sram_clock_1_7_0 keeps the slew at g_tile[0].u_tile.u_bank1.u_macro/clk under 70 ps.
      [INFO FLW-0960] g_tile[0].u_tile.u_bank0.u_macro/clk driven by sram_clock_0_2_0 as BUFx12_ASAP7_75t_SL: 93.3 ps ahead, slew 69.4 ps.

- With 15% of M4 and M6 held back, the global route kept overflow at the
  banks' pin edges: two edges after repair in one run, one edge in the first
  route of the next::

      global route overflow: 1 edges
      make: *** [tools/pnr.mk:197: build/flow/5_1_grt.odb] Error 1

Diagnosis
---------

A single cell at the tap has to drive the whole wire and the SRAM's 25 fF
pin, so its edge at the pin is slow, and the placement estimate misjudged
its delay by over 30. With a delay cell at the pin, the long wire ends at a
small input and the edge at the pin comes from a local cell.

The overflow is the same structural shortage as in run 06: the horizontal
wires across the SRAM row have M6 alone, and the new placement puts a little
more of them at banks 4 and 5. Real tracks were still free.

Fix
---

A tap more than 30 away always gets a delay cell at the pin, and M4 and M6
hold back 10% of their tracks. The stage now also fails on overflow left by
its last incremental route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow (own extraction)
     - sign-off
   * - setup WNS at SS
     - +51.1
     - +60.7
   * - setup TNS at SS
     - 0
     - 0
   * - worst hold at FF
     - +4.1
     - +3.1
   * - mean register latency at SS, FF
     - 328, 224
     - 331, 228
   * - port registers from the mean at SS
     - 13.1
     - 14.3 (limit 44.4)
   * - clock pin slew at TT
     -
     - 30.1 (limit 60)
   * - SRAM leads at SS, FF
     - 54 to 68, 39 to 52
     -
   * - hold buffers, at SRAM inputs
     - 5,699, 0
     -
   * - global route overflow, also after repair
     - 0
     -
   * - router violations, on nets and between macros
     - 0, 12
     -
   * - cells and area (no taps or fillers)
     - 43,978, 7,504 um2
     -

Sign-off's worst setup path is the flow's: the ratio test, from
``u_reduce.merged_slot[1]`` into ``upd_pass``, whose launching register is
clocked 62 after its capturing one. The worst hold path is a scan input,
``scan_in[0]`` into ``u_gather.g_slot[0].beat[194]``. Global routing holds
120% of what detailed routing can fill where banks 5 and 6 meet, over 11% of
the die, and detailed routing closed in eight rounds all the same. A second
run of the stages from the clock tree on wrote the same DEF, byte for byte.

Not checked
-----------

The twelve macro spacing violations stay open for the floorplan. Sign-off's
routing, DRC, LVS, IR and power checks were not run, nor the equivalence of
``final.v``. The clocks group took 22 minutes.
