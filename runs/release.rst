============
Release runs
============

``make signoff`` from a clean checkout: a fresh clone of the repository, with ``build`` linked to an
empty folder under /var/cache, run as ``make signoff`` with THREADS=8. It builds the tile from RTL to GDS
and views, the top from RTL to GDS and views, the hand-off folder, runs the sign-off command with
``--record`` at both levels and then every own check.

release-1, commit 9984980
=========================

Started at 19:26 UTC on 2026-12-25 in an empty build folder.

- Tile: synthesis to GDS and SS, FF and TT views in 43 minutes (19:26 to 20:09).
- Top: floorplan at 20:10, clock tree at 20:20, global route at 20:52, detailed route at 21:36, route
  repair at 21:37. The ECO stage then stopped on its own check::

      Error: eco.tcl, 31 eco: 6 trunk buffers found, expected 14

Diagnosis. The top had been built against the placed tile's views, not the routed tile's. The log of
the slow view read::

    views: mean clock latency of the tile's registers 0.0 ps
    views: build/lutmm_tile_abstract/lutmm_tile_ss.lib from build/lutmm_tile/detail_place.odb, estimated wires

where the working build reads 216.3 ps from build/lutmm_tile/final.odb. flow/lutmm.mk chose the views'
database by a wildcard, the routed tile if it existed, else the placed one. The view recipes were
written by a make function, which expanded that choice when make read the file, before the tile was
built; the recipe of the views' hash expanded it when it ran, after the tile was built. So the hash
covered the routed tile while the views came from the placed one. With the tile's clock tree missing
from its views, the top's placement, tree and repairs differed (24,451 cells at detailed placement
against 24,288 in the working build), and the ECO stage's count of the trunk's LVT buffers caught it.
The working build had always had a routed tile when the top was built, so it never showed.

Fix (commit c36af82): the routed tile's database is the views' database and a prerequisite of their
hash; early top work names the placed tile on make's command line. The working build's views hash is
unchanged by it.

release-2, commit c36af82
=========================

A fresh clone of commit c36af82, with ``build`` linked to release-1's build folder, so that make kept the
tile's stages, whose inputs' content is the same at both commits. The first start went straight to
the ECO stage and stopped as before, since release-1 had written the views' hash over the routed tile:
the views folder (build/lutmm_tile_abstract) was then deleted by hand and the run started again at
21:50. The views now came from the routed tile (216.3 ps at SS, 133.6 ps at FF), and are byte for byte
those of the working build, as are the tile's final database, GDS and netlist (compared with cmp); the
tile's SPEF files differ only in their date line.

The top then followed: floorplan at 21:52, clock tree, global route, detailed route (22:49), route
repair, ECO (23:31), fill, final and GDS, views and the hand-off folder; sign-off of the tile from
23:40, of the top from 23:52, and the own checks until 00:44. Every top database from detailed
placement on (detail_place, cts, global_route, route, route_repair, eco and final .odb), the top's GDS,
netlist and DEF are byte for byte those of the working build's top-route-6, and so are the 18 files of
the hand-off folder but the two SPEF files, which differ only in their date line (checksums compared).
The run wrote no change into runs/signoff.csv: its figures are those recorded from top-route-6 and
the tile. Its closing lines::

    check-spine-bound-damaged: PASS, every damaged netlist failed
    own checks: all passed
    signoff: lutmm_tile: SIGNOFF PASS lutmm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    signoff: lutmm: SIGNOFF PASS lutmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

lock is not applicable there because the clone stands where the specification's lock folder is not
beside it; in the working checkout lock passes (2 of 2 items). Own checks on the way: flat timing of
the top PASS in 4 of 4 sessions (func SS setup +7.7 ps, FF hold +2.3 ps), flat clock of the top PASS
in 3 of 3, scan flush of both levels, four-state reset, SLVT share, spine bound and targets PASS, and
each damaged-input case failed as it must.

What this run did not cover: the tile's stages were not rebuilt in it (release-1 built them from an
empty folder at commit 9984980, whose tile inputs are the same), and the views folder was deleted by
hand once.

release-3, commits ba7ddae and 16a8ff9
======================================

A fresh clone, with ``build`` linked to the release runs' build folder, which held release-2's build
of top-route-6 and the tile. ``make top top-views`` with THREADS=8 at commit ba7ddae (started 03:48
UTC on 2026-12-26, with sign-off runs of the working build on the same cores) redid the top from the
placement stage on, since the placement and ECO scripts had changed, and kept synthesis, floorplan,
pins, taps and grid, and the tile, whose inputs are the same. The databases of detailed placement,
clock tree, global route, detailed route, route repair and ECO are byte for byte those of the working
build (compared with cmp). The clone was then moved to commit 16a8ff9, which adds the eco_input
stage, and ``make top top-views`` run again (from 05:18), which redid eco_input, fill, final, GDS and
views.

The second make ended at 05:42. Its eco_input, fill and final databases, the top's GDS, netlist and
DEF, and the SS and FF Liberty and LEF views are byte for byte those of the working build that
top-route-7's sign-off and own checks read; the SPEF differs only in its date line. The eco_input
stage's router took the same course (80 violations after its first pass, 0 at the end).

