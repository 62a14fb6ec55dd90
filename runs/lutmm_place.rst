======================
Top: first placements
======================

The top (lutmm, LANES = 6) was placed by ``make top-place`` on 4 threads, with the sixteen tiles fixed
and read through an abstract LEF and SS and FF Liberty written from the tile's database, one corner a
session. The tiles sit in two rows of eight with a pitch of 80.93 um and channels of 4.03 um under hard
placement blockages; the spine is 50.22 um tall. Pins: 2,322 on each of the north and south edges (M5),
174 on the west edge and 194 on the east edge (M4), clk_core at x = 0.53 um on the south edge (M7).
Slack below is the stage's own report at SS in func, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change going in
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - top-place-1
     - first floorplan
     - -269.3
     - -40,412
     - result port register (east) to the RESULTS counter (west)
   * - top-place-2
     - floorplan revised
     - -504.0
     - -91,675
     - the same path: 470 ps of buffered wire, then a 32-bit increment
   * - top-place-3
     - RESULTS event registered twice (RTL); the result port register cleared by the synchronizer's
       asserted level (RTL), which removed a 400 ps miss from the west reset flop to res_data; placement
       regions for the command stages and the port registers (flow)
     - -165.7
     - -7,702
     - spine half sum to total sum: 28-bit add as a chain of MAJx2 cells

The first two runs showed paths that no placement can fix, both from the RTL: a counter fed straight
from the far end of the spine, and an output gate whose select came from the other end of the block. The
report of top-place-2 read::

    Startpoint: u_spine.u_port.valid_q$_SDFF_PP0_
    Endpoint: u_config_crossing.results_q[31]$_SDFF_PP0_
     ... place6672/Y (BUFx6f_ASAP7_75t_L)  138.44  374.30
     ... 17 x OR3x1/OR2x2 ...                    1281.86   data arrival time
                                                -504.03   slack (VIOLATED)

Both were fixed in the RTL (see the commits of that name), and both benches still pass.

top-place-3 now misses on the spine itself. Its report reads::

    Startpoint: u_spine.g_half[0].u_half.sum_data[56]$_DFF_P_
    Endpoint: u_spine.total_data[85]$_DFF_P_
     place10688/Y (BUFx10_ASAP7_75t_SL)   35.14  102.37
     place10687/Y (BUFx12f_ASAP7_75t_SL)  80.30  182.68
     _20740_/Y (MAJx2_ASAP7_75t_SL) ... 20 MAJx2 in a row ...
                                         -165.70   slack (VIOLATED)

Synthesis of the top mapped the 28-bit and 29-bit sums as ripple carry chains (about 29 ps a bit). The
tile's synthesis did not show this. The worst classes at top-place-3 were the half sum to the total
(-165.7 ps, 56 endpoints), the tile output to the column-pair sum (-121.8 ps, 70) and the pair sum to the
half sum (-90.2 ps, 39), all ripple chains; wt_n_valid to tile 0 (-27.3 ps) and the reset-gated ready to
tile 7 (-21.7 ps) cross a whole row in their cycle. The command bus (+96.8 ps), the command stages to the
tiles (+54.3 ps), the result port (+126.7 ps) and the RESULTS counter (+9.5 ps) meet.

A fourth run (top-place-4) tested the mapping cause by giving the top's ABC a 560 ps target in place of
833 ps, with nothing else changed. Synthesis gave 14,832 cells, and global placement read::

    Startpoint: u_spine.g_half[0].u_half.sum_data[56]$_DFF_P_
    Endpoint: u_spine.total_data[85]$_DFF_P_
     _20742_/Y (MAJx2_ASAP7_75t_SL) ... _20766_/Y (MAJx2_ASAP7_75t_SL)
                                         -292.55   slack (VIOLATED)

The chain has the same cells under the same names. The conclusion drawn then, that Yosys mapped the
sums as ripple chains before ABC, was wrong; top-place-5 below found the cause.

top-place-5: ABC runs of their own for the spine's sums
=======================================================

