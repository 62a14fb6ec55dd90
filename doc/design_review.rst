============================
Coaming-LUTMM design review
============================

The plan of Coaming-LUTMM was reviewed against its requirements before any design work. The review worked
concrete cases through the plan, recomputed its budgets and kept only faults that it could show with a
failing case. Findings DR-1 to DR-13 come from that review. The plan was reviewed again after the
decisions on configuration loading and resets, and R2-1 to R2-4 are the cases of that second review.
Rows P-1 to P-6 are faults that layout runs showed, and V-1 a gap that the mutant draw showed. Rows E-1
to E-14 come from a review of the late-change plan (the spare clusters of the specification's Late
changes section and the 187-row spine), worked from the requirements and the plan with concrete cases
and the RTL, constraints and kit cells that the cases needed; it ran no tool. Rows E-15 to E-28 come from
a review of the change request STATUS.CREDIT_STALL before release 1.3, worked from the requirements, the
specification's new text and the placed patch map alone, with cycle tables and the patch's path reports;
it ran no tool and read no RTL. Row E-29 is a gap in the specification's text that writing the bench
case of row E-24 showed. Each
row gives the failing case, its severity, the fix now in the design or the reason for none, and the test
or run that covers it. The cases use the plan's sizes, with LANES = 8, and every fix holds at the
design's LANES = 6. Tile bench runs are named by their ``+test`` argument.

