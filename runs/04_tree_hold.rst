04 Hold repair after the clock tree
===================================

The clock tree stage with the SLVT tree, the platform's bars on clock gates
and on the HB delay cells, and a hold margin of 5 ps.

What failed
-----------

Hold repair found 3,943 endpoints that missed hold and stopped at its cap of
8,353 buffers, 20% of the cells, with hold still missed by 9.9 at the fast
corner. Then the design check failed::

    supply_pins            FAIL 48 supply pins on no supply net, such as sram_clock_0_1_0/VDD ...

Diagnosis
---------

Before repair, 1,813 data pins and 2,098 scan inputs missed hold by up to 57
at the fast corner. The data pins were almost all port registers:

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
   * - ``u_mp_port.skid_data``
     - 281
   * - ``u_mp_port.out_data``
     - 264
   * - ``u_gather.g_slot[*].beat`` (four slots)
     - about 1,160

Their paths start at an input port, with a minimum delay of 0 from the
reference register of the mean arrival. The reference clock path takes the
early derate, the capture path the late one, and no common path is credited.
At the fast corner that asks about 35 of a path of a buffer and a wire::

    Startpoint: kp_data[43] (input port clocked by clk)
    Endpoint: u_gather.g_slot[3].beat[43]$_DFF_P_
      202.18   g_tile[2].u_tile.u_lane0.kp_operand[232]$_DFF_P_/CLK (reference)
      216.94   u_gather.g_slot[3].beat[43]$_DFF_P_/D
      241.18   u_gather.g_slot[3].beat[43]$_DFF_P_/CLK
      255.56   data required time
      -38.63   slack (VIOLATED)

The scan inputs miss where neighbours of a chain sit on different gated
branches. Repair had only BUFx2 and its like, each about 10 ps at the fast
corner, for these. The SRAM inputs did not miss at all with the 60 ps lead.

The supply fault was the hook's own: the SRAM chain buffers were made
without a ``global_connect``.

Fix
---

The HB delay cells are freed from the clock tree on, the margin is 0, the
clock gates are free for the tree builder, and the hook connects supplies.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (run 05)
   * - hold buffers at the tree stage
     - 8,353, stopped at the cap
     - 4,613
   * - worst hold at FF after repair
     - -9.9
     - +6.0
   * - worst setup at SS after repair
     - +7.8
     - +0.9