Diagnosis. Synthesizing the spine alone (lutmm_spine with the same script) and timing it in sta with
ideal clocks gave the same 670 ps for half sum to total sum, while lutmm_spine_total alone gave 330 ps
for the same 28-bit add. Before ABC, both designs hold the sums as $alu cells (18 of them, 2 halves and
1 total for each of 6 lanes) that the Kogge-Stone map turns into prefix adders, so the structure that
reaches ABC is the same. The difference is ABC: its script (abc_speed) optimizes depth only on the
longest paths of each run and recovers area on all others up to that depth, so in one run over the
whole top, where longer paths exist, the adders were rebuilt as MAJ chains up to about 670 ps, which
leaves nothing for the wires between the spine stages. ABC's delay target does not enter: the script
has no {D} and none of its commands takes the -D that Yosys passes, which is why top-place-4 gave the
same cells. Three sta figures of lutmm_spine synthesized alone (worst arrival at the stage's flops):

.. list-table::
   :header-rows: 1

   * - ABC runs
     - pair sum
     - half sum
     - total sum
     - cells
   * - one run (as before)
     - 616 ps
     - 667 ps
     - 670 ps
     - 12,998
   * - one run with the stock area script (map -B 0.9)
     - 
     - 
     - 328 ps
     - 35,353
   * - the fan-in cone of each stage in a run of its own
     - 532 ps
     - 397 ps
     - 367 ps
     - 14,426

Fix (flow). flow/synth.tcl maps the fan-in cone of each register group named in SEPARATE_CONES in an
ABC run of its own before the rest of the level; the top names the pair, half and total sum registers.
The tile's synthesis names none, and its netlist came out byte-identical to the signed-off one.

Result. Synthesis gave 16,726 cells (14,832 before). make top-place on 8 threads took 13 minutes.
Detailed placement, with the tiles' pins clocked early by the tiles' mean internal latency:

.. list-table::
   :header-rows: 1

   * - Path class
     - top-place-3
     - top-place-5
   * - tile output to pair sum
     - -121.8 ps
     - +27.4 ps
   * - pair sum to half sum
     - -90.2 ps
     - +45.5 ps
   * - half sum to total sum
     - -165.7 ps
     - +47.5 ps
   * - whole top (WNS / TNS)
     - -165.7 / -7,702 ps
     - -29.6 / -161 ps

The worst paths left are the sequencer's ready register to tile 7's wt_ready (-29.6 ps) and wt_n_valid
and wt_s_valid to the far tiles of their rows (-27.8 and -22.2 ps): single signals that cross a whole
row in their cycle. The placed top meets the trial netlist's bar of -42 ps. The spine figures come from
a short sta query on the placed database (find_timing_paths to each stage's flops, placement
parasitics, slow corner).

Hold at placement reads -219 ps with ideal clocks, because the tile views carry the tile's own clock
insertion of about 247 ps while the top's registers have none yet; it is judged only after the top's tree.

Not run: the top's clock tree, routing and sign-off.

top-place-6: a column stage in the spine
========================================

Diagnosis. The first clock tree run on top-place-5 (top-cts-1 in the clock tree record) read, at the
slow corner with propagated clocks::

    Startpoint: g_tile[0].u_tile
    Endpoint: u_spine.g_half[0].u_half.pair_data[25]$_DFF_P_
     g_tile[0].u_tile/clk_core (lutmm_tile)         12.00  430.79
     g_tile[0].u_tile/part_data[1] (lutmm_tile)    438.83  869.63
     ... the four-input add of the column pair ...          1505.02   data arrival time
                                                           -152.54   slack (VIOLATED)

The tile's clock-to-part_data arc is 439 ps, of which about 190 ps come after its output flop's clock,
and the four-input add of a column pair needs about 530 ps at SS, so even with the tiles' and the top's
flops on one edge the stage needs about 890 ps of an 833 ps cycle. Placement had hidden part of this,
since its model clocks the tile pins early by the tiles' mean internal latency, not by the latency of
the output flops.

Fix (RTL). The spine adds each column's north and south partials first, then the pair's two columns,
so every stage is a two-input add; it now uses all five cycles that the bound allows. The sequencer's
in-flight count, the specification's latency (15 cycles) and credit round trip (17 + D) and the top
bench's round-trip constant follow. The top bench, coverage and mutants pass on it. The flop count of
the top grew from 2,125 to 3,381 and its cells from 16,726 to 17,990, and the top's own scan chains from
280 to about 460 flops, under the 500 limit; the stitching now keeps a chain for every clock.

Result. Detailed placement: WNS -46.4 ps, TNS -291 ps; the worst paths are again single signals
across a row (the sequencer's ready register to tile 15's wt_ready, wt_n_valid to tile 7). They are
met after the clock tree (top-cts-4 in the clock tree record).

Placement of the layout that top-route-6 descends from
======================================================

The detailed placement stage of the working build, whose database top-route-6 and release-2 share
byte for byte, reported WNS -44.0 ps and TNS -201.8 ps at SS (build/lutmm/logs/detail_place.log). The
worst path, from the sequencer's ready register u_sequencer.ready_q[1] to tile 15's wt_ready, crosses
the spine's length and a tile's height through five placement buffers, two of which read 116 and
118 ps for about 32 fF each, so long unbuffered wires remain between them::

     3   32.5   26.2  116.2  265.2 v place5341/Y (BUFx12f_ASAP7_75t_SL)
     2   17.7   26.6  118.1  383.3 v place5339/Y (BUFx12f_ASAP7_75t_SL)
               158.9   52.2  533.6 v g_tile[15].u_tile/wt_ready (lutmm_tile)
                             -44.0   slack (VIOLATED)

Two trials on a copy of the placed database (not written back), with repair_design given a longest
wire ahead of the setup repair: 100 um gave WNS -40.5 ps (TNS -242.4 ps), 150 um gave -46.6 ps
(TNS -207.7 ps). The spread between the two is as large as the gain, so neither is taken into the
flow: every later stage of the signed-off layout would change with it. The trial netlist's bar of
-42 ps at placement stays unmet by 2 ps on this layout; these paths are met after the clock tree.

top-place-7: a transition target for the top's placement repair
================================================================

Diagnosis. In the -44.0 ps path above, the buffers' own delays are small; the time goes into two
wires between them. The stage's report with input pins shown (an sta query on a copy of the placed
database, not written back) reads::

     4   31.93   28.40   23.47  149.03 v place5343/Y (BUFx6f_ASAP7_75t_SL)
                208.71   69.27  218.30 v place5341/A (BUFx12f_ASAP7_75t_SL)
     3   32.50   26.22   46.93  265.23 v place5341/Y (BUFx12f_ASAP7_75t_SL)
                215.07   71.11  336.34 v place5339/A (BUFx12f_ASAP7_75t_SL)
                158.92   52.25  533.58 v g_tile[15].u_tile/wt_ready (lutmm_tile)