What this run did not cover: it ran neither the sign-off command nor the own checks (their verdicts
stand on the working build's identical bytes), its ECO stage ran at commit ba7ddae before the clone
moved to 16a8ff9 (the ECO's inputs are the same at both commits, as make's content hashes found), and
the tile and the top's stages up to the grid were kept from release-2's folder, not rebuilt.

release-4, commit 5345b8e (release 1.0)
=======================================

A fresh clone of commit 5345b8e (``git clone``), with ``build`` linked to an empty folder under
/var/cache, run as ``make signoff THREADS=8``. Started at 13:32:45 UTC on 2026-12-26; make's log was last
written at 17:04:26 (its exit status was not captured; the recipe's last lines below are those of a
passing run, and it exits non-zero unless both levels say SIGNOFF PASS and every own check passes).
Every stage was built in this run: nothing was kept from another folder.

Stage times (the databases' write times)::

    tile  synthesis 13:33:43, floorplan 13:33:55, placement 13:36:55, detailed placement 13:37:18,
          clock tree 13:38:26, global route 13:42:21, detailed route 14:15:11, route repair 14:16:17,
          fill 14:16:35, final 14:16:52, GDS 14:17:43, SS/FF/TT views 14:18:05 to 14:18:54,
          the top's tile views (SS, FF) 14:19:58 to 14:20:23
    top   synthesis 14:19:35, floorplan 14:20:35, grid 14:22:54, placement 14:29:01, detailed
          placement 14:30:50, clock tree 14:33:04, global route 14:36:42, detailed route 14:55:25,
          route repair 14:56:22, ECO round 1 15:07:00, ECO round 2 15:16:33, fill 15:16:51, final
          15:17:08, GDS 15:17:58, SS and FF views 15:18:23 and 15:18:51, TT view 15:23:19 (a
          prerequisite of the top's sign-off run, so built after the tile's)

Then, as ``make signoff`` orders them: ``signoff run signoff/lutmm_tile.toml --record`` (report written
at 15:22:52, about four minutes), ``signoff run signoff/lutmm.toml --record`` (15:23 to 15:48:09),
``make handoff`` (manifest written at 15:53:50) and every own check (15:53 to 17:04:26).

The two ``--release`` runs were started by hand in the same clone on the same build, each with its own
folder (``--out build/signoff_release/LEVEL``), while make went on: the tile's with ``-j4`` from 15:23:29
to 15:34:32, during the top's ``--record`` run, and the top's with ``-j6`` from 15:48:27 to 16:36:09,
during ``make handoff`` and the own checks. Their closing lines::

    SIGNOFF PASS lutmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lutmm: 31 passed; not applicable: frozen, antenna, faults

Closing lines of ``make signoff``::

    own checks: all passed
    signoff: lutmm_tile: SIGNOFF PASS lutmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff: lutmm: SIGNOFF PASS lutmm: 30 passed; not applicable: frozen, antenna, faults, record

Both ``--record`` runs passed lock (2 of 2 items: the clone stands beside the specification's lock
folder this time), and the top's ``rebuilt`` (4 of 4 items: the released LEF and the SS, FF and TT
Liberty under ``views/`` equal this build's) and ``levels`` (1 of 1). ``--record`` left
runs/signoff.csv unchanged (``git status`` in the clone was clean after the run, and the hand-off
manifest says "working tree clean"): every recorded figure of both levels is the committed one. The
figures of each report.json equal those of the working build's runs (top-route-10 and the tile, in
both the ``--record`` and the ``--release`` runs) but rtl_simulation_s, the bench's run time.

Comparison with the working build (top-route-10 and the tile at 38f2ebe), file by file with cmp:

- In all, 60 files of the tile, the top and the top's tile views (databases, netlists, DEF, GDS, route
  guides, Liberty, LEF, SDC and SPEF): 54 are the same bytes, 5 SPEF files differ only in their date
  line, and one differs (below).
- Tile: synthesis netlist, every database from floorplan to final but global_route.odb, the GDS,
  netlist, DEF, the SS, FF and TT Liberty and LEF, and the top's tile views (lutmm_tile_abstract):
  the same bytes. The SPEF files differ only in their date line. global_route.odb differs in content
  from byte 18,255,198 on (64 bytes shorter) while the route.odb read from it is the same. Both copies
  have the same input hash and the same log but for run times, and runs/odb_compare.py read from both the
  same 35,287 instances with their masters, locations, orientations and status, the same 33,968 nets
  and the same 342,127 route guides in the same stored order; which record holds the differing bytes
  was not traced. (The script prints other digests for the tile's cts.odb: 35,026 instances, 33,707
  nets, no guides.)
- Top: synthesis netlist and every database from floorplan to final (floorplan, pins, taps, grid,
  place, detail_place, cts, global_route, route, route_repair, eco_1, eco, fill, final), the GDS,
  netlist, DEF and the SS, FF and TT Liberty and LEF: the same bytes. route, eco_1 and final SPEF
  differ only in their date line.
