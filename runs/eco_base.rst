============================================
Spares, spine rows and the top on flat views
============================================

Release 1.1 had no spare cell at either level, so no late fix could be made as a metal-only change, the
top's route stage left wire stubs on the north tiles' spine edge, and the top's own flow timed the tiles
with the model writer's views while sign-off read the flat ones. The specification's Late changes section
now plans a cluster of 23 spare cells and each level's clusters (flow/spares.json), flow/spares.tcl
places them at the end of the place stage, the spine has 187 rows and the north band 17, and the top's
stages read the tile's flat views. These runs built both levels with those changes in the working build.

Runs
----

- tile-spares-1: ``make tile THREADS=8`` from the place stage at commit dd2b0f8, 11:09 to 12:22 UTC on
  2026-12-27. The spare check found the 320 spare gates' and ties' VDD and VSS pins on no net:
  global_connect skips dont_touch instances, and the spares were made dont_touch before any
  global_connect reached them (``spares: FAIL lutmm_tile, supply (640)``, runs/spares.rst). Commit
  371fe3c joins them before dont_touch.
- tile-spares-2: the same from the place stage at commit 371fe3c, in a copy of the working build, at
  four threads beside the top, 12:23 to 14:13. Its routing differs from tile-spares-1's in detail (the
  router's second iteration left 3,209 violations against 3,191), its LEF and netlist are the same
  bytes, and its Liberty views differ by at most 0.085 ps (SS) and 0.072 ps (FF) in any figure. It
  replaced tile-spares-1 in the working build at 14:19.
- top-route-11: ``make top THREADS=8`` from the floorplan at commit 371fe3c, 12:23 to 13:42, on
  tile-spares-1's views (the make run held the tile's files with ``-o``, so the tile was not rebuilt).
  The supply fix changes only the spare cells' supply connections, so tile-spares-2's views are
  expected to be the same bytes; the comparison is below.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final database
     - release-6 (release 1.1)
     - tile-spares-1
   * - placed cells, taps aside
     - 33,869
     - 34,251, of them 368 spares
   * - cell area, taps included, and utilization of the 9,524.4 µm² core
     - 5,151.4 µm², 54.09%
     - 5,202.6 µm², 54.62% (spares 49.5 µm²)
   * - clk_core register tree sinks (CTS-0011)
     - 1,732
     - 1,780 (48 spare flops)
   * - final report, setup / hold at SS and FF
     - +9.53 / +2.30 ps
     - +13.27 / +2.30 ps

The placed utilization stays within the 46 to 60% band that check-targets holds.

Top
---

The route stage's wire stubs on a tile's outline, as counted at the start of the ECO (release-6) and at
route_repair (top-route-11)::

    release-6      eco_1: 22 tile pins with a wire end on the tile's outline, 22 nets ripped up
    top-route-11   route: 0 tile pins with a wire end on the tile's outline
                   eco_1: 0 tile pins with a wire end on the tile's outline   (before and after its router)
                   eco_2: 0 tile pins with a wire end on the tile's outline   (before and after its router)

With no stub left at any point, the ECO's rip-up of stub nets was taken out; the counts stay, and any
stub now fails route_repair or the ECO round that finds it. The floorplan log gives each tile edge's
clearance from the router's 0.57 µm grid::

    floorplan: tile edge at y 184.950, pins clear of the router's cell grid by 0.100 um
    floorplan: tile edge at y 314.550, pins clear of the router's cell grid by 0.090 um
    floorplan: tile edge at y 4.860, pins clear of the router's cell grid by 0.070 um
    floorplan: tile edge at y 134.460, pins clear of the router's cell grid by 0.060 um

Stage reports, worst setup / hold in ps (each stage's own report, slow and fast corner):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - release-6 (model writer's tile views)
     - top-route-11 (flat tile views, spares)
   * - placement
     - -113.5 / -220.4
     - -145.6 / -244.5
   * - detailed placement
     - -39.8 / -220.5
     - -72.6 / -244.7
   * - clock tree
     - +5.7 / +5.1
     - +3.3 / +5.1
   * - global route
     - +7.0 / +5.3
     - +19.2 / +6.0
   * - route repair
     - +10.9 / -10.5
     - +30.3 / -0.8
   * - final
     - +9.07 / +5.07
     - +29.30 / +6.06