Slews of 209 and 215 ps at the buffers' inputs, and 159 ps at the tile pin, are within the library's
320 ps, so the placement repair (repair_design) had nothing to mend on these nets; each long wire costs
about 70 ps. The sequencer sits at the west end of the spine, as the plan places it, and its ready
drives the eight tiles of a row, so the wire to tile 15 crosses the die. The same cause, slow slews on
long top nets, is behind review row P-4 (tile pins over 320 ps in flat timing).

Three trials, each through the placement and detailed placement stages from the same grid database, on
4 threads (folders outside the build, not written back):

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - none (the working build)
     - -44.0
     - -201.8
     - the sequencer's ready to tile 15's wt_ready
   * - a 150 ps transition target (set_max_transition on the design) in both stages
     - -39.8
     - -267.8
     - wt_n_valid to tile 0's wt_valid (the ready path: -29.4)
   * - a 100 um longest wire for repair_design in both stages
     - -40.5
     - -245.6
     - core_reset to tile 15
   * - both
     - -44.5
     - -287.7
     - wt_s_valid to tile 15's wt_valid

Fix (flow). The top's placement and detailed placement stages set a transition target of 150 ps
(18% of the period) on the design before their repairs; the later stages keep the library's limit.
It acts on the cause: the ready path's slews now stay under 66 ps at the tile pin, and it reads
-29.4 ps. The longest-wire setting was not taken, since with the target added it gained nothing.

Result (make top on 8 threads, commit 9757aa1): placement -113.5 ps, detailed placement WNS
-39.8 ps and TNS -267.8 ps at SS, equal to the trial. The placement stage's final repair inserted
338 buffers on 125 nets (52 on 31 before), and detailed placement holds 26,564 cells (24,283 before).
The worst paths left are the weight rows' valid inputs to the tiles at the ends of their rows
(wt_n_valid to tile 0, -39.8 ps; wt_s_valid to tiles 8 and 15, -30.6 and -30.3 ps), which carry
330 ps of their budget from outside the block, and the ready to tile 15 (-29.4 ps). The placed top
meets the trial netlist's bar of -42 ps. Its layout continues as top-route-7 in the routing record.