- Hand-off folder (build/handoff, 22 files): the GDS, LEF, Liberty, netlist and SDC files of both
  levels, power.csv, README.md and readback.rpt are the same bytes; the two SPEF files differ only in
  their date line, and MANIFEST.tsv only in those two files' checksums. The manifest names the layouts top-route-10 and tile-l6-route-repair
  (HANDOFF_TOP_RUN and HANDOFF_TILE_RUN), which this run rebuilt byte for byte.

Own checks (15:53 to 17:04): flat timing of the top PASS in 4 of 4 sessions (func SS setup
+2.3 ps, func FF hold +2.3 ps, no pin over a slew or capacitance limit), of the tile in 4 of 4; flat
clock of the top PASS in 3 of 3 (clk_core 479.4 to 568.0 ps at SS, skew 88.6 ps; 76.5 ps at FF, 80.5
ps at TT), of the tile in 6 of 6; scan flush of the tile (13 chains) and the top (216 chains); SLVT
share at most 12.2%; spine bound 5 stages; clock gate bench; sustained 1-bit run at RTL and on the
final netlists, 1.0000 reductions per cycle, tile output to res_valid 5 cycles (378 s and 526 s);
and each damaged-input case failed as it must.

What this run did not cover: the ``--release`` runs were started by hand, not by make, and ran beside
make's own steps on the same cores; their figures equal the ``--record`` runs' but for the bench's
run time.

release-5, commit 173154f (release 1.1)
=======================================

A fresh clone of commit 173154f (``git clone``, tag release-1.1), with ``build`` linked to an empty folder
under /var/cache, run as ``make release THREADS=8``, the release command that now starts the ``--release``
runs itself. Started at 00:01:28 UTC on 2026-12-27. Every stage was built in this run.

Stage times (make's log and the databases' write times)::

    tile  synthesis 00:01, detailed route 00:50:50, final 00:52:54, then GDS and SS, FF and TT views
    top   floorplan 00:58:09, grid 01:01:18, placement 01:08:32, detailed placement 01:10:39, clock tree
          01:13:27, global route 01:17:14, detailed route 01:37:19, route repair 01:38:19, ECO round 1
          01:50:42, ECO round 2 02:01:14, fill 02:01:34, final 02:01:53, GDS, the abstract, and the
          flat views from flat timing, SS 02:09:25, FF 02:15:45, TT 02:22:42 (one session after another)

Then, as ``make release`` orders them: ``signoff run signoff/lutmm_tile.toml --record`` and ``signoff
run signoff/lutmm.toml --record``, ``make handoff``, and from 03:00:53 the own checks beside the two
``--release`` runs. Closing lines of the ``--record`` runs::

    SIGNOFF PASS lutmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lutmm: 30 passed; not applicable: frozen, antenna, faults, record

The top's ``rebuilt`` passed 7 of 7 items (the released LEF and the six Liberty views under ``views/``
equal this build's) and ``levels`` 1 of 1. ``--record`` wrote the power figures at the workload into
runs/signoff.csv (tile 21.1296 mW, top 367.275 mW, and each level's steady window), the same file as the
working build's ``--record`` runs wrote; commit c3ce5e3 carries it. The hand-off manifest names commit
173154f with that one modified path.

The two ``--release`` runs, started by make in ``build/signoff_release/LEVEL``: the tile's (``-j4``) from
03:00:53, the top's (``-j6``) after it, both ended by 04:31:41. Closing lines of ``make release``::

    own checks failed: check-views-tile
    signoff: release runs ended at 04:31:41
    signoff: lutmm_tile: SIGNOFF PASS lutmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff: lutmm: SIGNOFF PASS lutmm: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: release_lutmm_tile: SIGNOFF PASS lutmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff: release_lutmm: SIGNOFF PASS lutmm: 31 passed; not applicable: frozen, antenna, faults
    make: *** [checks/checks.mk:123: release] Error 2

make exited with status 2 at 04:31:41 because of check-views-tile, the listed miss in signoff/pending.
Sign-off's figures equal the working build's: tile setup +9.532 ps, hold +2.297 ps, power 21.13 mW, drop
0.31%; top setup +9.068 ps, hold +5.344 ps, power 367.27 mW, drop 1.37% on VDD and 1.50% on VSS.

Own checks (03:00 to 04:31), every one passing but check-views-tile:

- flat timing of the top PASS in 4 of 4 sessions (func SS setup +2.3 ps, func FF hold +2.3 ps, no pin
  over a limit), of the tile in 4 of 4; flat clock of the top PASS in 3 of 3 (clk_core 479.4 to 568.0 ps
  at SS, skew 88.6 ps; 76.5 ps at FF, 80.5 ps at TT), of the tile in 6 of 6;
- scan flush of both levels, four-state reset, SLVT share, spine bound, clock gate bench, targets of
  both levels, view read-back, and each with its damaged input;
- sustained 1-bit run at RTL (414 s) and on the final netlists (656 s): 1.0000 reductions per cycle,
  tile output to res_valid in 5 cycles;
- check-views-top PASS at SS, FF and TT (worst difference 0.7 ps, at pclk's clock tree path), and
  check-views-damaged PASS: release 1.0's views fail at every corner (15,196, 10,692 and 11,500 figures
  over the limits at SS, FF and TT; clk_core max clock tree path -263.4 ps at SS);
- check-views-tile FAIL at SS, FF and TT (1,339, 507 and 697 figures over the limits; at SS the min clock
  tree path 13.7 ps short, input hold up to 7.0 ps optimistic, early clock-to-output of part_data and
  scan_out up to 23.2 ps late), as in the working build.

Comparison with the working build (the tile and top-route-10, at c3ce5e3), file by file with cmp: of 73
files of the tile, the top, the top's tile views and the hand-off's Liberty views (databases, netlists,
DEF, GDS, route guides, Liberty, LEF, SDC, port figures and SPEF), 67 are the same bytes, 5 SPEF files
differ only in their date line, and the tile's global_route.odb differs, as in release-4, while the
route.odb read from it is the same. The released views under ``views/`` equal this build's (the top's
``rebuilt``, 7 of 7). The working build's hand-off folder was last written at release 1.0 and was not
compared.

