28 Hold repair just under zero
==============================

Run 27's buffers came from hold repair at a margin of 0, which the speed
grade had set so that the AHB inputs reach the +2.5 ps at the fast corner
that sign-off asks of them. This run takes the flow's margin back to
-0.1 ps, as in release 1.0, and gives the AHB inputs their margin another
way: in the branch of the constraints that only the layout flow reads, hclk
has a hold uncertainty of 13 ps, 5 ps over sign-off's 8, until the last hold
repair of the flow. The global-route hook then reads the constraints again
without it, so that the final SDC, which the routed stages and the
hand-off read, carries sign-off's 8 ps. Everything else is run 27's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, hold
     - cells, buffers, area
   * - global route (port budgets at the routed clock)
     - -7.4, +4.0 ps
     - 40,545; 5,372; 7,248.0 um2
   * - routed and extracted (flow)
     - +3.3, +5.2 ps
     - 40,545; 5,372; 7,248.0 um2
   * - sign-off (whole command)
     - +7.6 ps at SS, +5.0 ps at FF
     - cell area 7,250.7 um2, cell power 12.627 mW

The layout has 2,374 buffers fewer than run 27's (its buffers were not
classed by origin, so the share of hold repair in that fall is not known),
and the area fell 137 um2 below it. The sign-off command passed 27 checks (IR, DRC, LVS,
frozen, equivalence, bench, gate-level simulation and mutants among them)
and failed only the goal of +10 ps of setup:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail setup_slack_ns: 0.007563 (at least 0.01)

The path is the keypoint-less port path from ``mr_ready`` (400 ps budget)
through the drain's occupancy sum to ``u_scoreboard.u_drain.queue_count[2]``,
and it carries two hold buffers, one at the port and one at the flop's
data pin. No setup margin was set in the flow, so repair stopped at zero
in its own timing, and the flow read the port paths with budgets counted
from its own clock arrivals (+3.3 ps after routing). The global-route
figure is the flow's after the constraints were read again at the end of
the stage, when the port budgets count from the routed tree. Run 29 sets a
setup margin.
