=====================================
Result port reset and scan_en timing
=====================================

Two faults changed the laid-out design, so both went into one change set (commit 6184ce0) that was laid
out once, from synthesis, at both levels: tile-13 and top-13.

The result port register took the core reset synchronizer's asserted level, the output of its second
asynchronous stage, into the D logic of its 193 flops (valid_q and 192 data bits at LANES = 6). That level
rises the moment rst_core_n falls, at any point of the clk_core cycle, and a buffer tree carried it about
490 µm to the east edge. A fall inside the setup window of some of the flops could leave res_valid and
res_data disagreeing, or metastable, at the first edge. The crossing entry of rst_core_n listed the level
(port_clear) with a reason that described an asynchronous clear, which it was not. The register now clears
on core_reset, the registered reset, through its D pins: all of its flops take the reset at the same edge,
one after the readies, so res_valid and res_data are 0 from the second clk_core edge after the fall. The
synchronizer's rst_early output is gone, and nothing else took an asynchronous reset level into
synchronous logic (the APB synchronizer's copy was unconnected).

scan_en was held by case analysis in both modes, 0 in func and 1 in shift, so no sign-off mode timed its
paths to the scan-enable and clock gate SE pins, and the flow false-pathed its setup, so nothing bounded
the delay that hold repair put on it. The shift constraints of both levels now leave it free, so sign-off
times it there at 100 MHz against its 3.0 ns budget at the top and 3.5 ns at the tile. The flow gives it
the same bound: the shift budget as its input delay, a multicycle of 12 clk_core periods (10 ns) to
clk_core with hold at the launching edge, and the shift constraints' 10 ns to pclk.

The check that fails before the mend
------------------------------------

Sign-off's crossings check, without the port_clear entry, on the top's netlist from the old RTL (commit
4462c54's rtl/ in a scratch checkout of commit ddd1ba8, built by ``make top-floorplan`` on tile-13's
views, the netlist of the grid stage named as the layout)::

    FAIL  crossings    6 of 8 items passed, 36 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to port_clear (clk_core).
        fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to port_clear (clk_core).

With the old entry's port_clear restored in the same scratch run, crossings passed 8 of 8. The new RTL
passes it with no such entry in top-13's sign-off (below).

The top bench now drops rst_core_n in each of 12 consecutive cycles around the results of a vector at
one per cycle, at three points of each cycle, and checks that a result taken at the first edge after the
fall is presented for one cycle and that res_valid and res_data are 0 from the second. On the RTL of
commit 4462c54 it fails::

    ERROR at cycle 25505: no result after edge 25496, the first after rst_core_n fell, where the port register takes one

For scan_en, the project's flat timing check (checks/flat_timing.tcl) now requires, in shift, a timed
path from scan_en to every scan-enable and SE pin. With scan_en held at 1 as before, it fails on the tile
(``check-flat-timing-damaged``)::

    flat: FAIL lutmm_tile_shift_SS scan_en untimed at 5514 of 5514 SE pins (accumulate_last$_SDFF_PP0_/SE first)

Runs
----

- tile-13: ``make tile THREADS=8`` from an empty build folder on 2026-12-28, 17:56 to 18:47 UTC, the
  tile's flow and constraints as at commit ddd1ba8. Its final database, GDS, netlist and DEF, its LEF and
  its SS, FF and TT views are the same bytes as release-7's (the digests of checks/base/release-1.2.sha256),
  so the flow's scan_en bound changed nothing in the tile. A later ``make top`` found a comment added to
  the tile's functional constraints, which every stage's record includes, and began the tile's stages
  again; it was stopped at the place stage, the comment was taken out (commit ddd1ba8), the stage
  records were written again from the same content and the stages' dates set with ``make -t``. The
  floorplan, pins, taps and grid databases are that second run's, the rest the first run's; the second
  run's were not compared with the first's.
- top-13: ``make top THREADS=8`` from synthesis, 18:58 UTC on 2026-12-28 onwards, on tile-13's views. The
  route stage ended with one M3 spacing marker between VSS and net16737, a scan_en distribution net in
  the spine, at (503.820, 178.709) to (503.838, 178.723). There the router reached the scan-enable pin of
  u_spine.g_half[1].u_half.sum_data[154] (SDFHx1, mirrored, its SE pin an M2 bar along the cell's top
  edge under the VSS rail at y = 178.74 µm) through a VIA23 at x = 503.829 µm, whose M3 pad ended 14 nm
  below the M3 of the VIA23 and VIA34 arrays of the VSS stripe's via stack (x = 503.44 to 503.95 µm).
  Route repair (commit a67481f) ripped net16737 up and routed it again with 0 markers, but wrote its
  database from a fresh copy of route.odb with the flavour swaps applied, so route_repair.odb still held
  the route stage's wire. Every ECO run (five on 2026-12-28) then ended with the marker at the same
  spot: round 1 kept net16737's wire, and rerouting it in the ECO's session, with its neighbours, with
  the flop moved, under an M3 obstruction and in a fresh session on round 1's database each left the
  marker. Reading net16737's shapes at the spot in route_repair.odb and eco_1.odb showed the route
  stage's wire in both. Commit 0c20b8f writes route repair's database from the rerouted wires.
- top-13, from route repair on 2026-12-29 (04:21 to 04:57 UTC, ``make top THREADS=8``, the earlier stages
  as built): route repair 0 markers, net16737 now reaching the pin along M2 from the west; ECO round 1
  shrank 66 of 133 delay cells on input paths under 50 ps of setup (67 cells changed, 349 nets ripped up,
  net16737 kept), 0 markers; round 2 made no edit; fill, final and GDS (0 errors). The top's views (``make
  top-views``, three corners side by side, about 29 minutes) and the hand-off work folder's Liberty
  followed, and were copied to ``views/``.