What this run did not cover: the ``--release`` runs ran beside the own checks on the same cores, and the
own checks were not run again after make ended.

release-6, commit 2ae1d4a (release 1.1)
=======================================

Release-5 ended with every sign-off run passing and one own check failing, check-views-tile, so commit
173154f stays release 1.1's first candidate. Commit 2ae1d4a gives the tile views from flat timing
(runs/views.rst), which that check passes, and leaves the layouts' flow as it was: the top's flow still
reads the model writer's views of the tile.

A fresh clone of commit 2ae1d4a (``git clone``), with ``build`` linked to an empty folder under
/var/cache, run as ``make release THREADS=8``. Started at 05:47:35 UTC on 2026-12-27. Every stage was
built in this run. Beside it ran the flow-views trial (runs/flow_views.rst, 4 threads) and, until 06:35,
sessions of the views record on the working build.

Stage times (make's log and the databases' write times)::

    tile  floorplan 05:49:25, placement 05:53:48, clock tree 05:56:21, global route 06:01:50, detailed
          route 06:45:13, final 06:47:09, GDS, the abstract 06:48:30, and the flat timing views, SS
          06:51:43 (190 s), FF 06:55:07 (204 s), TT 06:58:25 (198 s)
    top   floorplan 07:00:48, placement 07:10:26, clock tree 07:15:11, global route 07:19:04, detailed
          route 07:41:50, route repair 07:42:59, ECO round 1 07:56:11, ECO round 2 08:07:45, final
          08:08:26, GDS, the abstract, and the flat views, SS 08:16:22, FF 08:23:28, TT 08:30:36

Then, as ``make release`` orders them: ``signoff run signoff/lutmm_tile.toml --record`` (ended 08:35:43)
and ``signoff run signoff/lutmm.toml --record`` (ended 09:05:53), ``make handoff`` (manifest at 09:12:50,
commit 2ae1d4a with one modified path, runs/signoff.csv), and from 09:12:50 the own checks beside the two
``--release`` runs. Closing lines of ``make release``::

    check-views-tile-damaged: PASS, the check failed write_timing_model's views at SS FF, early clock-to-output included
    own checks: all passed
    signoff: release runs ended at 10:43:10
    signoff: lutmm_tile: SIGNOFF PASS lutmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff: lutmm: SIGNOFF PASS lutmm: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: release_lutmm_tile: SIGNOFF PASS lutmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff: release_lutmm: SIGNOFF PASS lutmm: 31 passed; not applicable: frozen, antenna, faults

make exited with status 0 at 10:43:10. The top's ``rebuilt`` passed 7 of 7 items and ``levels`` 1 of 1.
``--record`` rewrote runs/signoff.csv with the top's slack under the tile's flat views: setup +8.691 ps
(was +9.068) and hold +3.562 ps (was +5.344), at FF on wt_s_* inputs into tile 11. Power (tile 21.13 mW,
top 367.27 mW) and drop did not move. The tile's figures are unchanged (setup +9.532 ps, hold +2.297 ps).

Own checks (09:12 to 10:43), every one passing:

- flat timing of the top PASS in 4 of 4 sessions, of the tile in 4 of 4; flat clock of the top PASS in 3 of
  3, of the tile in 6 of 6;
- scan flush of both levels, four-state reset, SLVT share, spine bound, clock gate bench, targets of both
  levels, view read-back (the tile's behind the budgets' driver), and each with its damaged input;
- sustained 1-bit run at RTL (438 s) and on the final netlists (663 s): 1.0000 reductions per cycle, tile
  output to res_valid in 5 cycles, and the damaged runs failing;
