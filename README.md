# Coaming-LUTMM

Coaming-LUTMM is the lookup-table GEMM engine of an LLM inference accelerator, built as a hard macro in
ASAP7 at 1.2 GHz. It multiplies an INT8 activation vector of 512 elements by columns of unsigned 1- to
4-bit weight codes, sent as bit planes, and returns one exact INT32 dot product per column with a scale
and a zero point for every 32 weights along K. Sixteen tiles, in two rows of eight facing a reduction
spine, each build the subset-sum tables of a 32-element slice of K and look them up for LANES = 6
columns; the spine adds the sixteen partials. At B-bit weights the block finishes 512 K elements for six
columns every B cycles.

![routed tile](runs/lutmm_tile_small.png)

The routed tile (weight edge at the top, spine edge at the bottom); `runs/lutmm_tile_final.png` is the
full-size picture, `runs/lutmm_place.png` the placed top and `runs/lutmm_final.png` the signed-off top
(top-route-12, written by the recipe of `make runs/lutmm_final.png`, which on patch-1 writes the same
bytes; the tile's pictures are
tile-spares-2's, the same layouts as release-7's). `runs/lutmm_tile_small.png` is a copy
scaled down by ImageMagick.

## Targets and results

The figures come from release-7, the release run of release 1.2 (`runs/release.rst`): a fresh clone
of commit 8409ba1 (tag `release-1.2`), with `build` linked to an empty folder, where `make release
THREADS=8` built both levels from RTL to GDS and views, ran `signoff run --record` at each level (tile
**SIGNOFF PASS**, 27 checks; top **SIGNOFF PASS**, 30 checks), wrote the hand-off folder, ran every own
check (all passed) and ran `signoff run --release` at both levels (**SIGNOFF PASS**, 28 and 31 checks),
from 18:18:59 to 22:04:05 UTC on 2026-12-27. The layouts are the same bytes as the working build's
tile-spares-2 and top-route-12 (SPEF date lines aside), so those run names stand for the same layouts.
Figures are in `runs/signoff.csv`; run records are in `runs/`, the spares, the spine's rows and the
top's rebuild in `runs/eco_base.rst`. Release 1.1's figures stand beside them in the Release 1.2
section and in `runs/release.rst` (release-6).