.. include:: spec.rst
   :start-after: .. figures begin
   :end-before: .. figures end

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1. Bank state read after the bank switch
     - At B = 1, with all activations +1 in vector v and -1 in v + 1, w = 8, zero = 8 and scale = 1, the last
       passes of v read the activation sum of v + 1 through the shared bank select, and the bracket is 512
       in place of 0.
     - serious
     - Each lane takes the scale, the zero point and the bank's activation sum at the first plane's table
       read, with that plane's own bank bit, and carries them with the pass.
     - tile bench ``full`` and ``random``, |run_switch|
   * - DR-2. One command bus slot per cycle cannot reach one result per cycle
     - With issues and activation beats in one slot, a vector of P passes costs P + 64 cycles, so P = 512
       gives 0.889 results per cycle and P = 64 gives 0.5.
     - serious
     - The command bus carries an issue field and an activation field in every cycle, and they target
       different banks. Full rate needs P x B of at least |p_min|.
     - |run_workload| with ``FIGURE reductions_per_cycle`` of 1.0 or more across vector switches, and
       |run_below| one pass below the minimum, at the expected rate
   * - DR-3. First read of a newly filled bank before its last write
     - Beat 63 goes to tile 15 at cycle c and the first plane of the new vector at c + 1. A write path
       deeper than the read path lets groups 6 and 7 of tile 15 read old entries.
     - serious
     - The write depth is 1 and the read depth 2. A bank is full from the edge of its last beat, so its
       first issue trails that beat by one cycle, one more than the depths need.
     - tile assertions table_depths and bank_collision in every run, tile bench ``full`` issuing in the
       first allowed cycle, |run_switch| with tile 15's groups 6 and 7 changed between vectors
   * - DR-4. A credit count loaded from a register loses outstanding credits
     - With a limit of 24 and 24 credits in use, a core reset clears 14 results in flight, the sequencer
       reloads 24 and the buffer then returns 10 old credits, so 34 passes go into 24 entries.
     - serious
     - The sequencer counts outstanding results against the limit. A new limit loads only while the
       sequencer is idle, an excess credit is dropped and sets CREDIT_ERR, and the accumulation buffer is
       reset with rst_core_n.
     - |run_credits| with credits at zero, at one, late and in excess, |run_core_reset| with a core reset
       in mid-traffic followed by traffic
   * - DR-5. Configuration or an APB reset in mid-traffic misaligns the planes
     - At B = 2, a write of B = 1 that reaches the sequencer after the first plane of pass 10 pairs every
       later plane with the wrong beat. A presetn pulse alone does the same.
     - serious
     - The core copies of B, P and the credit limit load through one handshake, only while the sequencer
       is idle. presetn never touches them, and the command bus carries first-plane and last-plane flags.
     - |run_config| writing each register while passes run, |run_apb_reset| with presetn alone in
       mid-traffic
   * - DR-6. Synchronous resets leave the ports live while the reset is asserted
     - With a two-flop synchronizer and synchronous resets, the readies stay 1 for two cycles after
       rst_core_n falls and up to three beats per port complete in reset. pready does the same.
     - serious
     - Each reset synchronizer is built from the kit's asynchronous-reset flop, so the reset asserts at the
       first edge. Its registered output forces the readies and pready inactive, and the result port
       register clears on its asserted level at the same edge.
     - |run_core_reset| and |run_apb_reset| with each reset alone in mid-traffic and an access in the
       first cycle after it, |run_resets| at the minimum lengths from random states, alone and together,
       with no transfer checked in every cycle of a reset, tile bench ``reset``
   * - DR-7. The IR-drop split sat where the drop is not
     - At about 1.4 W/mm², one feed point per bump at a 50 µm pitch gives about 2.4% at the top, against a
       share of 2%.
     - serious
     - The limits are 2.5% for the top and 0.5% for the tile, and each bump feeds across its 16 µm pad
       footprint on the M9 straps.
     - sign-off IR check at each level, with feed points from the bump map that the integration notes
       state. The routed tile measures |tile_ir|, and the top is not yet routed.
   * - DR-8. The clock trunk cannot run east on M7
     - M7 is vertical in ASAP7, and most of the route to the northeast tile runs east. On plain M4 with
       RVT buffers the top's tree takes about 490 ps, which with a tile tree of 200 to 250 ps is over
       595 ps.
     - serious
     - M7 carries only the rise from the pin to the spine. The trunk runs east on M6 at double spacing,
       with large LVT buffers no more than about 160 µm apart and LVT named first. Its width stays at
       the minimum, since sign-off's extraction gives a wider wire no less resistance.
     - the project's flat insertion and skew check on the routed hierarchy at SS, and the run record of
       the top's tree
   * - DR-9. A bubble in the middle of a pass
     - At B = 2 with the south row late, the first plane issues at s and the last at s + 2, and a
       free-running accumulator computes 4 x ps1 + ps0 in place of 2 x ps1 + ps0.
     - minor
     - The accumulator and the pass's held values update only on a valid plane, by a local enable from
       the valid bit.
     - tile bench ``random`` and ``sparse`` with bubbles inside passes at B up to 4, |run_gaps|
   * - DR-10. The spine bound was worded as six cycles
     - At most five register stages between the tile output register and the port register allows the
       port register at edge 6.
     - minor
     - At most five registers follow the tile output register, the port register included. The design
       uses all five: column, column pair, half, total and port.
     - spine assertion check_bound on every result, ``FIGURE result_latency_cycles`` of 15 split as 4, 6
       and 5
   * - DR-11. The tile's area was underestimated
     - 6,000 scan flops of 0.36 µm² and 21,000 other cells give about 4,100 µm² before the tree and about
       5,000 µm² after it, so 54% needs about 74 x 125 µm, not 70 x 119 µm.
     - minor
     - The outline is sized from the synthesized tile, with scan flops and 8% growth, at 54%. The routed
       tile has |tile_area| of cells at |tile_utilization| in a |tile_outline| die, and the block is
       |block_outline|.
     - the floorplan and scan check on the placed tile, and the die area goal at RTL freeze
   * - DR-12. res_credit crosses the whole block in its input cycle
     - The pin is on the east edge and the credit counter at the west end, about 560 µm away in the plan's
       outline, with 375 ps of input delay.
     - minor
     - res_credit lands in a register at the east edge and is piped west. The credit limit for full rate
       covers the added cycles.
     - top port timing in func at SS, |run_workload| with the credit limit that the specification states
   * - DR-13. Carry-save sums on the long spine hops do not fit the spine
     - At the last column pair, carry-save forms raise the crossing wires from about 900 to about 1,300 of
       the 1,450 horizontal tracks of a 40 µm spine.
     - minor
     - Carry-save forms are used only inside a stage, the long hops carry binary sums, and the spine is
       50.22 µm tall with about 1,800 tracks. At LANES = 6 the cut is about 700 wires.
     - top global route overflow and congestion map at the first full pass
   * - R2-1. A configuration loads in the middle of a vector
     - If the load waited only for empty FIFOs and returned credits, a vector whose weights pause half-way
       would switch B or P between its passes.
     - serious
     - The core loads only at a vector boundary, with the plane and pass counters at 0, no result
       outstanding and nothing in flight.
     - |run_config| with a pause in mid-vector that drains the FIFOs and returns every credit
   * - R2-2. Weights in the FIFOs block the configuration load
     - If the idle condition required empty FIFOs, beats already sent would hold the load off while
       software waits for it, which hangs, or would issue under the old B.
     - serious
     - Beats in the FIFOs do not count in the idle condition. The load takes its cycle at the boundary
       before any further issue, and STATUS.LOAD_PENDING tells software when it may send beats that need
       the new values.
     - |run_config| with weights in the FIFOs before a LOAD after a core reset
   * - R2-3. An asynchronous reset changes ready in mid-cycle at running neighbours
     - If the synchronizer's asynchronously set output forced the readies, rst_core_n falling in
       mid-cycle would change wt_n_ready, wt_s_ready and act_ready at once, and a running neighbour could
       sample them while they change.
     - serious
     - A clocked flop follows each reset synchronizer and alone forces the readies and pready, so they
       change only after a clock edge. res_valid comes from the result port register, which clears on
       the registered reset one edge later, so it too changes only after an edge, and all its flops clear
       at the same edge. A transfer at the first edge after rst_core_n falls is accepted and discarded.
     - every top bench run checks that the handshake outputs change only at a clock edge, |run_core_reset|
       and |run_resets| assert the reset between edges, tile bench ``reset``
   * - R2-4. An APB reset during a pending load corrupts the core copies
     - A presetn pulse while the core samples the configuration could put reset values, or a mix of old
       and reset values, into the core copies.
     - serious
     - The holding flops have no reset and change only while request and acknowledge are both low. The
       handshake has four phases, presetn withdraws the request, and presetn's minimum length of 4 pclk
       cycles covers the return of the handshake to idle. The copies hold the old or the new values.
     - |run_apb_reset| with presetn in each cycle of the load handshake, |run_core_reset| with rst_core_n
       in each cycle of it
   * - P-1. The column pair's four-input add does not fit behind the tile's output arc
     - After the top's clock tree the tile output to column pair sum missed setup by 152 ps: the tile's
       clock-to-part_data arc leaves about 190 ps after its output flop's clock, and a four-input add
       of 25-bit partials needs about 530 ps at SS.
     - serious
     - The spine adds each column's north and south partials first, then the pair's two columns, so
       every stage is a two-input add; it uses all five stages that the bound allows (latency 15, credit
       round trip 17 + D).
     - run top-place-6 and the clock tree runs in the run records; spine assertion check_bound; the
       spine bound check (5 stages on every path)
   * - P-2. The tile's assertions fire before its first reset in a netlist of the top
     - In the gate-level runs of the top the tile's landed reset arrives a few edges after time 0, and
       the tile's bank and FIFO assertions, enabled then, fired on undefined registers in all 24 items.
     - minor
     - The checks wait for the tile's first reset; they stand outside synthesis, and the tile's netlist
       is unchanged.
     - signoff gatesim of the top, 24 of 24 in a run of that check alone
   * - P-3. A wider trunk is no faster in sign-off's extraction
     - The plan's insertion budget of about 300 ps to the farthest tile pin counts on a double-width M6
       trunk. Sign-off's extraction rules hold one M6 resistance (about 12 ohm/um) whatever the width,
       so the wide trunk only added capacitance, and the routed trunk of LVT BUFx24 buffers reached the
       tile pins at 414 to 425 ps (top-route-3), and at 361 to 386 ps with a buffer at least every
       160 um (top-route-4). With the tile's tree of about 240 ps, the flat insertion is over 595 ps.
     - serious
     - The trunk keeps the default width at double spacing and a buffer at least every 160 um, and its
       14 buffers are SLVT, placed so by the clock tree stage, which takes about 44 ps off every register
       of the hierarchy. Only the trunk's nets carry its rule (top-route-8 to top-route-10).
     - the project's flat clock check on the routed hierarchy, and the clock tree and routing run records
   * - P-4. The tile's timing model hides the slew at its input pins
     - A command stage's INVx2 drives one bit to the four tiles of a pair. Sign-off at the top reads
       its driver at 319.9 ps against the kit's 320 ps, and the tile pins carry no limit in the tile's
       timing model; flat over the hierarchy, 78 delay cells beside the tiles' command inputs saw up
       to 369.3 ps at SS (top-route-5).
     - serious
     - The top's placement stages repair to a 150 ps transition in place of the kit's 320 ps, so that
       long top nets are buffered where they are placed (top-place-7); on top-route-7 the ECO stage then
       found no tile pin over 250 ps at SS. The ECO stage still upsizes the driver of every net whose
       tile pins read over 250 ps at SS (118 drivers on top-route-6, none left over 249.2 ps), and the
       flat timing check fails on any pin over its slew or capacitance limit.
     - the project's flat timing check on the routed hierarchy (no pin over a limit on top-route-6), and
       its damaged-input case timing-slew; top routing run record, top-route-6 and top-route-7; top
       placement run record, top-place-7
   * - P-5. Port budgets count from a later register over the flat hierarchy
     - The input budgets count from a register at the mean clock arrival. Over the flat hierarchy that
       is a tile register, 39.4 ps (SS) after the top's own mean, so an input path that the top closed
       with 25.7 ps to spare, act_valid to u_distributor.beat_q[2] through a 110 ps delay cell of the
       hold repair, missed by 15.7 ps flat (top-route-5).
     - minor
     - The ECO stage gives each delay cell on an input path under 50 ps of setup the smallest size that
       keeps 10 ps of hold through it (44 of 85 made smaller on top-route-6); flat setup is then
       +7.7 ps at SS.
     - the project's flat timing check on the routed hierarchy; top routing run record, top-route-6
   * - P-6. The ECO stage reads a new clock buffer's net without parasitics
     - The ECO stage times the design on the route stage's extracted parasitics. The slew buffer that it
       puts ahead of an edge register's clock pin drives a new net, which has none until it is routed,
       so the register's clock reads early: 15.2 ps for the buffer and 368.2 ps at the clock pin at FF,
       against 38.8 ps and 392.5 ps routed (u_sequencer.accepted_q[0], top-route-7). The input-setup
       mend, trusting that figure, shrank three delay cells to 10.6 ps of hold, and the final stage
       read -13.8 ps. The same blindness to new nets let act_valid to u_distributor.beat_q[3] read over
       the mend's 50 ps bar through a new hold buffer, and 26.3 ps extracted, so flat timing missed by
       15.4 ps.
     - serious
     - The ECO stage reads the route stage's extraction with every other net estimated from the global
       router, so each buffer that an edit inserts has parasitics before the next repair reads it, and
       runs a second round of the same mends on the extraction of its first round's routed result. The
       clock tree stage gives each edge register a leaf buffer, so the ECO stage adds no clock buffer.
       Each round reads the constraints again after the parasitics, so that the port budgets count from
       extracted clock arrivals; read before them, input paths read about 8 ps more setup and 11 ps
       less hold than sign-off gives (top-route-9). On top-route-10 the three input paths that had
       missed read within 2.4 ps between the ECO's own timing and the final database's.
     - the final stage's report, sign-off's slack check and the project's flat timing check; top routing
       run record, top-route-7 to top-route-10
   * - V-1. A table clock gate on the inverted clock is not seen at the ports
     - Mutant 28 of the top's sign-off draw feeds clk_core inverted to the CLK pin of the gate of tile 2,
       bank 1, group 5, so that group's entries are written half a cycle early. No valid read meets the
       early write, because a bank's refill write stays at least two edges away from its reads.
     - minor
     - None, since the design is right and the gap is in the test. Sign-off's mutants check still counts
       mutant 28 as a survivor (29 of 30 caught, at least 85% required, top-route-7), because the draw is
       judged by the top bench alone, which may not reach inside the design.
     - tb/lutmm_clock_gate_tb.sv, the project's own bench of the wrapper with the kit's cell model, in
       ``make check-clock-gate``, and ``make check-clock-gate-damaged``, which passes only when that bench
       fails on a copy with mutant 28's change (CLK on the inverted clock)
   * - E-1. A status bit read over APB needs two clusters and two clocks
     - A sticky bit set by the credit counter (u_sequencer's outstanding_q, clk_core, synchronous reset
       from core_reset) and read in the STATUS register: the APB read multiplexer is on pclk and the
       crossing's 2-bit status synchronizer is full. The bit takes a DFFHQNx1, an OAI21, a NOR2 and two
       inverters on clk_core, and a two-flop synchronizer, a NAND3, a NAND2 and two inverters on pclk, 3
       flops and 8 gates. With one pclk cluster of 2 plain flops the block could take one such bit.
     - medium
     - The crossing cluster's flops are clocked on pclk, so the block holds 6 pclk spare flops (4 plain);
       the specification works the case and states the capacity.
     - flow/spares.json; ``make check-spares`` (each flop's clock traced to the plan's port); the fix
       itself is not run
   * - E-2. Spare flops fail the tile's scan-target check
     - check-targets counted every DFFHQN flop as one left without a scan twin, so the 32 plain spare flops
       of a tile failed it in CI.
     - high
     - checks/targets.tcl leaves out flops named ``spare_*``; the spare check judges them (in no chain).
     - ``make check-targets check-targets-damaged`` on tile-spares-2's placed database; ``make check-spares``
   * - E-3. The spare check, the hand-off lists and the tile's reach were missing
     - The specification named a check and lists that did not exist, and the tile's 40 µm reach rested
       on where the table and lane flops land.
     - medium
     - checks/spares.tcl (``make check-spares``, ``make check-spares-damaged``), the lists in the
       hand-off; the tile's worst cell is 33.6 µm from a full cluster (tile-spares-1).
     - ``make check-spares`` on both levels' final databases, failing on release 1.1's; runs/spares.rst
   * - E-4. A per-lane fix takes six copies
     - One tile view serves six lanes, so a 2:1 select added to lane control needs 6 AO22 and 6
       inverters; the tile holds 16 AO22, enough for two such fixes, not 16.
     - medium
     - The specification states the capacity by kind and in per-lane fixes. No cluster was added.
     - doc/spec.rst Late changes; not covered by a run
   * - E-5. Tile pins against the router's 0.57 µm cell grid
     - Recomputed for the four tile edge rows: 70, 60, 100 and 90 nm clear; the old north spine edge
       (184.68 µm) lay on the grid.
     - none
     - None needed. The floorplan stage now reads the placed tiles' edges and fails within 30 nm.
     - the top's floorplan log; stub counts at route_repair and in the ECO, which fail the stage on any stub
       (top-route-11)
   * - E-6. Channels
     - 4.032 µm at the 80.928 µm pitch, blocked, their rows cut; the spine change does not touch x.
     - none
     - None needed.
     - ``make check-targets-top``
   * - E-7. Die ceiling
     - 645.732 x 319.14 µm = 206,078.9 µm² against 206,080 µm², unchanged; the specification's
       sentence on channels of up to 12 µm making the block 720 µm wide contradicted the ceiling.
     - low
     - The sentence now says that the ceiling holds the channels at 4.032 µm.
     - sign-off's goals check (die_area_um2)
   * - E-8. North row 0.27 µm higher, north band of 17 rows
     - The north band keeps 15 placement rows, about 13% filled by the port buffers and hold cells (an
       estimate from counts); pins, grid and bumps unchanged. The trunk's y (159.57 µm) and the Spine
       section's 50.22 µm were stale.
     - low
     - flow/lutmm/cts.tcl takes the trunk's y from the placed tile rows (159.705 µm); the Spine section
       gives 50.49 µm.
     - top-route-11's stage reports and sign-off
   * - E-9. Hold fix with spare buffers
     - One cluster's buffers and inverters chained give about 55 ps at FF: one path, not a bus, and the
       weight bands are about 150 µm from a cluster.
     - low
     - The specification states the limit. No band spares were added.
     - doc/spec.rst Late changes; not covered by a run
   * - E-10. 2:1 select from AO22
     - The kit has no multiplexer cell; AO22 with an inverter on the select gives it.
     - none
     - None needed.
     - ``make check-spares`` (kinds present)
   * - E-11. Clock pin power of the spare flops
     - About 1.0 to 1.7 µW per flop at 1.2 GHz from the kit's tables, 0.2 to 0.4% of a tile; the
       specification promised figures and gave none.
     - low
     - The specification gives the measured insertion, skew and power.
     - sign-off's power check at both levels (tile-spares-2, top-route-11)
   * - E-12. dont_touch against the clock tree builder
     - The gates, ties and tie nets are dont_touch, the flops are not, so the tree builder takes them as
       sinks; repair has no path through a spare.
     - none
     - None needed.
     - ``make check-spares`` (clock traced to a tree leaf)
   * - E-13. The asynchronous-reset spare
     - A reset synchronizer needs two asynchronous-reset stages and a cluster has one; used elsewhere it
       would break the rule that only the synchronizers reset asynchronously.
     - low
     - The specification says that alone it serves as a plain flop, and that the APB and crossing clusters
       hold two on pclk.
     - doc/spec.rst Late changes
   * - E-14. Sign-off of a layout with spares
     - 368 cells per tile and 345 at the top, 48 and 45 of them registers with a constant input and an
       open output; equiv and structure had not judged such a layout.
     - medium
     - Run sign-off at both levels on the layouts with spares.
     - sign-off of tile-spares-2 and top-route-11; release-7
   * - E-15. A stall in the cycle of the core's clear
     - The sticky bit must stay 1 (set wins, as for CREDIT_ERR); with the stall going on past the clear the opposite rule also reads 1 a cycle later, so only a stall that ends at that edge tells them apart.
     - medium
     - The patch map's NOR2 and AOI22 give next = ~core_reset & ((q & ~clear) | stall), which the specification states.
     - the top bench's stall test (a one-cycle stall at offsets 0 to 7 from a CLEAR_ERR write); sign-off's equiv and rtl on patch-1
   * - E-16. The core reset's edge
     - core_reset is a register, so the bit clears at the second clk_core edge after rst_core_n falls, not the first that the first draft said.
     - low
     - The interface specification gives the second edge.
     - the top bench's stall test (reads around a core reset in mid-stall at 6 phases); sign-off's rtl
   * - E-17. First read after a short reset
     - A core reset of the minimum 4 clk_core cycles ends before the synchronizer has followed, so a read in it may return the old 1; presetn alone leaves the bit, and a read after it returns 1 only if the bit was set three pclk edges before.
     - medium
     - The interface specification states both windows.
     - the top bench's stall test (reads around the set at 18 phases, around a core reset at 6 phases, and the APB reset cases)
   * - E-18. Power-up value of the synchronizer
     - The spare flops have no reset, so STATUS bit 4 is unknown until both clocks have run with rst_core_n low; the same holds for CREDIT_ERR and IDLE.
     - low
     - The interface specification gives the condition (three pclk cycles with rst_core_n low).
     - ``make check-powerup-x`` (a four-state run of patch-1's final netlists, the top with its sixteen
       tiles, from unknown state: the first read after three pclk cycles of rst_core_n low returns bits 2
       to 4 known and bits 2 and 4 as 0); ``make check-powerup-x-damaged`` (unknown after two cycles)
   * - E-19. prdata[4]'s read term outside its reset term
     - The old D of prdata[4] carries the register's clear; the new OR term must be 0 whenever that clear acts.
     - medium
     - The term reads the same read enable (access_next & ~pwrite) that the old D uses.
     - sign-off's equiv and rtl on patch-1 (next state of prdata[4])
   * - E-20. Existing paths through the tapped nets
     - The patch loads eight base nets, b and o of the issue among them, whose paths reach every tile.
     - high
     - None needed: the top's worst slacks are those of the base.
     - patch-1's final stage (+26.84 ps setup, +5.31 ps hold, as the base) and sign-off's timing
   * - E-21. The worst set path
     - The clear term from the core reset register, not the credit compare, sets the new flop's slack.
     - low
     - The specification names both paths.
     - runs/patch_terms.tcl on patch-1: clear term 225.6 ps, credit compare 382.3 ps at SS
   * - E-22. Naming of the spare registers
     - The crossing and the equivalence must see the spares as credit_stall_q and u_stall_sync.
     - low
     - A [[crossing]] entry names spare_sequencer_flop_1.
     - sign-off's crossings, equiv and rtl on patch-1
   * - E-23. A second status bit
     - After the fix the sequencer cluster has no inverter and no AOI22 left, the crossing cluster no plain flop and the apb cluster no inverter or NAND3; the same map does not fit again, and the apb cluster's two flops are the last plain pclk flops.
     - medium
     - None made. A second bit needs gates with tied inputs as inverters and the apb cluster's flops for its synchronizer.
     - make check-spares with the used list (free kinds per cluster)
   * - E-24. A dropped credit at a limit of 0
     - A credit with no result outstanding arrives but is not taken, so whether it opens the issue was open.
     - medium
     - The interface specification gives a row: it opens nothing and the cycle sets CREDIT_STALL.
     - the top bench's stall test (a credit dropped while a first plane waits at a limit of 0, and one in the only cycle that the plane waits, the cycle before a load)
   * - E-25. The load cycle
     - "A load takes the cycle" was not defined.
     - low
     - The interface specification defines it as the cycle in which the core copies load a configuration.
     - the top bench's stall test (a first plane at offsets 0 to 11 from a LOAD write, a stall with LOAD pending)
   * - E-26. A limit of 0 after a core reset
     - Every core reset gives a limit of 0, so traffic before a LOAD sets the bit although configuration, not credit, held the engine.
     - low
     - The interface specification and the integration notes tell you to load and clear before traffic.
     - the top bench's stall test (STATUS after a core reset, traffic after it)
   * - E-27. Set conditions that need cycle alignment
     - A credit in the first ready cycle, a cycle lacking both a beat and a credit, and the later planes of a pass must not set the bit.
     - low
     - None needed in the design.
     - the top bench's stall test (waits for a beat or the bank, a credit in a first plane's first cycle, limit 5 at B = 3) and the mutant draw
   * - E-28. Scan coverage of the new registers
     - The spare flops are on no chain, so the three new registers are not scanned.
     - low
     - The specification says so.
     - make check-scan-flush-top (chains unchanged)
   * - E-29. A credit at a count of 0 in the cycle of an issue
     - The specification said both that a credit at a count of 0 is dropped and that a credit and a first-plane issue in one cycle both count; it did not say which holds when both apply.
     - low
     - The specification and the interface specification say that the credit is dropped and sets CREDIT_ERR, and the issue alone counts. The RTL and the model did so already.
     - the top bench's stall test (a credit with no result outstanding in each cycle from five before to five after a first plane's issue at a limit of 1, which is dropped up to the issue's cycle, so that the second pass waits for the first one's credit, and counts after it)