Figures
-------

The tile's sign-off (``make signoff-tile``, ``--record``, ended 20:25 UTC, **SIGNOFF PASS**, 27
checks) against release-7's record:

.. list-table::
   :header-rows: 1

   * - figure
     - release-7
     - tile-13
   * - setup / hold, func
     - +13.266 / +2.304 ps
     - +13.266 / +2.304 ps
   * - shift setup, worst (SS)
     - scan chains only (scan_en held at 1)
     - +4,378.8 ps, scan_en to g_lane[0].u_lane.head_plane[7]'s SE
   * - timed endpoints
     - 22,340
     - 27,854
   * - exceptions
     - 2
     - 1
   * - power at the workload
     - 21.325 mW
     - 21.325 mW

The plain run before it (without ``--record``) passed every other check and failed only record, on
timed_endpoints and exceptions, the two figures that the change moves.

The project's flat timing check on the tile (``make check-flat-timing-tile``): scan_en reaches 5,514 SE
pins in shift, none untimed, worst setup +4,378.8 ps at SS and +5,136.2 ps at FF; func setup +13.3 ps at
SS and hold +2.3 ps at FF, as before.

The top's sign-off (``make signoff-top``, ``--record``, ended 06:03 UTC on 2026-12-29, **SIGNOFF PASS**,
30 checks) against release-7's record:

.. list-table::
   :header-rows: 1

   * - figure
     - release-7
     - top-13
   * - setup / hold, func
     - +26.84 / +5.308 ps
     - +27.252 / +5.616 ps
   * - shift setup, worst (SS)
     - scan chains only (scan_en held at 1)
     - +4,017.2 ps, scan_en to g_tile[15]'s scan_en pin
   * - timed endpoints
     - 25,676
     - 29,084
   * - exceptions / excepted endpoints
     - 18 / 272
     - 17 / 602
   * - cells synthesized / cell area
     - 17,974 / 4,441.52 µm²
     - 17,860 / 4,414.27 µm²
   * - wire length
     - 422,961 µm
     - 422,880 µm
   * - power at the workload, tiles at their own figure
     - 371.019 mW
     - 370.675 mW

Static drop 1.39% on VDD and 1.51% on VSS (9.7 and 10.6 mV); sign-off's clock skew 53.9 ps and port
skew 34.6 ps; mutants 29 of 30 (survivor 28, as before); crossings 8 of 8 without the port_clear entry.