| target | limit | tile (routed) | top (routed) |
|---|---|---|---|
| clk_core | 1.2 GHz, 833.33 ps | setup +13.3 ps at SS | setup +26.8 ps (cmd_act_data[62] into g_pair[3]'s command stage), met at SS, TT and FF in both modes (release 1.1: +8.7 ps; `runs/margin.rst` names what limited it there) |
| hold, SS and FF with 5% OCV | 8 ps uncertainty | +2.3 ps | +5.3 ps at FF (pair_data[313] into pair_data[311]'s scan input in the spine), met in both modes at every corner |
| clock insertion, flat over the hierarchy | at most 595 ps at SS | 229.6 to 258.7 ps inside the tile | 491.5 to 567.5 ps at SS (340.2 to 406.9 at FF, 394.2 to 463.8 at TT), met (checks/flat_clock.tcl on sign-off's exports of both levels); the top's Liberty views give the same insertion from the pin as their clock tree paths |
| clock skew, flat over the hierarchy | within 100 ps | 29.1 ps | 76.0 ps at SS, 66.7 ps at FF, 69.7 ps at TT, met; the top's own registers 36.1 ps at SS (sign-off: 36.3 ps); the clock gates, clocked ahead of their registers by design, stand apart (`runs/lutmm_route.rst`) |
| flat timing over the hierarchy (own script) | setup and hold met, no pin over its slew or capacitance limit | setup +13.3 ps, hold +2.3 ps | func SS setup +5.3 ps, func FF hold +2.3 ps, shift met at SS and FF, no pin over a limit: met |
| SLVT share | at most 28% of cells | 12.2% | 10.1% of the top's own cells, 12.1% over the hierarchy (checks/slvt_share.py) |
| power, sign-off at TT in the sustained 1-bit run's steady window | | 21.32 mW (clock 2.90 mW) | 371.02 mW, each tile counted at 21.32 mW |
| static IR drop, from the bump map, at that power | 0.5% tile, 2.5% top, 3% in all | 0.32% on VDD, 0.31% on VSS | 1.39% on VDD, 1.51% on VSS; 1.82% in all on the worst rail (feed points in `signoff/lutmm.power.toml`) |
| die area | at most 9,966 um2 tile, 206,080 um2 top | 9,965.7 um2 | 206,078.9 um2 |
| tile utilization and outline | 54%, about 1:1.7 | 54.6% with the spares (54.1% without, release 1.1), 76.9 x 129.6 um (1:1.69) | |
| channels between tiles | at most 12 um | | 4.03 um, free of cells |
| scan chains | at most 500 flops, one clock | 13 chains of 416 to 423, flushed | 216 chains of 161 to 460 flops, all flushed in the final netlist (checks/scan_flush.py) |
| cells | planned at about 450,000 in all; LANES = 6 is the smallest allowed value | 34,251 placed, 368 of them spares | 16 x 34,251 + 32,277 = 580,293 in the final netlists, 345 of the top's own cells spares (counted by checks/slvt_share.py); the plan's estimate was low, see the specification's size section |
| DRC, LVS, router markers | none | 0 beyond stock, pass, 0 | drc, lvs, routing and parasitics pass; the top's route stage and ECO round 1 ended with 0 markers and no wire stub on a tile edge; round 2 made no edit |
| spare cells | the specification's Late changes section: the planned mix, about 1% of each level's cells; each tile cell within 40 um of a full cluster, each of the top's own cells within 120 um | 368 in 16 clusters, every cell within 33.6 um of a full cluster (limit 40 um) | 345 in 15 clusters, within 102.0 um (limit 120 um) (`make check-spares`) |
| bench coverage | at least 90% lines and branches | 100% lines (137 of 137), 100% branches (36 of 36) | 100% lines (431 of 431), 100% branches (155 of 155) |
| mutants | at least 85% caught | 30 of 30 | 29 of 30; the survivor, mutant 28, is not seen at the ports, and the project's own bench of the clock gate fails on its change (review row V-1) |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (27 checks); also under `--release` (28 checks) | **SIGNOFF PASS** (30 checks); also under `--release` (31 checks) |
| reductions per cycle, sustained 1-bit run | at least 1.0 | | 1.0, at RTL and on the final netlists of both levels (`make check-sustained-rtl`, `check-sustained-gate`) |
| result latency | spine at most 5 cycles | | 15 cycles: input 4, tile 6, spine 5; every tile output reaches res_valid in 5 cycles (checks/spine_bound.py on the final netlist, and the sustained run's watcher) |

Sign-off measures power and static drop at both levels in the steady window of the sustained 1-bit run
(576 cycles, one result per cycle): the tile with its bench's sustained run, the top with its bench's
workload run, counting each tile at the tile's own figure. The project's own flat figures of the same
window, on top-route-10 (release 1.1), are 306.7, 366.3 and 481.8 mW for the macro at SS, TT and FF,
and 17.65, 21.07 and 27.72 mW for one tile (`make integration-power`, `runs/power_corners.csv`); they
were not made again for release 1.2. The drops are sign-off's ir check: the top's VDD 1.39% (9.70 mV) and
VSS 1.51% (10.60 mV), the tile's 0.32% and 0.31% (2.26 and 2.17 mV).
`runs/workload_power.rst` compares them with release 1.0's.

## RTL freeze

The RTL is frozen at commit 311b496. One change came after the freeze: the change request
STATUS.CREDIT_STALL (STATUS bit 4, specification, Credits and Late changes), made in the RTL at commit
e1a3d48 with that request as its reason, and in the layout as a metal-only fix on release 1.2 (release
1.3). Every other RTL file is as frozen. The outlines at freeze are ceilings under `[[goal]]` in the
specification's limits of each level:

| level | outline | area |
|---|---|---|
| tile | 76.896 x 129.600 um, from 54% utilization | 9,965.7 um2 |
| die (top) | 645.732 x 319.140 um | 206,078.9 um2 |

## Release 1.3 (in progress)

Release 1.3 adds STATUS bit 4, CREDIT_STALL, a change request that came after release 1.2: a sticky bit
that is set in each clk_core cycle in which the first plane of a pass waits only for lack of credit,
cleared by CLEAR_ERR and the core reset, and read through a synchronizer of its own (the interface
specification, STATUS register, and the specification's Credits and Late changes sections). It is made
as a metal-only fix on release 1.2's layout, from spare cells; the tile is not touched.

What stands at commit 0bcf4af and after, on the working build (patch-1, `runs/patch.rst`):

- RTL: the sequencer's credit_stall_q, a synchronizer u_stall_sync in the crossing and STATUS bit 4 in
  the APB registers (commit e1a3d48, after the freeze, with the change request as its reason).
- `make base` builds release 1.2 from an archive of its commit 8409ba1 in `build/base` and copies its tile
  into the build folder; `make check-base` compares the rebuilt layouts and views with release-7's
  digests (16 files). The patch stage (flow/lutmm/patch.tcl) finds its base nets by name and checks each
  one's fan-in, takes the nearest free spare of each kind in the sequencer, crossing and apb clusters
  and writes the list of what it used; the final stage times the new paths.
- patch-1 used 13 spares (3 flops, 10 gates: two more gates than the estimate, since a set in the
  cycle of the clear must win and the synchronizer keeps its inter-stage inverter). No cell was added,
  removed, resized or moved; 24 nets changed their pins and sign-off's [frozen] counts 39 nets rerouted.
  Shapes changed on M1 to M7 and V1 to V6; M8, M9, V7 and V8 are the base's. Holding M6 and M7 free in
  global routing and every other net's wire fixed did not keep the router off M6 and M7 (`runs/patch.rst`).
- New paths at patch-1's final stage: the sticky flop's set path +225.6 ps at SS (the clear term; the
  credit compare +382.3 ps), the read path into prdata[4] +2,477 ps, hold +33.3 ps and +40.5 ps at FF,
  the synchronizer's second stage +15.4 ps; no hold fix was needed. The top's worst slacks are the
  base's, +26.84 ps setup and +5.31 ps hold.
- Sign-off on patch-1, each group in its own folder: equiv and rtl against the resynthesized RTL, frozen
  (top: ports, pins, pin_order, outline, placement, base_layers and clock_tree kept; tile: netlist,
  placement, base_layers and clock_tree against the base's DEF, 0 of everything), crossings with the new
  synchronizer's entry, structure, timing, clocks, power, grid, routing, drc, lvs and rebuilt (the top's
  views rebuilt from the patched layout and committed; the LEF is the same bytes) all passed. The tile's
  full run passed every check but frozen, which then had the base's database as its start; sign-off
  takes a start of the same bytes as the final layout for the layout itself, so the tile's start is the
  base's DEF, with which frozen passes.
- `make check-spares` passes with the patch's list of used spares (13 used, the rest against the plan).
- Flat timing over the hierarchy on patch-1: func SS setup +5.3 ps, as in release-7. The path that sets it
  is act_valid into u_distributor.beat_q[1]: the port's 420 ps budget counted from the mean clock arrival
  at the tile registers (573.3 ps at SS) against the top register's 483 ps, through the hold delay cell
  hold25906 (HB4xp67, 119.6 ps) that the ECO put there for hold (release-7's report, read again on
  patch-1).

- The top bench's stall test (`+test=credits,stall`, written from the specification by an engineer who
  did not write the RTL): limits of 0, 1 and 5, waits for a beat or the bank, a credit in a first plane's
  first cycle, a one-cycle stall swept over the core's clear, a first plane swept over a load, a stall
  with LOAD pending, reads around the bit's set and clear, and each reset alone in mid-stall. It passes on
  the new RTL (`make check-stall-rtl`) and on patch-1's netlists with the tile's (`make check-stall-gate`,
  81 results in 17,099 cycles), and fails on release 1.2's RTL and final netlists (`make
  check-stall-damaged`, `check-stall-damaged-gate`: STATUS reads 0x08 where 0x18 is due at cycle 348).
  The model gains a cycle model of the credit count with CREDIT_ERR and CREDIT_STALL, whose own check
  fails on a counter where the clear wins. Two existing expectations changed to the specification:
  STATUS reads 0x18 (not 0x08) after the credits test's limit-0 phase and 0x1C (not 0x0C) after an
  excess credit in the core reset test, because the bit is set there.
- Sign-off's function checks on the bench's branch: bench PASS (12 runs), coverage 100% of lines
  (438 of 438) and branches (159 of 159), mutants 29 of 30 (mutant 28 survives, as before). No mutant
  of the draw touches the new logic, so the mutant figure says nothing about it.
- Own checks run on patch-1: check-spares (13 used), check-spares-used-damaged, check-base and
  check-base-damaged, check-patch-layers-damaged, check-flat-timing-top, check-flat-clock-top (491.5 to
  567.5 ps at SS, skew 76.0 ps, the top's own registers 36.1 ps: as release-7), check-views-top (PASS at
  SS, FF and TT), check-sustained-gate (1.0 reductions a cycle), check-scan-flush-top, check-reset-x and
  its damaged input, and the tile's flat checks. The tile's sign-off in full: SIGNOFF PASS (29 checks,
  frozen among them).
- `make integration-power` on patch-1: the macro 309.8, 369.9 and 486.6 mW at SS, TT and FF, a tile
  17.82, 21.26 and 27.97 mW, the top's own cells 24.71, 29.81 and 39.07 mW (`runs/power_corners.csv`;
  release 1.1's top-route-10: 306.7, 366.3 and 481.8 mW).
- A fresh clone of 0bcf4af ran `make base` and `make top`: the base's 15 recorded files are the same
  bytes as release-7's, and the patched top is the same bytes as patch-1 (`runs/patch.rst`).

- The top's sign-off in full on patch-1 (`signoff run signoff/lutmm.toml`, 03:43 UTC): 31 checks passed,
  bench, coverage, mutants, gatesim, timing, power (371.02 mW at TT with the tiles), ir, drc, lvs,
  frozen, equiv, rtl and rebuilt among them; record failed on two figures that the change moves against
  release-7's record in `runs/signoff.csv`: synth_cells 17,398 against 17,974 (the resynthesized RTL)
  and excepted_endpoints 276 against 272 (four more endpoints under the constraints' exceptions, the new
  crossing's among them; the four were not listed). A run with `--record`, as `make release` makes,
  writes them anew.

- `make handoff` on patch-1 at commit f9e64c7: 29 files, the patch's used list, rerouted nets and
  changed layers among them, the spare lists with the used spares marked (13 at the top, 0 in the
  tile), the views read back at SS, FF and TT; the manifest names patch-1 and tile-spares-2.

Release-8, the first release run of release 1.3 (`runs/release.rst`), failed. It cloned commit 42cfd11
afresh, linked `build` to an empty folder and ran `make release THREADS=8` from 04:03:05 UTC on
2026-12-28. The rebuilt base is release-7's layouts, and the patched top, its views and the hand-off's
files are the same bytes as patch-1's (SPEF date lines aside). The tile said SIGNOFF PASS under `--record`
(28 checks) and `--release` (29 checks), frozen among them. The top said SIGNOFF FAIL in both runs, with
28 and 29 checks passed and gatesim, size and equiv failed on one error: `files.synth: there is no file
build/lutmm/synth/lutmm.v`. In release 1.3 `make top` copies the base's stages and patches them, so no
stage synthesizes the new RTL, and the working build had that netlist from an earlier `make top-synth`.
Commit 5cca8b2 makes the netlist a prerequisite of the top's sign-off. On a copy of release-8's build at
commit 8c3829a, `make signoff-top` then synthesized it (17,398 cells) and sign-off passed gatesim (24
items), size and equiv (6 items) with every other check, and failed only levels, since that copy held no
run of the tile (its power figure, 29.8 mW, then counts no tile).
Release-8's own checks, one `make own-checks` run of every check at 42cfd11 on the patched layout (the
stall test's later cases and check-powerup-x came after that commit), all passed; make exited with
status 2 at 08:29:11 because the top failed.

After commit 42cfd11:

- The top bench's stall test gains two cases, written from the specification by an engineer who did not
  write the RTL: a credit dropped at a limit of 0 while a first plane waits (review row E-24), and a
  credit with no result outstanding in each cycle from five before to five after a first plane's issue
  at a limit of 1 (E-29). The specification and the interface now say that a credit at a count of 0 in
  the cycle of an issue is dropped and sets CREDIT_ERR, and the issue alone counts, as the RTL and the
  model did already; the text had allowed both readings. The stall test passes on the RTL and on patch-1's
  netlists (106 results in 22,764 cycles), still fails on release 1.2's RTL, and each new case fails on a
  damaged copy of the sequencer of its own. Sign-off's bench, coverage (100% of lines and branches)
  and mutants passed on the new bench at commit c26848d (mutants 29 of 30, survivor 28).
- `make check-powerup-x` runs patch-1's final netlists of the top and its sixteen tiles (580,293 cells)
  in Icarus from unknown state: after three pclk cycles with rst_core_n low, the first read of STATUS
  that the interface allows returns every bit known and CREDIT_ERR and CREDIT_STALL at 0, in three
  orders of the resets (review row E-18). `check-powerup-x-damaged` shows it failing with rst_core_n low
  for two pclk cycles (bits 2 to 4 unknown at the first read). The interface's power-up sentence now
  names bits 2 to 4, whose synchronizers all lack a reset.
- `make signoff` writes `runs/frozen.csv`, the [frozen] figures of both levels' `--record` runs, which
  sign-off leaves out of `runs/signoff.csv` (checks/frozen_record.py, seen failing by
  `check-frozen-record-damaged`).
- The top's views follow the flat Liberty copies' script by content, so that a checkout laid anew over a
  kept build folder does not rebuild them.
- CI passed at commit 94807e5 in 606 s, and at commit cd55787 (the flow's fixes and these records) in
  612 s.

The next release run, release-9, starts from the commit after these. The targets table below still gives
release 1.2's figures.

## Release 1.2

Release 1.2 is commit 8409ba1 (tag `release-1.2`). It makes the layout ready for a metal-only fix and
clears three weaknesses of release 1.1; the RTL is unchanged (frozen at 311b496). Its release run,
release-7 (`runs/release.rst`), cloned that commit afresh, linked `build` to an empty folder and ran
`make release THREADS=8` from 18:18:59 to 22:04:05 UTC on 2026-12-27: both levels from RTL to GDS and
views, `signoff run --record` at both levels (SIGNOFF PASS, 27 and 30 checks), `make handoff`, and from
20:24:35 the own checks beside `signoff run --release` at both levels (SIGNOFF PASS, 28 and 31 checks).
Every own check passed, the spare check among them, and make exited with status 0. Of 85 databases,
netlists, DEF, GDS, route guides, views and SPEF files of both levels, 79 are the same bytes as the
working build's (tile-spares-2, top-route-12), 5 SPEF files differ only in their date line, and the
tile's global_route.odb differs as in every release since release-4 (its routed database does not).

A first start of the release run, from commit 2562712 at 17:04, was stopped at the top's ECO: the top it
was building, on tile-spares-2, was the same bytes as top-route-12 through route repair, and sign-off's
`rebuilt` failed the views then committed (top-route-11's, timed over tile-spares-1) against
top-route-12's. Commit 8409ba1 commits top-route-12's views and changes nothing else but the README.
The commits after 8409ba1 change only the README, the run records (with runs/clock_leaf.tcl, the
session behind one of them), the pictures and `runs/signoff.csv`, which release-7's `--record` wrote.

- Spare cells in both levels (the specification's Late changes section): a cluster of 23 cells (inverters,
  buffers, two- and three-input NAND and NOR, AOI/OAI, XOR/XNOR, AO22 as a 2:1 select, two flops without
  and one with reset, tie cells), 16 clusters in the tile and 15 at the top, about 1.1% of each level's
  cells, placed by flow/spares.tcl from flow/spares.json at queried anchors after global placement, inputs
  tied, outputs open, gates dont_touch, flops clocked on a tree leaf and in no chain. `make check-spares`
  reads each level's final database against the plan (and fails on release 1.1's layouts and on eleven
  damaged copies, `runs/spares.rst`); the hand-off lists each level's spares (`lutmm_spares.tsv`,
  `lutmm_tile_spares.tsv`), and the integration notes' Spare cells section says what they are for.
- The spine has 187 rows and the north band 17, so that no tile edge lies on the detailed router's 0.57 um
  cell grid. The top's route stage now leaves no wire stub on a tile edge (22 on release-6's), no ECO
  router left one, and any stub now fails route_repair or the ECO; the ECO's rip-up of stub nets is gone.
- The top's flow times the tiles with their flat views, the ones sign-off and the hand-off read.
- The top's views are timed with the parasitics read again at each output load, and `check-views-top`
  compares them with a fresh flat session at each of the seven loads (`runs/views.rst`), within 0.7 ps
  in release-7; `check-views-load-damaged` shows it failing on views timed at a stale load (prdata[0] at
  11.52 fF at SS), and it failed release 1.1's views on release 1.1's layout there (`runs/views.rst`).
  The new views are under `views/`.
- The late-change plan was reviewed with concrete cases (review rows E-1 to E-14); the crossing cluster
  was moved to pclk and check-targets leaves the spare flops out as a result.

| figure | release 1.1 (release-6) | release 1.2 (release-7) |
|---|---|---|
| tile setup / hold, sign-off | +9.5 / +2.3 ps | +13.3 / +2.3 ps |
| top setup / hold, sign-off | +8.7 / +3.6 ps | +26.8 / +5.3 ps |
| flat over the hierarchy, func SS setup / FF hold | +2.3 / +2.3 ps | +5.3 / +2.3 ps |
| tile clock, flat at SS | 5,492 registers, 229.6 to 259.9 ps, skew 30.2 ps | 5,540 (48 spare flops), 229.6 to 258.7 ps, skew 29.1 ps |
| block clk_core, flat at SS | 91,090 registers, 479.4 to 568.0 ps, skew 88.6 ps | 91,897, 491.5 to 567.5 ps, skew 76.0 ps |
| the top's own registers, sign-off's clock skew | 51.4 ps | 36.3 ps |
| tile cells, cell area, utilization | 33,869, 5,110.1 um2, 54.09% | 34,251 (368 spares), 5,161.3 um2, 54.62% |
| top's own cells, cell area | 31,738, 4,365.8 um2 | 32,277 (345 spares), 4,441.5 um2 |
| cells over the hierarchy | 573,642 | 580,293 |
| tile power at the workload (clock part) | 21.13 mW (2.78 mW) | 21.32 mW (2.90 mW) |
| top power, tiles at their own figure | 367.27 mW | 371.02 mW |
| static drop, tile / top worst rail | 0.31% / 1.50% | 0.32% / 1.51% |
| wire stubs on tile edges at the top's route stage | 22 | 0 |
| die areas | 9,965.7 / 206,078.9 um2 | unchanged |

The spare flops' clock costs about 0.11 mW a tile (the clock part of the tile's power, 48 flops and their
leaf wiring) and nothing measurable in insertion or skew. The top's setup margin came with these
changes together (top-route-11 and top-route-12, `runs/eco_base.rst`); how much each gave was not
separated. The flat setup over the hierarchy, +5.3 ps, is under top-route-11's +13.3 ps; its path was
not read.

CI (`.ci/run` in a fresh clone, with an empty HOME) passed at commit 7922135, release 1.2's record,
in 10.4 minutes, and at commit 0f4e941, with release 1.3's RTL, bench and flow, in 10.4 minutes (625 s).

## Release 1.1

Release 1.1 is commit 2ae1d4a (tag `release-1.1`). Its release run, release-6 (`runs/release.rst`),
cloned that commit afresh, linked `build` to an empty folder and ran `make release THREADS=8` from
05:47:35 to 10:43:10 UTC on 2026-12-27: both levels from RTL to GDS and views, `signoff run --record` at
both levels (SIGNOFF PASS, 27 and 30 checks), `make handoff`, and from 09:12:50 the own checks beside
`signoff run --release` at both levels (SIGNOFF PASS, 28 and 31 checks), each in its own folder under
`build/signoff_release`, started by make. Every own check passed, and make exited with status 0. Of 73
databases, netlists, DEF, GDS, route guides, views and SPEF files of both levels, 67 are the same bytes as
the working build's, 5 SPEF files differ only in their date line, and the tile's global_route.odb differs
as it did in release-4 and release-5 (its routed database does not). The commits from 2ae1d4a to d722c87
change only this README, the run records (with `runs/topload.tcl`, the session behind one of them) and
`runs/signoff.csv`, which the release run's `--record` wrote with the top's slack under the tile's flat
views. The commits after d722c87 are release 1.2's work and change the layouts; release 1.1 builds from
its tag.

Release 1.1's first candidate, commit 173154f (release-5), passed every sign-off run but failed one own
check, `check-views-tile`: the tile's views were the model writer's. Commit 2ae1d4a writes them from
flat timing; nothing else in the layouts' flow changed.

Since release 1.0 (commit 5345b8e):

- The top's Liberty views come from flat timing of both levels' final netlists and parasitics
  (flow/lutmm/flat_views.tcl), a late view (`lutmm_ss.lib` and so on, for `read_liberty -max`) and an
  early view (`lutmm_ss_early.lib`, for `-min`) at each corner. Their clock tree paths are the flat
  insertion from the pin, tiles included, and the early view's output arcs come from the early paths.
  The integration notes (Timing views) say how to read them and how derates apply. `make
  check-views-top` compares every port's figure with flat timing at the budgets' driver and load at SS,
  TT and FF (it passes, within 0.7 ps), and `check-views-damaged` shows it failing on release 1.0's
  views, clock tree path included (`runs/views.rst`).
- Sign-off measures power and static drop at both levels in the steady window of the sustained 1-bit
  run; the tile bench has a run that drives the tile as the top does in that use (`runs/workload_power.rst`).
- flow/final.tcl reads the functional constraints again after the parasitics, so each level's final
  report gives sign-off's slack (the top's hold reads +5.07 ps where sign-off reads +5.34 ps; it printed
  -3.51 ps before).
- `make release` runs `signoff run --release` at both levels after the recorded runs, each in its own
  folder, while the own checks run.
- The tile's Liberty views come from flat timing of its final netlist and parasitics
  (flow/lutmm_tile/timing_views.tcl), one file a corner with a late and an early clock-to-output arc on
  each output, setup and hold over the clock pin's and the data pin's slews, and clock tree paths behind
  the budgets' driver. `make check-views-tile` passes on them within 0.7 ps at SS, FF and TT, and
  `check-views-tile-damaged` shows it failing on the model writer's views (`runs/views.rst`). The top's
  sign-off reads them, so its slack reads +8.7 ps setup and +3.6 ps hold where the model writer's views
  gave +9.1 and +5.3 ps. The hand-off's read-back now times both sides behind the budgets' driver.
- The hand-off folder holds the early views, and its `power.csv` gives sign-off's figures at the workload
  with the project's per-corner figures of the same window, each naming its run.

The hand-off folder, `build/handoff/` (written by `make handoff`, listed with checksums in its
`MANIFEST.tsv`):

| file | what it is |
|---|---|
| `lutmm/lutmm.gds` | the top's layout, with the sixteen tiles' layout merged in |
| `lutmm/lutmm.lef` | the top's abstract |
| `lutmm/lutmm_ss.lib`, `_ff.lib`, `_tt.lib` | the top's late timing views at SS, FF and TT (read_liberty -max), from flat timing, with cell_leakage_power |
| `lutmm/lutmm_ss_early.lib`, `_ff_early.lib`, `_tt_early.lib` | the top's early timing views (read_liberty -min) |
| `lutmm/lutmm.v` | the top's final netlist, with the tiles as instances |
| `lutmm/lutmm_spares.tsv`, `lutmm_tile/lutmm_tile_spares.tsv` | each level's spare cells: instance, cell, location and cluster (release 1.2; written only when `check-spares` passes) |
| `lutmm/lutmm.spef` | the top's extracted parasitics (one set of RC rules serves every corner) |
| `lutmm/lutmm.func.sdc`, `lutmm.shift.sdc` | the constraints of the functional and the scan shift mode |
| `lutmm_tile/` | the tile's GDS, LEF, SS, FF and TT Liberty (one view a corner), netlist, SPEF, constraints and spare list |
| `power.csv` | leakage of each level at SS, FF and TT, sign-off's power at TT in the workload's steady window, and the project's figures of that window at SS, TT and FF, each with its run |
| `readback.rpt` | the read-back of the views in sta at each corner: the tile's arcs against its netlist and SPEF behind the budgets' driver, the top's views read and their pins checked (their arcs are `check-views-top`'s) |
| `README.md`, `MANIFEST.tsv` | what the folder holds; every file with its size, checksum, run and commit |

### Closed

The specification, interface, integration notes and review table; the RTL of both levels at full size
(LANES = 6); both benches, with line and branch coverage and the mutant bars at both levels, and a bench
of the clock gate wrapper that fails on mutant 28's change; the tile from RTL to GDS, LEF and SS, FF and
TT Liberty, signed off with every check; the top from RTL through placement, clock tree, routing, a
two-round ECO, fill and GDS (`make top`), signed off with every check, with flat timing and flat clock
insertion and skew over the hierarchy met at SS, FF and TT; power and static drop signed off at the
workload at both levels; the top's early and late views and the tile's views checked against flat
timing; `make release`
with the release bars at both levels; the own checks (scan flush, four-state reset, flat timing, flat
clock, SLVT share, spine bound, clock gate bench, view read-back, views against flat timing, sustained
run), each seen to fail on a damaged input; the top's released LEF and Liberty views in `views/`, which
`[[rebuilt]]` entries compare with every later build; CI in a clean clone. Release 1.2: spare cells
in both levels to the specification's plan, checked by `make check-spares`; no wire stub on a tile edge
at the top's route stage; the top's flow on the tile's flat views; the top's views checked at every
load of their tables.

sign-off's all_levels_cells (490,276) is not the placed count: it adds the logic cells of each level's
synthesised netlist, buffers and ties aside (16 x 29,533 for the tiles and 17,748 for the top), where
573,642 counts the cells of the final netlists.

### Open

- Release 1.3:
  - Release 1.3 is not released: release-8 failed the top's sign-off on the missing synthesized netlist
    (fixed at 5cca8b2), and release-9 has not run. Until it passes, no commit is tagged release-1.3 and
    the targets table gives release 1.2's figures.
  - The bench cannot see at the ports which cycle the core's clear takes: it finds it from CREDIT_ERR's
    outcome, so a design in which the clear wins for both bits would pass it (E-15).
  - The E-24 case shows the credit's own cycle setting CREDIT_STALL only in its second part, which
    relies on the load's place measured in its first part. The E-29 case sweeps B = 1 and a limit of 1
    only, and raises the bench's own bound on results waiting for credit to 2 while it runs, since the
    bench's model does not follow a spurious credit that counts.
  - `check-powerup-x` is a zero-delay simulation: metastability and clock skew are not modelled, the
    reset phases are chosen rather than swept, an unknown clock edge into a tile's clock gate latch is
    treated optimistically by the cell models, and RESULTS (whose Gray synchronizer also has no reset) is
    not read.
  - The hand-off manifest of release 1.2 named release 1.1's runs (top-route-10, tile-l6-route-repair)
    for its layouts; the defaults now name patch-1 and tile-spares-2.
  - The patch's router also rewired 17 nets beside the 24 it changed, five clock nets among them, and
    reached M6 and M7; a re-spin of release 1.2 needs 13 masks (M1 to M7, V1 to V6).
  - After the fix the sequencer cluster has no inverter and no AOI22 left and the crossing cluster no
    plain flop, so a second status bit of this kind needs another map (review row E-23).
  - The tile's timing views (the base's) take the flat Liberty copies as order-only prerequisites, and
    the copies' script is not in their hash, so a change of that script would not rebuild them; the
    top's views now have it in theirs.
- Release 1.2:
  - The spares' capacity is limited by kind: a per-lane fix of a 2:1 select takes 6 of the tile's 16 AO22,
    a status bit read over APB takes 3 flops and 8 gates over two clusters and two clocks, the top holds 6
    spare flops on pclk, the asynchronous-reset spare serves alone only as a plain flop, and the weight
    bands are outside the reach rule (review rows E-1, E-4, E-9, E-13). No metal-only fix has been made
    with them yet.
  - `check-spares` traces each spare flop's clock through buffers and inverters rather than timing it.
    It now takes a list of used spares (release 1.3).
  - `check-views-top` now needs 21 flat sessions (about 4 minutes and 7 GB each, three at a time) and
    the view sessions about 18 minutes each, side by side (release-7); at 5 fF its reference is the
    same bytes as the views' own figures.
  - Flat setup over the hierarchy is +5.3 ps at SS in release-7 (sign-off's top alone: +26.8 ps), set by
    act_valid into u_distributor.beat_q[1] through a hold delay cell, with the port's budget counted
    from the tile registers' clock (release 1.3 section).
  - The top's clock tree builder can leave a lone register at the far end of a long leaf: in top-route-12
    g_pair[1]'s command stage act_write_out[0] sits 65 µm from its leaf's driver, at 50.4 ps of slew at
    SS. Under the ECO's clock slew bar (55 ps at SS) nothing is done; over it, as in top-route-11, the
    ECO's mend buffer delays that register by about 46 ps and sign-off's skew of the top's own registers
    read 71.7 ps (36.3 ps in top-route-12). A leaf of its own for such a register was not tried
    (`runs/eco_base.rst`, runs/clock_leaf.tcl).
- Weaknesses:
  - In release 1.1, setup margin at the top was +9.1 ps with the model writer's tile views (+8.7 ps on
    the flat views), limited by the command bus to pair 3 through small placement buffers, and flat setup over the hierarchy +2.3 ps, set by a delay cell (hold26334,
    HB4xp67) on wt_n_valid into tile 7's weight input (`runs/margin.rst`, review row P-5). Release 1.2
    reads setup +26.8 ps at the top, +13.3 ps in the tile and +5.3 ps flat, and hold +5.3 ps at the top
    and +2.3 ps in the tile and flat: the hold margins are still the thinnest figures of the block.
  - Sign-off's mutants check counts mutant 28 as a survivor (29 of 30 caught, over the 85% bar): the
    top's draw is judged by the top bench alone, and no port shows the early write. The project's own
    clock gate bench fails on its change.
  - The tile's views keep their early clock-to-output arcs apart from the late ones by sdf_cond "early",
    which OpenSTA needs to keep both timing groups (it merges identical ones into the first); another
    timer may read them differently. Their clock pin's index is the slew that kit buffers give into the
    pin's capacitance alone.
  - The top's views give scalar setup and hold constraints at the budgets' driver slew, and its reset
    inputs (the tile's too) setup and hold arcs rather than recovery and removal; the views checks compare
    with flat figures of the same timer and parasitics (the top's from a fresh session at each load, the
    same bytes as the generator's own at 5 fF), so they prove the views as written and read back, not a
    second measurement.
  - In release 1.1 the top's final report read hold 0.27 ps below sign-off's (both corners in one
    session); not traced. In top-route-11 and top-route-12 the two agree within 0.01 ps.
  - The tile's worst static drop rose 3% for 38% more power at the workload; how the power spreads over
    the tile was not traced.
  - The tile's head_bank register drives the whole bank multiplexer, its tightest path; the top's
    placement regions pick their flops by name; the flat clock check counts the clock gates' own clock
    pins toward insertion but not skew.
- What sign-off's checks leave out, as their notes in the release run say:
  - drc ran its deck on a sample of windows (36 of the tile's 104, 416 of the top's 2,080); markers in
    rules that stock blocks break too are not judged.
  - lvs: ASAP7 has no LVS deck; the GDS's metal and vias were traced to the cells' pins and no device
    was extracted. At the top the tiles are traced to their pins, not checked inside.
  - rtl equivalence compares with scan_en = 0 only and leaves out the scan outputs; in the tile, 60 of
    17,494 compare points rest on 20,000 random cycles, not a proof.
  - power comes from activity without cell delays, so glitch power is left out. ir is static, with
    ideal supplies at the top's bump points and at the tile's M6 pins.
  - The top is timed with the tiles' Liberty views, not flat (the project's flat timing check covers
    that); one set of RC rules serves every corner; the shift mode is not searched for crossings;
    presetn and rst_core_n are timed by set_max_delay alone; crossings checks structure only; neither
    Liberty nor the SDC limits fanout; nets with a non-default rule are held to the LEF's spacing.
- Release record:
  - Which record of the tile's global_route.odb differs between builds was not traced (release-4 found
    the same instances, nets and route guides in both).
- No locked limit was found to misstate the requirements.

Release 1.0 is commit 5345b8e (tag `release-1.0`), released by release-4 (`runs/release.rst`).
Release 1.1's first candidate is commit 173154f (release-5).

## Using the repository

You need the installed tools of this machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` at run
time.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement, the targets check (and its failure on a damaged copy), `signoff run --early` on both levels, the four-state reset, spine bound and clock gate checks with their damaged inputs |
| `make tile` | the tile from RTL to GDS, LEF and SS, FF and TT Liberty (the Liberty from flat timing, `make tile-views`) |
| `make base` | release 1.2 built from its commit (8409ba1) in `build/base`, with its kit linked and its tile copied into the build folder; run it first in a new build folder |
| `make top` | the top of release 1.3: the base's stages through fill, the patch stage (STATUS.CREDIT_STALL from spares), the final stage and GDS |
| `make signoff` | both levels from the checkout, `signoff run --record` at each level, the [frozen] figures of both runs copied into `runs/frozen.csv` (`make frozen-record`; `--record` writes only the main figures into `runs/signoff.csv`), `make handoff`, and every own check; fails unless both levels say SIGNOFF PASS, the hand-off writes its manifest and every own check passes |
| `make release` | `make base`, `make signoff`, then `signoff run --release` at both levels, each in its own folder under `build/signoff_release`, while the own checks run; fails unless all four runs say SIGNOFF PASS and every own check passes |
| `make own-checks` | the project's own checks: targets of both levels, scan flush, four-state reset, flat timing and clock, SLVT share, spine bound, clock gate bench, view read-back, the views against flat timing (`check-views-top`, `check-views-tile`), sustained run, the spare cells of both levels against their plan and the patch's list of used spares (`check-spares`), the rebuilt base against release 1.2's digests (`check-base`), the stall cases at RTL and on the final netlists (`check-stall-rtl`, `check-stall-gate`), STATUS after power-up on the final netlists (`check-powerup-x`), and each on a damaged input (`check-views-damaged`, `check-views-load-damaged`, `check-views-tile-damaged`, `check-spares-damaged`, `check-spares-used-damaged`, `check-base-damaged`, `check-patch-layers-damaged`, `check-stall-damaged`, `check-stall-damaged-gate`, `check-powerup-x-damaged` among them) |
| `make top-views` | the top's abstract and its early and late Liberty views at SS, FF and TT from flat timing of both levels, the three corners side by side (`VIEW_JOBS`, 3) |
| `make integration-power` | the project's own power of the workload's steady window at SS, TT and FF (`runs/power_corners.csv`) |
| `make handoff` | `build/handoff/`: for the top and the tile, GDS (the top's with the tiles merged), LEF, Liberty with leakage (the top's early and late at SS, FF and TT), netlist, SPEF, the SDC of each mode, the spare cells of each level with the used ones marked (`lutmm_spares.tsv`, `lutmm_tile_spares.tsv`, written only when `check-spares` passes), the patch's used spares, rerouted nets and changed layers (`lutmm_patch_used.tsv`, `lutmm_patch_nets.txt`, `lutmm_patch_layers.tsv`), the power figures (`power.csv`) and `MANIFEST.tsv` with each file's checksum, run and commit; the views are read back in sta first |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
integration notes (`integration.rst`) and the review table (`design_review.rst`). Run records are in
`runs/`.

Build output goes to `build/`, which may be a link to a cache folder. A stage reruns when the content of
its inputs changes.