- check-views-top PASS at SS, FF and TT, check-views-damaged PASS (release 1.0's views fail);
- check-views-tile PASS at SS, FF and TT (worst 0.7 ps at SS, 0.2 ps at FF, 0.4 ps at TT), and
  check-views-tile-damaged PASS (the model writer's views fail at SS and FF).

Comparison with the working build (the tile and top-route-10, with the tile's flat views and the hand-off
work folder rebuilt at 2ae1d4a), file by file with cmp: of 73 files of the tile, the top, the tile's views,
the abstract's views and the hand-off's Liberty views (databases, netlists, DEF, GDS, route guides,
Liberty, LEF, port figures and SPEF), 67 are the same bytes, 5 SPEF files differ only in their date line,
and the tile's global_route.odb differs, as in release-4 and release-5, while the route.odb read from it
is the same. The released views under ``views/`` equal this build's (the top's ``rebuilt``, 7 of 7).

What this run did not cover: the ``--release`` runs and the trial ran beside the own checks on the same
cores, and the own checks were not run again after make ended.

release-7, commit 8409ba1 (release 1.2)
=======================================

Release 1.2 adds spare cells at both levels, the spine's 187 rows, the top's flow on the tile's flat
views and the top's views timed at every load (runs/eco_base.rst). Its first start was a fresh clone of
commit 2562712 at 17:04:19 UTC on 2026-12-27, with ``build`` linked to an empty folder and ``make release
THREADS=8``. Its tile came out the same bytes as the working build's tile-spares-2 (global_route.odb
aside), so its top was to differ from top-route-11, which had been built on tile-spares-1 and whose
views were committed under ``views/``. A rebuild of the top on tile-spares-2 at the same commit in a
second working folder (top-route-12, runs/eco_base.rst) gave the same floorplan, placement, clock tree,
routes and route repair databases as that start, and sign-off's ``rebuilt`` failed the committed views
against its hand-off views. The first start was stopped at 18:18:46, in the top's ECO, and its folder
emptied. Commit 8409ba1 commits top-route-12's views; it changes only ``views/`` and the README.

A fresh clone of commit 8409ba1 (``git clone``), with ``build`` linked to an empty folder under
/var/cache, run as ``make release THREADS=8``. Started at 18:18:59 UTC on 2026-12-27. Every stage was
built in this run. Beside it ran top-route-12's sign-off (18:19 to 19:21, four threads), and
later short OpenROAD sessions of runs/clock_leaf.tcl and of the layout pictures.

