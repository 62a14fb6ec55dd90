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
