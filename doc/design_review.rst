Design review
=============

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand. Each finding below was shown with a
concrete failing case, and the plan was fixed before the RTL was written. A
second reading of the plan found the cases marked R2. The cases marked R3
come from a reviewer of release 1.3's clock-power changes, who read their
plan with the first version of the RTL change, before any layout of it was
signed off, and ran release 1.2 and that RTL side by side. The cases marked
R5 come from a reviewer of release 1.5, who read its requirement, the 1.5
text of the interface note and the specification, the RTL change and the
plan of the change in metal with the first layout made from it, and checked
that layout by simulation of the routed netlist, timing and a comparison of
the DEFs with those of 1.4. The cases marked R6 come from a reviewer of
release 1.6, who read the requirements, the floorplan and clocking notes,
the derivative note and its scripts before the first layout run, and worked
the macro and pin fit, the broadcast and write distances, the straps
against IR and the clock distribution through them, with the 1.4 layout as
data. The cases marked R7 come from a reviewer of release 1.7, who read the
requirements, the floorplan and clocking notes, the derivative note, the
area-recovery note and its patch before the first layout run, and worked
the cell area of each region against its rows, the lanes' fit in the
channels and bands, the distances, the straps against IR, the rows and
taps, the pins and the spares through them, with the routed 1.6 layout and
the 1.7 floorplan as data. The last column names the test or run that
covers each one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Keypoints offered back to back wait in a port buffer for the gather's
       four-cycle slot, so from the fourth keypoint on the latency from
       acceptance to scoreboard write is 25 cycles against 20.
     - high
     - ``kp_ready`` is a registered credit for the gather's next slot, so an
       accepted keypoint starts at once (A + 18).
     - latency assertions in the gather, reduction and scoreboard, active in
       every testbench run
   * - 2
     - Sixteen entries of one keypoint on one bank fill the 32-entry
       candidate queue, and a full flag cannot stop the two or three cell
       reads in flight, so candidates are lost.
     - high
     - Cell reads stall while fewer than 12 pool entries are free.
     - testbench run ``hotspot``, bit-exact against the model
   * - 3
     - A drain that learns of ``mr_ready`` a cycle late needs two cycles a
       record (batch 4,136 cycles), and AHB inputs that all land in pin flops
       leave no way to insert a wait state or an ERROR in the first data
       cycle.
     - high
     - ``mr_ready`` drives the output register's enable, and the AHB
       address-phase inputs feed ``hreadyout``, ``hresp`` and the address
       registers through one level of logic.
     - testbench runs ``random`` (drain under random ``mr_ready``),
       ``ahb`` and ``workload`` (throughput figure)
   * - 4
     - A short core reset during an AHB write clears the acknowledge before
       the AHB side sees it, so the write is done twice; a short AHB reset
       leaves the acknowledge high, so the next read returns old data.
     - high
     - Each reset is carried into the other domain and stretched past a
       handshake round trip, an in-flight transfer ends with ERROR, the core
       acts only on a request edge after its reset, and no request rises
       while the acknowledge is high.
     - testbench runs ``core_reset`` and ``ahb_reset``
   * - 5
     - A batch with no map points or no keypoints cannot be sent, so every
       later batch is misaligned.
     - high
     - Bit 286 marks an empty beat, which with last set closes the phase
       without an item.
     - testbench run ``empty``
   * - 6
     - A keypoint with no candidate never closes, so the drain hangs or drops
       a match.
     - medium
     - The gather sends an end marker for every keypoint, and the reduction
       closes on it.
     - testbench run ``empty``
   * - 7
     - A 14 um lane channel leaves rows of 10 um after the halos, which get no
       well taps, and has no room for the read-data registers and SRAM hold
       buffers.
     - high
     - Channels are 20 um, and the SRAM clock pins sit on an early branch of
       the tree so that skew covers their hold.
     - tap rule in the early sign-off run on the placed database, the CI
       floorplan check; the hold-buffer count after the first clock tree
   * - 8
     - With free-running flops and pin-gated registers, idle power is 26% and
       quarter load 44% of full load.
     - high
     - Two levels of gating, unit gates closed whenever their unit is idle,
       at most 2% of flops free-running, no gate on fewer than about eight
       flops.
     - power script on the placed and then the routed database, three
       windows of the ``workload`` run
   * - 9
     - 48,000 cells cannot fit 5,800 um2, since the scan flops alone take
       3,390 um2; at a realistic 7,000 um2 the utilization is 58%.
     - medium
     - The estimate is 7,000 um2 and the core about 437 x 87 um; the outline
       is fixed at RTL freeze from the scan-mapped netlist.
     - floorplan check at the floorplan of the frozen netlist
   * - 10
     - ``kp_ready`` on a free-running flop and the data flops behind a gate
       differ by 40 to 80 ps of clock arrival, beyond the 30 ps target.
     - medium
     - All registers of a port sit at the same clock-gate depth, and gated
       branches are balanced by the tree builder.
     - sign-off clocks check and the port-skew figure after the clock tree
   * - 11
     - The kit's fakeram Verilog ORs a write into the old word, and its
       register-file model has one port and no mask, so a second batch fails
       bit-exactness.
     - high
     - Each SRAM wrapper's macro has its own behavioural model.
     - testbench run ``rewrite``
   * - R2-1
     - A load that ends at the 512th map point leaves a closing beat in the
       port buffer, which then closes the next batch's load, and every later
       batch is misaligned.
     - high
     - A phase ends only on a beat with last; items after the 512th are
       accepted and discarded. The same rule holds for keypoints.
     - testbench run ``corners``
   * - R2-2
     - Unit gates held open for the whole match phase leave a constant power
       that uses up the quarter-load budget.
     - high
     - Gather, reduction and scoreboard gates open from registered pipeline
       occupancy. The constant match power is held to 0.2 x full - idle of
       the routed figures (1.13 mW), which keeps quarter load within 40%.
     - power script, quarter-load window and constant match power
   * - R2-3
     - A reset of one domain clears crossing data that the other domain is
       about to sample, so a read returns 0 with OKAY or a write stores mixed
       bits.
     - high
     - The crossing's holding registers have no reset and load only for a new
       handshake; a transfer acknowledged before a core reset completes with
       OKAY.
     - testbench runs ``core_reset`` and ``ahb_reset``
   * - R2-4
     - An AHB transfer in the first cycle after ``hresetn`` rises meets the
       slave's still-active synchronized reset, and is lost with OKAY.
     - high
     - Address-phase capture samples ``hresetn`` directly, and a captured
       transfer waits in wait states until the slave leaves reset.
     - testbench run ``ahb_reset``
   * - R3-1
     - Release 1.3's plan skips the reloads of the broadcast register and
       of the tiles' copies. A ``scan_en`` pulse while a keypoint is served
       reloads every slot and pool tag with all gates open, but leaves the
       broadcast marks set, so after it the register keeps the old words
       where release 1.2 loads the new ones; a pulse that leaves a stale
       grant with an empty queue keeps the mark set into the next keypoint.
     - high (only with ``scan_en`` raised during a batch)
     - ``scan_en`` clears ``bcast_held`` and marks every tile copy behind,
       and an empty queue clears ``bcast_held`` too. Assertions hold that the
       mark is never set with an empty queue and that the served keypoint's
       slot is never written while it is held.
     - the reviewer's side-by-side bench of 1.2 and 1.3 with injected
       ``scan_en`` pulses (no mismatch after the fix); the gather's
       assertions in every testbench run
   * - R3-2
     - The tile clock enable's ``lane_pending`` term is covered by
       ``unit_enable`` (a lane has work only from a grant, which opens the
       unit clock), and it adds a path from the lanes into the enable of the
       gate at the top of the tile's branch.
     - medium
     - The term is dropped; an assertion holds that no lane or bank work is
       pending with the unit clock closed.
     - the tile's assertions in every testbench run; the gating check at
       sign-off
   * - R3-3
     - A third level of gating in the tiles leaves fewer free nets near the
       banks for the SRAM clock chains, and the power figure is only good
       after the tree.
     - medium
     - Judged on the routed layout: the SRAM clock chains found their taps
       and sign-off's clock checks pass.
     - sign-off ``clocks`` check of release 1.3; runs 25 to 27
   * - R3-4
     - The specification still describes two levels of gating, and new
       power-only flags (``bcast_held``, ``tile_current``, tile enable
       terms) give mutants that no port can show.
     - low
     - The specification of release 1.3 describes the tile gate and the
       skipped loads; such survivors are listed with the others.
     - the release record's mutant list
   * - R5-1
     - The full-load figure with the switch set was to come from the
       workload run with ``+orient_off=1``, which the 1.5 bench refused and
       the 1.4 bench would have ignored, so the figure would have been that
       of the switch at 0.
     - high
     - The bench takes ``+orient_off=1`` on ``+test=workload`` alone and
       prints ``FIGURE orient_off 1``; the power script fails when a run
       with added plusargs does not print the line that it names.
     - ``make metal-signoff``, the power check with the switch set
   * - R5-2
     - The net finder proves each lane's ``operand_valid`` but not the
       lane's ``pending`` output, which also reads the accept term and
       reaches the tile's ``unit_enable``. A netlist whose ``pending`` reads
       the orientation verdict before the masked net would pass every proof
       of the script.
     - medium
     - The finder lists the registers that the new nets reach beyond those
       it proves (the four ``unit_enable``), and the note says that the
       equivalence check of the routed netlist covers them.
     - the equivalence check of the routed 1.5 netlist against the 1.5 RTL
       (``make metal-signoff``)
   * - R5-3
     - A first equivalence run of the changed netlist ended without an
       answer: the new registers sit in spare flops whose names tell the
       search nothing.
     - medium
     - The synthesis stages of the 1.5 RTL go to the search with their
       register ladder pointed at the two spare flops
       (``scripts/metal_hints.py``); the search believes no hint.
     - the equivalence check of the routed 1.5 netlist (``make
       metal-signoff``)
   * - R5-4
     - The detailed router moved the wires of two released nets beside the
       new ones, so the count of rerouted nets from the script's own list
       was short by two.
     - medium
     - The nets whose wires differ from 1.4's are listed from the two DEFs
       after the route (``scripts/metal_wires.py``), and the record gives
       the sign-off command's ``nets_rerouted`` with the two named.
     - ``make metal``; the frozen check of the sign-off
   * - R5-5
     - A write to ``CTRL`` sets both bits: driver code that writes 0x2 to
       set the switch also clears ``ENABLE``, and code of the earlier
       releases that wrote 1 in bit 1 now turns the orientation test off. A
       read returns the register, not the running batch's sample.
     - medium
     - The interface note and the integration notes say so.
     - ``+test=orient`` (read-back of both bits, a write in mid-batch that
       takes effect at the next batch)
   * - R5-6
     - Cells of one chain were mapped to spares far apart (a NAND2 75 um
       from the OAI22 it drives), since the first round placed each cell
       by the released nets alone.
     - low
     - After the first mapping, each cell in turn takes the free spare
       nearest the mean of all its neighbours, new cells included, for up
       to three rounds.
     - ``make metal``, the mapping in ``reports/metal.txt``
   * - R5-7
     - The list of used spares gave centres while the spare list and the
       spare check give lower-left corners.
     - low
     - Every list gives lower-left corners.
     - the spare check and the spare list of the 1.5 hand-off
   * - R5-8
     - The spare check's new item for used spares had no planted fault.
     - low
     - ``make spare-used-fault`` drops the first used spare from a copy of
       the list and passes only if the check's used item then fails.
     - ``make metal-signoff``
   * - R5-9
     - The two new flops are not scan flops, and the cells of the change
       cannot be controlled or observed by scan.
     - low
     - The test notes and the metal-change note say so; the bench covers
       the switch.
     - ``+test=orient``; the scan shift through the 16 chains of 1.4
   * - R6-1
     - Giving the SRAM grid straps of its own cut the core's M5 straps over
       each SRAM and its 2 um halo, so the rails just beside each macro
       kept no via up to M5 over 37 to 54 um (PDN-0257 ten times on the 1.4
       layout, the drop on those rails tripled in the grid tool's solver).
     - medium
     - The SRAM grids have no halo.
     - the grid stage of run 39 (no PDN-0257); sign-off's IR check
   * - R6-2
     - At the default offset one VDD strap of the cell-list store's grid
       lay over its column of signal pins and 32 nm past the macro, with no
       via to the supply bars and in the way of the vias onto 139 pins.
     - medium
     - One SRAM grid per master, with offsets that keep every strap 0.2 um
       inside both edges (0.6 on the store); a floorplan-check item holds
       every M5 supply strap 0.2 um clear of every SRAM signal pin.
     - the floorplan check's ``sram_pins`` item, seen to fail on a strap
       laid over a bank pin (run 39)
   * - R6-3
     - The note scaled the whole worst drop by 1.25 / 1.125 to 3.07% and
       gave no method for the figure at 1.25 GHz, while the SRAM estimates
       are 28 of the 79 mW that the analysis feeds.
     - medium
     - The note gives the method of release 1.2 (the drop in proportion to
       the total power with the estimates raised) and the whole-drop
       scaling only as a bound.
     - the derivative note, section Power grid, with the sign-off figures
       of the release run
   * - R6-4
     - The clock comparison listed four criteria without an order or a
       stage, and left out setup slack, which a later mean arrival takes
       from the reset path one for one.
     - medium
     - Both distributions were carried to the global routes from one
       placement and decided on setup with the reset path and hold buffers
       first, then the port registers, then insertion and clock power.
     - run 40
   * - R6-5
     - The trunk listed every gated net to the tree builder, which the 1.0
       clocking note credits with the balance of gated against free
       branches.
     - medium
     - Measured in the comparison: the trunk spread the arrivals over
       284 ps and lost; the builder's tree is kept.
     - run 40
   * - R6-6
     - The reset synchronizer's first stage was free to go anywhere, and in
       1.4 it sat 276 um from ``rst_n``, where the path held +23.3 ps.
     - medium
     - A 10 x 10 um region at the ``rst_n`` pin holds the first stage.
     - run 40 (+133.4 ps on the global routes); the slack check of the
       sign-off
   * - R6-7
     - The pins took their sides from 1.0's coordinates and stayed on the
       spine's 82 um rather than spreading over the new edges, and nothing
       checked their order.
     - medium
     - Sides are chosen by interface, each side's 1.0 span is scaled to the
       whole edge, and a floorplan-check item holds the order of 1.0 within
       each interface.
     - the floorplan check's ``pin_order`` item, seen to fail on two
       swapped keypoint pins (run 39)
   * - R6-8
     - The distance table took the descriptor write from the binner, while
       the map-point port register drives every bank's write data
       directly, and named the clock pin as the top write-data pin.
     - low
     - The table gives the port register as the source (two cycles,
       334 um at worst with the pins over the whole edge).
     - the derivative note, section Distances against the budgets; the
       sign-off's slack check
   * - R6-9
     - The band table put the north tiles' lanes in the north strip, while
       every SRAM has its read data at the bottom of its pin edge.
     - low
     - The table and the area of each tile's rows follow the pin heights.
     - the derivative note, section Floorplan
   * - R6-10
     - The copy of the checkout had been patched from an earlier version of
       the patch.
     - low
     - Every run starts from ``make narrow-tree``, whose stamp holds the
       patch.
     - runs 39 to 42
   * - R7-1
     - The copy of the checkout had been made from an earlier version of the
       patch, with another SRAM clock lead and lead range.
     - low
     - Every run starts from ``make compact-tree``, whose stamp holds the
       patch.
     - runs 44 and 45
   * - R7-2
     - The region table of the note summed each strip over its width. Per
       column, 1.6's cells would fill 99% of the north strip west of the
       spine and 80% of the south strip there, above the placer's 62%.
     - medium
     - The note gives the table by column, with 1.6's cells over 1.7's free
       area and the cells that 1.7 placed there.
     - ``make region-area`` on the placement of run 44 (no region above
       62%) and on the routed layout of run 45 (at most 66.1%, a lane
       channel); no overflow in the global route of run 44
   * - R7-3
     - An aim of 55 ps for the SRAM clock pins cannot fit 1.6's spread of
       55.3 to 76.2 ps into 50 to 70 ps, since the spread (20.9 ps) is wider
       than the range.
     - medium
     - The aim stays at 60 ps. After the detailed route each pin more than
       5 ps from it on the extracted wires gets its chain sized again, and
       the chain's tap among those within 10 ps is the nearest.
     - the final clock report of run 45 (56.8 to 63.7 ps ahead)
   * - R7-4
     - Halving the M8 and M9 pitch covers two spans of the drop, while the
       current per unit of free area outside the macros rises 1.47 times
       and the 1.6 bound at 1.25 GHz (2.88% on VSS) left 0.12 points.
     - medium
     - The M7 links also come at 10.8 um (0.288 wide, which keeps their
       share of M7), so a cell's current runs at most 5.4 um on M6 to M7.
     - sign-off's IR check of run 45 (1.54%) and the figure at 1.25 GHz in
       the area-recovery note
   * - R7-5
     - 43 of the 119 west pins (28 before bank 0, 15 before bank 2) land in
       front of the west banks, 2.16 um from the die edge, and the note gave
       no count.
     - low
     - The note gives the count and the escape on M5 and M6.
     - the global route (no overflow) and detailed route (no violation) of
       runs 44 and 45
   * - R7-6
     - ``rst_n`` lands in front of bank 0 (y 117.18), so the reset
       synchronizer's 10 x 10 region would overlap the bank.
     - low
     - The region takes the rows that start at the west edge nearest the
       pin, the north strip's west end (y 119.34 to 124.47).
     - the reset path in the sign-off's slack check of run 45
   * - R7-7
     - The note counted four rows more under each bank in the band, where
       the south row's top falls inside a row and the band gains seven;
       about 616 um2 in all, not 560.
     - low
     - The note gives the row counts and area.
     - the area-recovery note, section Outline
   * - R7-8
     - The distance table used the channel's centre for the broadcast, a
       match pin at (2.2, 0) where the ``mr_*`` pins span 76.9 to 238.3,
       and keypoint registers in the spine where 1.6 placed many west of it.
     - low
     - The table gives the far edge, the real pin span, a register at the
       far end of the north strip, the budget and the wire's share.
     - the port paths in the sign-off's slack check of run 45
   * - R7-9
     - The note gave 1.6's spare share as exactly 1.50%, where it was
       1.495% and under the 1.5% that 1.7 is held to.
     - low
     - 50 modules; the spare check of 1.7 holds 1.5% to 2%.
     - the spare check of run 45 (1.57%)
   * - R7-10
     - The note, the floorplan check and the checks' target gave different
       utilization figures, and two comments disagreed with the note.
     - low
     - The utilization check holds the floorplan's 67% within a point, the
       floorplan check 66% to 70% on the placed database, and the comments
       follow the note.
     - the utilization check and the floorplan check of runs 44 and 45