The ECO's rounds made 74 and 1 cell edits and ripped up 721 and 47 nets (release-6: 189 and 3 edits, 993
and 196 nets), and every router ended with 0 markers. The top's own placed cells went from 31,738 to 32,286, of them 345 spares (46.4 µm²);
the check reads 345 spares in 15 clusters with the worst spine cell 101.4 µm from a full cluster (limit
120 µm)::

    spares: PASS lutmm, 345 spares in 15 clusters as planned, supplies connected, inputs tied, flops
            clocked from the plan's clocks, outputs open, reach 101.36 um at _18165_ (limit 120.0 um)

Sign-off
--------

``signoff run`` without ``--record``, each in its own folder (build/signoff_runs), at commit 9aaef6d with
the new views committed::

    SIGNOFF PASS lutmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... placed_cells=34251 cell_area_um2=5161.3 power_mw=21.325 setup_slack_ns=0.013266
             hold_slack_ns=0.002304
    SIGNOFF FAIL lutmm (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
            fail setup_slack_ns: 0.029303, recorded as 0.008691 (within 0.0167)
    figures: ... cell_area_um2=4442.1 power_mw=371 setup_slack_ns=0.029303 hold_slack_ns=0.006062

The top's one failure is the record of release-6's setup slack, which a ``--record`` run rewrites. equiv,
structure, gatesim, lvs, grid and power passed with the spares in both netlists, and no sign-off entry
names them. rebuilt passed on the new views under views/. The own checks' flat sessions take sign-off's
exports where build/signoff/<level> holds them, so release 1.1's exports there were moved aside and the
tile's run copied in before the own checks ran; a first own-check run that had read the old exports was
stopped.

The top's views took 1,798, 1,806 and 1,838 s at SS, FF and TT, side by side at two threads each.

Own checks
----------

``make -j3 own-checks`` on the working build at commit 45b94bd, 14:52 to 16:45, beside the top's sign-off
(a first run at 14:28 had read release 1.1's sign-off exports of the tile and was stopped). Every check
passed but check-views-load-damaged, whose damaged input was release 1.1's views: on this layout they
fail at 5 fF too. Its new damaged input (commit after 45b94bd, runs/views.rst) passes when run alone::

    targets: all passed                                  (tile and top)
    scan_flush tile: PASS, 13 chains of 416 to 423 flops flush in 1461 shift cycles
    scan_flush top: PASS, 216 chains of 161 to 460 flops flush in 1572 shift cycles
    flat timing: lutmm func SS setup 13.3 ps, hold 19.1 ps; func FF hold 2.3 ps; shift met at SS and FF
    flat clock: clk_core registers 91897 pins, insertion 490.4 to 563.8 ps, skew 73.4 ps (SS)
    flat clock: clk_core registers 5540 pins, insertion 229.6 to 258.7 ps, skew 29.1 ps (tile, SS)
    slvt share: PASS, at most 12.2% SLVT, limit 28%
    spine bound: PASS, every path from a tile output to the result port has 5 register stages, at most 5
    sustained run gate: PASS, 1.0000 reductions per cycle, result latency 15 cycles
    check-views-top: PASS at SS FF TT                    (every load of the tables)
    check-views-tile: PASS at SS FF TT
    spares: PASS lutmm_tile, 368 spares in 16 clusters as planned, ... reach 33.56 um (limit 40.0 um)
    spares: PASS lutmm, 345 spares in 15 clusters as planned, ... reach 101.36 um (limit 120.0 um)
    own checks failed: check-views-load-damaged
    check-views-load-damaged: PASS, the check failed the stale-load views at 11.52 fF alone, ...   (alone)

Each damaged-input target of the list failed its damaged input as it must. The scan chains keep their
limits with the spare flops outside them. The flat check counts the 48 spare flops of each tile and 39
of the top among the registers.

The top rebuilt on tile-spares-2 (top-route-12)
-----------------------------------------------

top-route-11 was built on tile-spares-1's views and its views timed over tile-spares-1's netlist and
parasitics. A release run of commit 2562712 (started at 17:04 UTC on 2026-12-27,
runs/release.rst) built a tile whose floorplan, placement, clock tree, routes and final database are the
same bytes as tile-spares-2's (global_route.odb aside, as in every release), so its top was to be built
on tile-spares-2. To learn early what that top's views would be, the working build's tile-spares-2 and
top synthesis were copied to a second build folder and the top was rebuilt there at the same commit:

- top-route-12: ``make top top-views THREADS=8`` at commit 2562712 from the floorplan, on tile-spares-2's
  views, 17:06 to 18:04 UTC on 2026-12-27, beside the release run. make rebuilt the tile's SS and FF
  flat views first (their files' dates were older than the netlist's after the copy); they came out the
  same bytes as before.

Its floorplan, placement, detailed placement, clock tree, global route, route and route repair databases
are the same bytes as the release run's of the same commit, which was stopped at the ECO (18:18) once
sign-off's ``rebuilt`` had failed the committed views against top-route-12's hand-off views
(``signoff run signoff/lutmm.toml --only rebuilt``: the LEF equal; 2,226 to 2,396 entries a Liberty file
outside the tolerance, the first listed act_data[63]'s input capacitance, 0.4277 committed against
0.4231 fF built at SS). Commit 8409ba1 replaces the committed views with top-route-12's, and the release
run started again from it.

Stage reports, worst setup / hold in ps, slow and fast corner::

    placement            -144.8 / -244.2     (top-route-11: -145.6 / -244.5)
    detailed placement    -80.5 / -244.4     (-72.6 / -244.7)
    clock tree             +2.0 / +5.1       (+3.3 / +5.1)
    global route          +20.6 / +4.4       (+19.2 / +6.0)
    route repair          +26.8 / -8.9       (+30.3 / -0.8)
    final                 +26.84 / +5.31     (+29.30 / +6.06)

Every router ended with 0 markers, and no tile pin had a wire end on the tile's outline at route or
around the ECO's router::

    route: 0 tile pins with a wire end on the tile's outline
    eco_1: 75 cells new, moved or resized
    eco_1: 696 nets ripped up
    eco_1: 0 tile pins with a wire end on the tile's outline     (before and after its router)
    eco_1: the router ended with 0 markers
    eco_2: no edits, round 1's routing stands

The top's views took 1,091, 1,110 and 1,091 s at SS, FF and TT, side by side.

``signoff run signoff/lutmm.toml -j 4`` at commit 8409ba1 (top-route-12's views committed), with
tile-spares-2's sign-off folder copied in, 18:19 to 19:21 beside the release run::

    SIGNOFF FAIL lutmm (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
            fail setup_slack_ns: 0.02684, recorded as 0.008691 (within 0.0167)
    figures: ... placed_cells=32277 cell_area_um2=4441.5 power_mw=371.02 ir_drop_pct=1.5139
             setup_slack_ns=0.02684 hold_slack_ns=0.005308 clock_skew_ns=0.0363 clock_slew_ps=46.877

As for top-route-11, the one failure is release-6's setup slack in runs/signoff.csv. The setup path is
cmd_act_data[62] into g_pair[3]'s command stage at SS, hold the spine's scan path pair_data[313] to
pair_data[311] at FF. Sign-off's skew of the top's own registers reads 36.3 ps (top-route-11: 71.7 ps,
release-6: 51.4 ps); the top's worst clock slew, 46.9 ps at TT, and its worst pulse-width slack are at
g_pair[1]'s command stage act_write_out[0], the register that the flat clock check found latest in
top-route-11.

runs/clock_leaf.tcl (OpenROAD on each build's final database and SPEF, slow corner) prints that
register's clock path in both layouts, beside g_pair[0]'s same register and the sequencer's
accepted_q[0], and its leaf net's driver and sinks. Clock arrival at SS in ps, with the capture edge at
833.3::

    top-route-11  ... clkbuf_4_3__f_clock_registers_2_out/Y (BUFx12, 6 loads)      1314.2
                  clock_slew_mend_025937/Y (BUFx4, 1 load, at (163.0, 182.2))       1360.0   slew 12.1
    top-route-12  ... clkbuf_4_14__f_clock_registers_2_out/Y (BUFx12, 8 loads)     1314.3
                  the leaf net's wire to the register at (163.0, 182.5)             1327.4   slew 50.4
                  (the leaf's driver at (227.7, 173.6), its 8 sinks over x 163.0 to 241.4 um)

In top-route-12 the clock tree builder put this register, placed in the spine by the north tiles' edge,
at the far end of a leaf that spans 78 µm; its slew, 50.4 ps at SS, is under the ECO's clock slew bar
(55 ps at SS, mend_clock_slew in flow/lutmm/eco_procs.tcl), no clock net was mended, and sign-off's skew
of the top's own registers is 36.3 ps. In top-route-11 the pin's slew on its leaf was over that bar
(``eco: 1 clock pins on clknet_4_3__leaf_clock_registers_2_out over 55.0 ps, a BUFx4_ASAP7_75t_L ahead
of them``), so the ECO put a BUFx4 ahead of it, whose output came 45.8 ps after the leaf driver's. The flat
clock check found it the latest of the top's registers (561.8 ps at SS), and sign-off's skew read 71.7 ps. The mend trades slew for insertion on a
lone far sink; a leaf of its own from the tree builder, or a larger mend buffer, were not tried.