Stage times (the databases' write times)::

    tile  synthesis 18:19:51, floorplan 18:20:01, placement 18:22:28, clock tree 18:23:49, global route
          18:27:14, detailed route 18:53:24, route repair 18:54:16, final 18:54:46, GDS 18:55:29, the
          flat timing views SS 18:57:39 (121 s), FF 18:59:42 (123 s), TT 19:01:44 (122 s)
    top   synthesis 19:02:21, floorplan 19:02:52, placement 19:07:10, clock tree 19:09:26, global route
          19:12:05, detailed route 19:25:35, route repair 19:26:22, ECO round 1 19:34:39, ECO 19:36:10
          (round 2 made no edit), final 19:36:40, GDS 19:37:27, the abstract 19:37:35, and the flat views
          side by side, SS 1,062 s, TT 1,058 s, FF 1,069 s, all written by 19:55:17

Then, as ``make release`` orders them: ``signoff run signoff/lutmm_tile.toml --record`` (ended 19:58:42)
and ``signoff run signoff/lutmm.toml --record`` (ended 20:19:21), ``make handoff`` (manifest at 20:24:35,
commit 8409ba1 with one modified path, runs/signoff.csv), and from 20:24:35 the own checks beside the two
``--release`` runs (the tile's ended 20:34:10). Closing lines of ``make release``::

    check-spares-damaged: PASS, every damaged tile failed for its own reason
    own checks: all passed
    signoff: release runs ended at 22:04:05
    signoff: lutmm_tile: SIGNOFF PASS lutmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff: lutmm: SIGNOFF PASS lutmm: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: release_lutmm_tile: SIGNOFF PASS lutmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff: release_lutmm: SIGNOFF PASS lutmm: 31 passed; not applicable: frozen, antenna, faults

make exited with status 0 at 22:04:05, 3 h 45 min after the start. The top's ``rebuilt`` passed 7 of 7
items (the LEF and the six Liberty views equal the committed ones) and ``levels`` 1 of 1. ``--record``
rewrote runs/signoff.csv: the tile's setup +13.266 ps (was +9.532), hold +2.304 ps (was +2.297), power
21.325 mW (was 21.130), cell area 5,161.3 µm² (was 5,110.1); the top's setup +26.840 ps (was +8.691),
hold +5.308 ps (was +3.562), power 371.02 mW (was 367.28), cell area 4,441.5 µm² (was 4,365.8). The top's
setup path is cmd_act_data[62] into g_pair[3]'s command stage at SS; its hold path is the spine's scan
path from pair_data[313] to pair_data[311] at FF.

The top's route stage and ECO in release-7's logs::

    route: the router ended with 0 markers
    route: 0 tile pins with a wire end on the tile's outline
    eco_1: 0 tile pins with a wire end on the tile's outline     (before and after its router)
    eco_1: the router ended with 0 markers
    eco_2: no edits, round 1's routing stands

Sign-off's other figures: static drop 0.32% in the tile (2.26 mV, VDD), 1.39% on the top's VDD and 1.51%
on its VSS (10.60 mV); the tile's clock power 2.90 mW; skew of the top's own registers 36.3 ps (release-6
51.4 ps), their mean insertion 508.6 ps at SS; the top's worst clock slew 46.9 ps at TT; 34,251 cells in the tile
(54.6% utilization) and 32,277 in the top; coverage 100% of lines and branches at both levels; mutants
30 of 30 in the tile and 29 of 30 at the top (survivor 28, as before).

Own checks (20:24 to 22:04), every one passing:

- targets of both levels (tile chains 12 of 423 and one of 416, widest channel 4.03 µm, no cell in a
  channel), scan flush of both levels (13 chains of 416 to 423 flops in 1,461 shift cycles; 216 chains of
  161 to 460 in 1,572), four-state reset, SLVT share (12.2% in the tile, 10.1% of the top's own cells,
  12.1% over the hierarchy of 580,293 cells), spine bound (5 stages), each with its damaged inputs;
- flat timing of the top PASS in 4 of 4 sessions (func SS setup +5.3 ps, func FF hold +2.3 ps, no pin
  over its slew or capacitance limit), of the tile in 4 of 4 (setup +13.3 ps, hold +2.3 ps); flat clock
  of the top PASS in 3 of 3 (clk_core at SS: 91,897 registers, 491.5 to 567.5 ps, skew 76.0 ps; the
  tiles' 515.1 to 567.5, the top's own 491.5 to 527.5, skew 36.1 ps; FF skew 66.7 ps, TT 69.7 ps), of
  the tile in 6 of 6 (5,540 registers, 229.6 to 258.7 ps, skew 29.1 ps at SS);
- sustained 1-bit run at RTL (310 s) and on the final netlists (473 s): 1.0000 reductions per cycle,
  result latency 15 cycles, tile output to res_valid in 5 cycles, and the damaged runs failing;
- check-views-top PASS at SS, FF and TT, 139,776 figures a corner at the tables' seven loads (worst
  difference 0.6 ps at SS and TT, 0.7 ps at FF, each on an APB output's late arc at 1.44 fF); check-views-damaged PASS (release
  1.0's views fail) and check-views-load-damaged PASS (the stale-load copy fails at 11.52 fF, prdata[0]
  at SS included);
- check-views-tile PASS at SS, FF and TT (worst 0.7 ps at SS, 0.2 ps at FF, 0.4 ps at TT),
  check-views-tile-damaged PASS (the model writer's views fail at SS and FF);
- view read-back of both levels PASS, and its damaged folders failing;
- check-spares PASS at both levels: the tile 368 spares in 16 clusters, reach 33.56 µm (limit 40), the
  top 345 in 15 clusters, reach 101.98 µm at place14079 (limit 120); check-spares-damaged PASS, every
  damaged tile failing for its own reason.

Comparison with the working build, file by file with cmp: the tile against tile-spares-2 (the working
build's folder), the top, the tile's abstract for the top and the hand-off's Liberty views and leakage
against top-route-12 (its second folder). Of 85 files (databases, netlists, DEF, GDS, route guides, SPEF,
the tile's flat views and the top's views, Liberty, LEF and latency), 79 are the same bytes, 5 SPEF files
differ only in their date line, and the tile's global_route.odb differs, as in every release since
release-4, while the route.odb read from it is the same. The released views under ``views/`` equal this
build's (the top's ``rebuilt``, 7 of 7).

What this run did not cover: the ``--release`` runs ran beside the own checks on the same cores, and the
own checks were not run again after make ended. make's log was kept outside the build folder and is not
committed; the closing lines above are copied from it.


release-8, commit 42cfd11 (release 1.3 candidate): failed
=========================================================

A fresh clone of commit 42cfd11 (``git clone``), with ``build`` linked to an empty folder under
/var/cache, run as ``make release THREADS=8``. Started at 04:03:05 UTC on 2026-12-28. Beside it ran short
bench runs at two threads (the stall cases of review rows E-24 and E-29 and the power-up check, on the
working build's netlists), CI at commit 94807e5, and from 04:05 to about 04:35 a tile build at eight threads
in another folder, started by mistake and stopped; the release's stages are the same bytes as the
working build's, so the contention changed only their times.

Stage times (the databases' write times)::

    base  release 1.2 from an archive of 8409ba1: tile synthesis 04:04:01, global route 04:12:31, detailed
          route 04:43:27, final 04:45:09, GDS 04:46:06, flat timing views by 04:53:11; top synthesis
          04:53:51, placement 04:59:09, clock tree 05:01:31, global route 05:04:22, detailed route
          05:18:09, ECO round 1 05:28:08, ECO 05:29:45, final 05:30:16, GDS 05:31:04
    patch used list 05:31:51, patch.odb 05:38:27, final 05:38:44, GDS 05:39:31, the top's views by 05:57:54
    sign-off  tile --record ended 06:01:36, top --record 06:22:40; changed-layer list 06:33:33; hand-off
          manifest 06:38:18; from 06:38:18 the own checks beside the --release runs (tile ended 06:47:49,
          top 07:30:03)

Results:

- The base: of 41 databases, netlists, DEF, GDS, route guides and SPEF files of both levels, 35 are the
  same bytes as release-7's, five SPEF files differ only in their date line, and the tile's
  global_route.odb differs, as in every release since release-4.
- The patch, final stage, GDS, used list, rerouted nets, changed-layer list, the top's views (LEF and six
  Liberty files) and the hand-off's Liberty views are the same bytes as the working build's patch-1; of 26
  files compared, 25 are the same bytes and final.spef differs only in its date line. The committed views
  under ``views/`` equal this build's (the top's ``rebuilt``, 7 of 7). The hand-off manifest lists the same
  29 files with the same checksums as patch-1's but for the two SPEF files.
- The patch stage's new paths, from the final stage's log, as on patch-1::

      patch path: to prdata[4]$_SDFF_PN0_/D, setup 2477.0 ps at SS, hold 40.5 ps at FF
      patch path: to spare_sequencer_flop_1/D, setup 225.6 ps at SS, hold 33.3 ps at FF
      patch path: to spare_crossing_flop_1/D, setup 730.1 ps at SS, hold none (asynchronous crossing) at FF
      patch path: to spare_crossing_flop_2/D, setup 4887.8 ps at SS, hold 15.4 ps at FF

- Sign-off, closing lines of the four runs::

      SIGNOFF PASS lutmm_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
      SIGNOFF FAIL lutmm (not signed off): 28 passed; failed: gatesim, size, equiv; not applicable: antenna, faults, record
      SIGNOFF PASS lutmm_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
      SIGNOFF FAIL lutmm (not signed off): 29 passed; failed: gatesim, size, equiv; not applicable: antenna, faults

  The top's three failures have one cause: ``error run: files.synth: there is no file
  build/lutmm/synth/lutmm.v``. In release 1.3 the top's layout is the base's with the patch, so ``make
  top`` no longer synthesizes the RTL, and nothing in ``make signoff`` built the netlist that
  ``files.synth`` names; the working build had it from an earlier ``make top-synth``, and the fresh-clone
  rehearsal ran ``make base`` and ``make top`` without sign-off. Every other check passed at the top, frozen
  among them (ports, pins, pin_order, outline, placement, base_layers and clock_tree with 0 changes;
  cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 39), and at the tile in
  both runs (frozen: 0 of each figure). The figures: the tile's setup +13.266 ps, hold +2.304 ps, power
  21.325 mW; the top's setup +26.84 ps, hold +5.308 ps, power 371.02 mW, timed endpoints 25,682 (25,676
  in release-7), excepted endpoints 276 (272), wire length 423,106 µm (422,961). ``--record`` rewrote
  runs/signoff.csv without the top's synth_cells, which the failed size check did not measure; that file
  is not committed from this run.

- Own checks (06:38:18 to 08:29:11), one ``make own-checks`` run of every check at commit 42cfd11 on the
  patched layout, every one passing (``own checks: all passed``), 47 damaged inputs failing as they must:
  targets of both levels, scan flush (13 chains of 416 to 423 flops in 1,461 shift cycles; 216 chains of
  161 to 460 in 1,572), four-state reset, flat timing of the top in 4 of 4 sessions (func SS setup +5.3
  ps, func FF hold +2.3 ps) and of the tile in 4 of 4, flat clock of the top in 3 of 3 (clk_core at SS:
  91,897 registers, 491.5 to 567.5 ps, skew 76.0 ps; the top's own registers skew 36.1 ps) and of the tile
  in 6 of 6, SLVT share (at most 12.2%), spine bound (5 stages), clock gate bench, view read-back,
  sustained run at RTL and on the final netlists (1.0000 reductions per cycle), check-views-top and
  check-views-tile at SS, FF and TT, check-spares at both levels (the top: 345 spares, 13 used on the
  listed nets, reach 101.98 µm; the tile: 368, reach 33.56 µm) with its damaged and used-list cases,
  check-base (15 files the same bytes as release 1.2's) and its damaged digest, the changed-layer list's
  damaged case, and the stall cases at RTL and on the final netlists (81 results in 17,099 cycles), which
  fail on release 1.2's RTL and final netlists. Commit 42cfd11 has neither the stall test's later cases
  nor check-powerup-x, which came after it.

Closing lines of ``make release``::

    own checks: all passed
    signoff: release runs ended at 08:29:11
    signoff: lutmm_tile: SIGNOFF PASS lutmm_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    signoff: lutmm: SIGNOFF FAIL lutmm (not signed off): 28 passed; failed: gatesim, size, equiv; not applicable: antenna, faults, record
    signoff: release_lutmm_tile: SIGNOFF PASS lutmm_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff: release_lutmm: SIGNOFF FAIL lutmm (not signed off): 29 passed; failed: gatesim, size, equiv; not applicable: antenna, faults

make exited with status 2 at 08:29:11, 4 h 26 min after the start.

The fix, commit 5cca8b2, makes the top's synthesized netlist a prerequisite of its sign-off. It was tried
on a copy of release-8's build (the base, tile, top, views and flat Liberty copies, with the checkout's
file dates set back so that make judged by content) at commit 8c3829a: ``make signoff-top`` synthesized
the top (17,398 cells) and ran sign-off, in which gatesim (24 items), size and equiv (6 items) passed with
every other check but levels, which failed because the copy held no run of the tile. That run is a check
of the fix, not a release. The same copy also showed that the top's views followed the flat Liberty
copies' script by date, which rebuilt them after a new checkout; commit efb2c5b keys them on its content.

What this run did not cover: it is not a release, since the top failed. Its runs/signoff.csv, which
``--record`` rewrote without the top's synth_cells, is not committed. make's log was kept outside the
build folder and is not committed; the lines above are copied from it.


release-9, commit 80deb66 (tile-13, top-13)
===========================================

A fresh clone of commit 80deb66, with ``build`` linked to an empty folder under /var/cache, run as ``make
release THREADS=8``. Started at 06:15:45 UTC on 2026-12-29.

Stage times (the databases' write times)::

    tile  synthesis 06:16:49, global route 06:27:03, detailed route 07:02:59, final 07:05:18, GDS 07:06:26,
          views 07:09:46
    top   synthesis 07:15:51, placement 07:22:31, clock tree 07:25:42, global route 07:29:05, detailed
          route 07:50:07, route repair 07:57:48, ECO round 1 08:06:42, ECO 08:09:18, final 08:10:26,
          GDS 08:11:16, views by 08:29:14
    sign-off  tile --record ended 08:33, top --record 08:56; hand-off manifest 09:01:31; from 09:01 the
          own checks beside the --release runs (tile ended 09:12)

Results:

- Of 48 databases, netlists, DEF, GDS, route guides, views and SPEF files of both levels compared with
  the working build's tile-13 and top-13 (cmp), 40 are the same bytes, six SPEF files differ only in
  their date line and the tile's global_route.odb differs, as in every release since release-4; the
  working build's tile abstract folder holds one FF Liberty file that this build does not write.
- Sign-off's figures are the working build's: ``SIGNOFF PASS lutmm_tile: 27 passed`` (setup +13.266 ps,
  hold +2.304 ps), ``SIGNOFF PASS lutmm: 30 passed`` (setup +27.252 ps, hold +5.616 ps, power
  370.67 mW), and under ``--release`` ``SIGNOFF PASS lutmm_tile: 28 passed``.
- Own checks, in order, until the run ended: targets of both levels and their damaged case, scan flush of
  both levels and its two damaged cases, four-state reset and its damaged case, flat timing of the tile
  (4 of 4) and flat clock of the tile (6 of 6) passed; flat timing of the top failed func SS, setup
  -6.0 ps (act_valid into u_distributor.beat_q[0]), passed func FF (setup +175.3 ps, hold +2.3 ps), and
  was in its shift SS session when the run ended.
- The log ends at 09:24 with two lines ``Killed``: the top's flat shift SS session and the top's
  ``--release`` run (at ir, 705 s in) stopped. What killed them was not recorded.

The top's ``--release`` run was made again on the same build folder, from a new clone of 80deb66 with
``build`` linked to it (``make signoff-release-top``, 14:34:30 to 15:33:06 UTC):
``SIGNOFF PASS lutmm: 31 passed; not applicable: frozen, antenna, faults``, with the same figures.

The flat timing failure came from the flat check's clock reference, not from the layout: in a flat
session the SDC's at_mean_arrival counts the tiles' registers into the mean, which sign-off, with the
tiles as macros, does not (``runs/reset_scan_en.rst``). With the check on sign-off's reference, top-13
read hold -7.2 ps at FF over 309 inputs into three tiles, which led to top-14.


release-10, commit 40dfdd6 (tile-13, top-14): stopped
=====================================================

A fresh clone of commit 40dfdd6, with ``build`` linked to an empty folder under /var/cache, run as ``make
release THREADS=8``. Started at 15:32:14 UTC on 2026-12-29, beside the working build's ECO, views and
sign-off of top-14 at eight threads, so its stage times are longer than release-9's.

Stage times::

    tile  synthesis 15:33:16, GDS 16:26:07
    top   synthesis 16:35:48, detailed route 17:31:42, route repair 17:43:55, ECO 18:14:25, GDS 18:17:18

The tile's final database, netlist, DEF and GDS and the top's route repair, ECO round 1, ECO, fill and
final databases, GDS, netlist and DEF are the same bytes as the working build's top-14; the top's
final.spef differs only in its date line (the rest of the file compared equal).

The run was stopped at 18:28 UTC during the top's views, by ending its process group. Commit 40dfdd6
still holds top-13's Liberty views under ``views/``, which the top's sign-off compares under
``[[rebuilt]]``, so its top sign-off would have failed there, as the working build's first sign-off of
top-14 did; and its three view sessions (about 9 GB each) left 9 GB of memory free beside the working
build's sign-off. It is not a release: it shows that commit 40dfdd6 rebuilds top-14 from an empty folder
to GDS, and nothing after that.
