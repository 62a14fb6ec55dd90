====
Runs
====

Each row is one run of the flow that decided something. Slack is the worst setup (WNS) and hold slack at
the slow corner in func, from the stage's own report with estimated or extracted parasitics as the stage
gives them; TNS is the total negative setup slack. Area is the standard-cell area. A dash means the
figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-l8-place
     - tile, LANES = 8
     - placement
     - -36.4
     - -356
     - 0.1
     - 
     - 
     - 6,428
     - `Sizing <sizing.rst>`_
   * - tile-l6-route
     - tile
     - GDS, views
     - -7.3 (global route)
     - -9.5
     - 5.0
     - 0
     - 0
     - 5,151
     - `Tile <lutmm_tile.rst>`_
   * - tile-l6-signoff-1
     - tile
     - signoff
     - -25.1
     - -128
     - 1.7 (FF)
     - 
     - 0
     - 5,081
     - `Tile <lutmm_tile.rst>`_
   * - tile-l6-route-repair
     - tile
     - GDS, views, SIGNOFF PASS
     - +9.5 (routed)
     - 0
     - 2.3
     - 0
     - 0
     - 5,151
     - `Tile <lutmm_tile.rst>`_
   * - top-place-1
     - top
     - detailed placement
     - -269.3
     - -40,412
     - 0.6
     - 
     - 
     - 
     - `Top placement <lutmm_place.rst>`_
   * - top-place-2
     - top
     - placement
     - -504.0
     - -91,675
     - -206.4
     - 
     - 
     - 
     - `Top placement <lutmm_place.rst>`_
   * - top-place-3
     - top
     - detailed placement
     - -165.7
     - -7,702
     - -219.3
     - 
     - 
     - 
     - `Top placement <lutmm_place.rst>`_
   * - top-place-4
     - top
     - global placement (stopped)
     - -292.6
     - -31,376
     - -219.2
     - 
     - 
     - 
     - `Top placement <lutmm_place.rst>`_
   * - top-place-5
     - top
     - detailed placement
     - -29.6
     - -161
     - -219.3
     - 
     - 
     - 
     - `Top placement <lutmm_place.rst>`_
   * - top-place-6
     - top, five-stage spine
     - detailed placement
     - -46.4
     - -291
     - -221.6
     - 
     - 
     - 
     - `Top placement <lutmm_place.rst>`_
   * - top-place-7
     - top, placement transition target 150 ps
     - detailed placement
     - -39.8
     - -268
     - -220.5
     - 
     - 
     - 
     - `Top placement <lutmm_place.rst>`_
   * - top-cts-3
     - top
     - clock tree
     - +4.6
     - 0
     - +4.9
     - 
     - 
     - 163,651 (with the tiles)
     - `Top clock tree <lutmm_cts.rst>`_
   * - top-cts-4
     - top
     - clock tree (stopped)
     - -0.2
     - -0.2
     - -43.3
     - 
     - 
     - 
     - `Top clock tree <lutmm_cts.rst>`_
   * - top-cts-5
     - top
     - clock tree (stopped)
     - +0.4
     - 0
     - +5.0
     - 
     - 
     - 
     - `Top clock tree <lutmm_cts.rst>`_
   * - top-cts-6
     - top
     - clock tree, went on as top-route-4
     - +2.4
     - 0
     - +5.9
     - 
     - 
     - 
     - `Top clock tree <lutmm_cts.rst>`_
   * - top-route-1
     - top
     - detailed route (stopped)
     - +20.8 (global route)
     - 0
     - +5.2
     - 0
     - 647 (iteration 20)
     - 
     - `Top routing <lutmm_route.rst>`_
   * - top-route-2
     - top
     - GDS, first full sign-off run
     - +12.6 (routed)
     - 0
     - -11.9 (FF, signoff)
     - 0
     - 3 router, 38,287 deck
     - 
     - `Top routing <lutmm_route.rst>`_
   * - top-route-3
     - top
     - GDS, sign-off run
     - +19.7 (signoff)
     - 0
     - +4.2 (signoff)
     - 0
     - one open, 27 spacing markers
     - 
     - `Top routing <lutmm_route.rst>`_
   * - top-route-4
     - top
     - GDS, sign-off run
     - +20.3 (signoff)
     - 0
     - +5.9 (signoff)
     - 0
     - 0 judged (drc passes), 16 router markers after the ECO
     - 
     - `Top routing <lutmm_route.rst>`_
   * - top-route-5
     - top
     - GDS, SIGNOFF PASS
     - +20.2 (signoff)
     - 0
     - +5.9 (signoff)
     - 0
     - 0 judged (drc passes), 16 router markers after the ECO
     - 
     - `Top routing <lutmm_route.rst>`_
   * - top-route-6
     - top
     - GDS, SIGNOFF PASS, flat timing met
     - +22.3 (signoff)
     - 0
     - +5.9 (signoff)
     - 0
     - 0 judged (drc passes), 185 router markers after the ECO
     - 
     - `Top routing <lutmm_route.rst>`_
   * - top-route-7
     - top
     - GDS, SIGNOFF PASS, flat timing met
     - +10.2 (signoff)
     - 0
     - +5.4 (signoff)
     - 0
     - 0 judged (drc passes), 0 router markers after the ECO and eco_input
     - 
     - `Top routing <lutmm_route.rst>`_
   * - top-route-8
     - top
     - GDS, SIGNOFF PASS, flat timing met; superseded by top-route-9
     - +10.4 (signoff)
     - 0
     - +5.5 (signoff)
     - 0
     - 0 judged (drc passes), 0 router markers in both ECO rounds, 22 wire stubs on tile outlines left by the route stage
     - 4,414
     - `Top routing <lutmm_route.rst>`_
   * - top-route-9
     - top
     - GDS, SIGNOFF PASS, flat timing met, every own check passed; superseded by top-route-10
     - +9.1 (signoff)
     - 0
     - +5.5 (signoff)
     - 0
     - 0 judged (drc passes), 0 router markers in both ECO rounds, no wire stub left on a tile outline
     - 4,414
     - `Top routing <lutmm_route.rst>`_
   * - top-route-10
     - top
     - GDS, SIGNOFF PASS (also under --release), flat timing met, every own check passed
     - +9.1 (signoff)
     - 0
     - +5.3 (signoff)
     - 0
     - 0 judged (drc passes), 0 router markers in both ECO rounds, no wire stub left on a tile outline
     - 4,366
     - `Top routing <lutmm_route.rst>`_
   * - release-4 (release 1.0)
     - tile and top
     - both levels from an empty build folder at commit 5345b8e: GDS, views, SIGNOFF PASS at both levels
       (also under --release), hand-off folder, every own check passed; the same bytes as top-route-10
       and the tile but SPEF date lines and the tile's global_route.odb
     - +9.1 top, +9.5 tile (signoff)
     - 0
     - +5.3 top, +2.3 tile (signoff)
     - 0
     - 0 judged (drc passes at both levels)
     - 4,366 top, 5,110 tile
     - `Release runs <release.rst>`_
   * - signoff-workload (tile and top-route-10)
     - tile and top
     - sign-off again on the unchanged layouts, with power and static drop measured in the steady window
       of the sustained 1-bit run: tile SIGNOFF FAIL on record alone (its power figure moved from 15.30 to
       21.13 mW), top power and ir pass at 367.27 mW, 1.50% worst drop
     - +9.5 tile (signoff)
     - 0
     - +2.3 tile (signoff)
     - 
     - 
     - 
     - `Power at the workload <workload_power.rst>`_
   * - release-5 (release 1.1)
     - tile and top
     - both levels from an empty build folder at commit 173154f by ``make release``: GDS, views, SIGNOFF
       PASS at both levels under --record and --release, hand-off folder, every own check passed but
       check-views-tile (listed miss); the same bytes as top-route-10 and the tile but SPEF date lines
       and the tile's global_route.odb
     - +9.1 top, +9.5 tile (signoff)
     - 0
     - +5.3 top, +2.3 tile (signoff)
     - 0
     - 0 judged (drc passes at both levels)
     - 4,366 top, 5,110 tile
     - `Release runs <release.rst>`_
   * - tile-views-flat (top-route-10)
     - tile and top
     - the tile's timing views from flat timing of its final netlist and SPEF, early and late arcs in one
       file; check-views-tile passes within 0.7 ps; the top's sign-off timing group with them passes on
       the unchanged top-route-10
     - +8.7 top (signoff timing)
     - 0
     - +3.6 top (signoff timing, FF)
     - 
     - 
     - 
     - `Top views from flat timing <views.rst>`_
   * - flow-views trial (branch flow-views)
     - top
     - the top rebuilt from its floorplan with the flow reading the tile's flat views, and the top's views
       timed at each load after the parasitics are read again; sign-off's timing group passes; not a
       release
     - +13.0 top (signoff timing)
     - 0
     - +4.5 top (signoff timing, FF)
     - 0
     - 0 markers (router)
     - 
     - `The top's flow with the tile's flat views <flow_views.rst>`_
   * - release-6 (release 1.1)
     - tile and top
     - both levels from an empty build folder at commit 2ae1d4a by ``make release``: GDS, views (the
       tile's from flat timing), SIGNOFF PASS at both levels under --record and --release, hand-off
       folder, every own check passed; the same bytes as top-route-10 and the tile but SPEF date lines
       and the tile's global_route.odb
     - +8.7 top, +9.5 tile (signoff)
     - 0
     - +3.6 top, +2.3 tile (signoff)
     - 0
     - 0 judged (drc passes at both levels)
     - 4,366 top, 5,110 tile
     - `Release runs <release.rst>`_
   * - spares check (release-6, the working build's tile rebuild, the top trial)
     - tile and top
     - check-spares: release 1.1 fails at both levels (no spares); the rebuild's tile to global route and
       the trial's top to the clock tree pass every item but the spare gates' supply pins, which
       global_connect skips as dont_touch
     - 
     - 
     - 
     - 
     - 
     - 
     - `Spare cells check <spares.rst>`_
   * - tile-spares-1
     - tile
     - GDS and views with 368 spares from the place stage at commit dd2b0f8; the spare gates' supply pins
       on no net (check-spares: supply, 640 pins), fixed in 371fe3c
     - +13.3 (final report)
     - 0
     - +2.3 (final report)
     - 0
     - 0 markers (router)
     - 5,203
     - `Spares, spine rows and the top on flat views <eco_base.rst>`_
   * - tile-spares-2
     - tile
     - the same at commit 371fe3c, four threads: GDS, views, SIGNOFF PASS (28 checks, without --record),
       check-spares passes, reach 33.6 µm (limit 40)
     - +13.3 (signoff)
     - 0
     - +2.3 (signoff)
     - 0
     - 0 judged (drc passes)
     - 5,161
     - `Spares, spine rows and the top on flat views <eco_base.rst>`_
   * - top-route-11
     - top
     - from the floorplan at commit 371fe3c on tile-spares-1's views: 187-row spine, 345 spares, the flow
       on the tile's flat views; no wire stub at route or in the ECO; sign-off 30 checks passed, record
       failed on the recorded setup slack of release-6; check-spares passes, reach 101.4 µm (limit 120)
     - +29.3 (signoff)
     - 0
     - +6.1 (signoff)
     - 0
     - 0 judged (drc passes), 0 router markers in every router run, no wire stub
     - 4,442
     - `Spares, spine rows and the top on flat views <eco_base.rst>`_
   * - top-route-12
     - top
     - from the floorplan at commit 2562712 on tile-spares-2's views, the tile that a release run of the
       same commit builds; the same bytes as that run's top through route repair; sign-off at commit
       8409ba1 with its views committed: 30 checks passed, record failed on release-6's setup slack
     - +26.8 (signoff)
     - 0
     - +5.3 (signoff)
     - 0
     - 0 judged (drc passes), 0 router markers in every router run, no wire stub
     - 4,442
     - `Spares, spine rows and the top on flat views <eco_base.rst>`_
   * - release-7 (release 1.2)
     - tile and top
     - both levels from an empty build folder at commit 8409ba1 by ``make release``: GDS, views, spare
       cells, SIGNOFF PASS at both levels under --record and --release, hand-off folder with the spare
       lists, every own check passed (check-spares and check-views-top at every load among them); the
       same bytes as tile-spares-2 and top-route-12 but SPEF date lines and the tile's global_route.odb;
       a first start at commit 2562712 was stopped at the top's ECO
     - +26.8 top, +13.3 tile (signoff)
     - 0
     - +5.3 top, +2.3 tile (signoff)
     - 0
     - 0 judged (drc passes at both levels)
     - 4,442 top, 5,161 tile
     - `Release runs <release.rst>`_
   * - patch-1
     - top
     - release 1.3's metal-only patch (STATUS.CREDIT_STALL) on top-route-12 at commit ebaa36c: 13 spares of
       the sequencer, crossing and apb clusters, 0 cells added, removed, resized or moved, 39 nets rerouted,
       M1 to M7 and V1 to V6 changed; sign-off by groups and the tile's in full passed (the top's full run
       with the stall test is listed in the README)
     - +26.8 (final stage)
     - 0
     - +5.3 (final stage)
     - 0
     - drc passes, 0 router markers
     - 4,442
     - `STATUS.CREDIT_STALL, a metal-only fix <patch.rst>`_
   * - base rebuild (fresh clone)
     - tile and top
     - make base and make top in a fresh clone of 0bcf4af: release 1.2 rebuilt from its commit in 83 minutes,
       15 of 15 recorded files the same bytes as release-7's, the patched top the same bytes as patch-1
     - as release-7 and patch-1
     - 0
     - as release-7 and patch-1
     - 0
     - not run
     - as release-7
     - `STATUS.CREDIT_STALL, a metal-only fix <patch.rst>`_
   * - release-8 (release 1.3 candidate, failed)
     - tile and top
     - ``make release`` from an empty build folder at commit 42cfd11: the base the same bytes as release-7's
       and the patched top as patch-1's (SPEF date lines aside); the tile SIGNOFF PASS under --record and
       --release; the top SIGNOFF FAIL in both, gatesim, size and equiv on the missing synthesized netlist
       (fixed at 5cca8b2)
     - +26.8 top, +13.3 tile (signoff)
     - 0
     - +5.3 top, +2.3 tile (signoff)
     - 0
     - 0 judged (drc passes at both levels)
     - 4,442 top, 5,161 tile
     - `Release runs <release.rst>`_
   * - tile-13
     - tile
     - ``make tile THREADS=8`` in an empty build folder, the tile's flow and constraints as at commit
       ddd1ba8 (scan_en's shift bound in the flow): the final database, GDS, netlist, DEF and views the same bytes as release-7's; SIGNOFF PASS
       under --record, 27 checks, timed endpoints 27,854 (22,340 before scan_en was timed in shift)
     - +13.3 (signoff)
     - 0
     - +2.3 (signoff)
     - 0
     - 0 judged (drc passes)
     - 5,161
     - `Result port reset and scan_en timing <reset_scan_en.rst>`_
   * - top-13
     - top
     - ``make top THREADS=8`` from synthesis on tile-13's views: the route stage left one marker, which
       route repair's reroute cleared once it wrote its database from the rerouted wires (commit 0c20b8f;
       five ECO runs before it failed on the marker); ECO round 1 shrank 66 of 133 delay cells, round 2
       made no edit; GDS; SIGNOFF PASS under --record, 30 checks
     - +27.3 (signoff)
     - 0
     - +5.6 (signoff)
     - 0
     - 1 marker at the route stage, 0 after route repair and the ECO; drc passes
     - 4,414 top
     - `Result port reset and scan_en timing <reset_scan_en.rst>`_
   * - top-14
     - top
     - top-13 from route repair (the same bytes) with the ECO keeping 20 ps of hold at every tile input
       pin whose setup exceeds 60 ps (commit 40dfdd6): 999 delay cells in round 1, 16 in round 2, 0
       markers; SIGNOFF PASS under --record, 30 checks, after its views were committed (the first run
       failed rebuilt against top-13's)
     - +27.3 (signoff)
     - 0
     - +5.6 (signoff)
     - 0
     - 1 marker at the route stage, 0 after route repair and the ECO; drc passes
     - 4,473 top
     - `Result port reset and scan_en timing <reset_scan_en.rst>`_
   * - release-9
     - both
     - fresh clone of commit 80deb66, ``make release THREADS=8`` in an empty build folder: tile-13 and top-13
       again, the same bytes as the working build's (SPEF date lines and the tile's global_route.odb
       aside); SIGNOFF PASS under --record at both levels (27 and 30 checks) and under --release at the
       tile (28); killed at 09:24 during the top's --release run and the own checks, both run again on its
       build folder
     - +27.3 top, +13.3 tile (signoff)
     - 0
     - +5.6 top, +2.3 tile (signoff)
     - 0
     - 0 judged (drc passes at both levels)
     - 4,414 top, 5,161 tile
     - `Release runs <release.rst>`_
   * - release-10
     - both
     - fresh clone of commit 40dfdd6, ``make release THREADS=8`` in an empty build folder: tile-13 and top-14
       to GDS, the same bytes as the working build's; stopped at the top's views, since the commit's
       ``views/`` were top-13's
     - -
     - -
     - -
     - 0
     - 0 at the route repair and ECO stages
     - 4,473 top, 5,161 tile
     - `Release runs <release.rst>`_