The project's own checks on the working build of tile-13 and top-13 (2026-12-29, 05:40 to 07:20 UTC and
14:35 UTC on): targets, SLVT share (10.4% of the top's own cells, 12.1% over the hierarchy), spine bound,
spares (the top's 345 within 95.61 µm), scan flush (216 chains of 163 to 460 flops), stall cases on the
final netlists (106 results), sustained run on the final netlists (1.0 reductions per cycle, latency 15),
power-up, flat clock (3 of 3 sessions; clk_core over 91,898 registers 469.3 to 563.1 ps at SS, skew
93.8 ps; the top's own 3,258 registers skew 54.4 ps), views against flat timing at SS, FF and TT, and
each one's damaged case where it has one, all passed. The power-up bench first failed on top-13: it read
CREDIT_STALL's registers by net names of the patch netlist, which the synthesized top does not have;
commit e77f6f9 reads them at the flops' QN pins.

Flat timing over the hierarchy (``make check-flat-timing-top``) first read func setup -6.0 ps at SS (2
endpoints, -6.5 ps in all): act_valid into u_distributor.beat_q[0] through a hold delay cell
(hold22793, HB4xp67, 119 ps). In that sta session the SDC's at_mean_arrival, finding no macros, took the
mean clock arrival over every register, the tiles' 88,640 among them, and chose
g_tile[4].u_tile/u_table.bank_entries[1196] as the budgets' reference (573.9 ps late at SS), where
sign-off, with the tiles as macros, takes the mean over the top's own registers
(u_spine.g_half[0].u_half.sum_data[85], mean 505.5 ps). The inputs' budgets there counted from about 40
ps later than sign-off's, and the outputs' from earlier. Release-7's +5.3 ps at SS was the same effect
(the README's release 1.2 weakness). The integration notes told the integrator to balance to the mean
over every register; the budgets count from the other one. The flat check now narrows the helper's
register list to the registers outside the tiles, as sign-off has it, and prints the reference that it
uses; the integration notes now give both means and say which one the budgets count from.

On that reference flat timing of top-13 read func SS setup +13.3 ps (inside a tile) and hold -7.2 ps at FF
in func and in shift (-752.2 ps in all over 310 endpoints): weight and scan inputs into g_tile[3],
g_tile[11] and g_tile[4]. A session listing every endpoint under 5 ps found 309, 308 of them under 0: 286
weight inputs and 22 scan inputs; all 309 have at least 89 ps of setup at SS (a second session at SS). Sign-off's top read
+6.2 ps where flat timing read -7.2 ps on scan_in[143] into g_tile[11]: the tile's view gives the pin a
hold constraint of 91.3 ps from its delays without derates, while flat timing derates the tile's own
clock (164 ps from its pin at FF) late and its data early.

top-14: ``make top THREADS=8`` on the working build with commit 40dfdd6's ECO (15:31 to 16:13 UTC).
Route repair wrote the same bytes as top-13's. ECO round 1 put a delay cell (HB1xp67) ahead of 999 tile
input pins under 20 ps of hold, none kept back by the 60 ps setup bar, and then shrank 66 of 133 delay
cells on input paths as before; round 2 added 16 more; both rounds ended with 0 markers. The final
report reads setup +27.25 ps and hold +5.62 ps, as top-13's. Flat timing of its final netlist and
extraction (before sign-off's exports) read func FF hold +1.5 ps, on scan_in[143] into g_tile[11]
through hold22740, which round 2's input setup mend had made HB2 (15.7 ps of hold at the top).

The first sign-off of top-14 (``make signoff-top``, ended 18:18 UTC) failed ``rebuilt`` only (1 of 7):
the committed Liberty views were top-13's. With top-14's views committed (commit 34c85b1) it passed
(ended 18:53 UTC, **SIGNOFF PASS**, 30 checks): setup +27.252 ps and hold +5.616 ps as top-13's, shift
setup of scan_en +4,016.3 ps at SS, cell area 4,473.4 µm², 33,378 cells, wire 422,960 µm, power
370.85 mW, drop 1.39% on VDD and 1.51% on VSS, clock skew 53.9 ps, port skew 34.6 ps.

Own checks on top-14 in the working build after that sign-off (18:53 to 19:54 UTC), each passing:
check-targets-top, check-spares-top (reach 95.61 µm), check-slvt (10.1% of the top's own cells),
check-spine-bound, check-scan-flush-top (216 chains of 163 to 460 flops), check-stall-gate (106
results), check-sustained-gate (1.0000 reductions per cycle, latency 15), check-powerup-x,
check-flat-timing-top (4 of 4: func SS setup +13.3 ps, func FF hold +1.5 ps, shift SS setup +3,912.4 ps,
shift FF hold +1.5 ps) and check-flat-clock-top (3 of 3: clk_core 469.4 to 563.2 ps at SS, skew 93.8
ps). Not run on top-14: check-views-top and the views' damaged cases, the hand-off and its read-back,
and the release bars.

What was not run
----------------

- A simulation of the final netlist with delays, with rst_core_n stepped across the last 150 ps before
  an edge while results flow.
- The crossing check's failure on the old RTL was run on the grid stage's netlist of the old RTL, not on
  a routed one; crossings reads the netlist alone.
- Flat timing of top-14 was not run on the reference that counts every register, which the check no
  longer uses; on top-13 act_valid's 420 ps budget missed by 6.0 ps at SS there.
- Release 1.2's layouts were not timed flat again on sign-off's reference.
