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
(top-14, written by `make top-picture`). The tile's pictures are tile-spares-2's, the same layout bytes as
release-7's and tile-13's. `runs/lutmm_tile_small.png` is a copy scaled down by ImageMagick.

## Targets and results

The figures come from the working build of the current RTL: tile-13 and top-14, built from the files of
commit 40dfdd6 (top-14 is top-13 with the ECO's delay cells ahead of the tile input pins, section below),
with top-14's Liberty views committed under `views/` at commit 34c85b1. `make signoff-top` (`signoff
run --record`) gave top **SIGNOFF PASS** (30 checks) after that commit; the tile's sign-off is tile-13's
(**SIGNOFF PASS**, 27 checks; 28 under `--release`), and the tile is the same bytes. Release-10, a fresh
clone of commit 40dfdd6 in an empty build folder, built tile-13 and top-14 to GDS the same bytes as the
working build's and was stopped before sign-off, since that commit's views were still top-13's; no
release run has signed off top-14 (Open). Release-9 (commit 80deb66) built
top-13 from an empty folder and signed off both levels, under `--release` too; its own checks stopped at
the flat timing failure described below (`runs/release.rst`). Figures are in `runs/signoff.csv`; run records are in `runs/`.
Release 1.2's figures (release-7, on release 1.2's RTL) stand in the Release 1.2 section and
`runs/release.rst`.
CI (`.ci/run` in a fresh clone with an empty HOME) passed at commit 34c85b1 in 782 s; the commits
after it change only documents, run records, `runs/signoff.csv` and the top's picture.

| target | limit | tile (routed) | top (routed) |
|---|---|---|---|
| clk_core | 1.2 GHz, 833.33 ps | setup +13.3 ps at SS | setup +27.3 ps at SS (pair_data[141] into sum_data[167] in the spine's half 0), met at SS, TT and FF in both modes |
| hold, SS and FF with 5% OCV | 8 ps uncertainty | +2.3 ps | +5.6 ps at FF (sum_data[82] into sum_data[69]'s scan input in the spine's half 1), met in both modes at every corner |
| clock insertion, flat over the hierarchy | at most 595 ps at SS | 229.6 to 258.7 ps inside the tile | 469.4 to 563.2 ps at SS (332.2 to 403.1 at FF, 380.4 to 459.8 at TT), met (top-14, checks/flat_clock.tcl on sign-off's exports of both levels); the top's Liberty views give the same insertion from the pin as their clock tree paths |
| clock skew, flat over the hierarchy | within 100 ps | 29.1 ps | 93.8 ps at SS, 70.9 ps at FF, 79.4 ps at TT, met (top-14); the top's own 3,258 clk_core registers 54.4 ps at SS (sign-off's clock skew: 53.9 ps), from u_spine.u_credit.east_q, the earliest; the clock gates, clocked ahead of their registers by design, stand apart |
| flat timing over the hierarchy (own script), port budgets from sign-off's clock reference | setup and hold met, no pin over its slew or capacitance limit | setup +13.3 ps, hold +2.3 ps | func SS setup +13.3 ps (inside a tile), func FF hold +1.5 ps (scan_in[143] into g_tile[11]), shift SS setup +3,912.4 ps and hold +19.1 ps, shift FF hold +1.5 ps, no pin over a limit: met (top-14; top-13 read hold -7.2 ps at FF, section below) |
| SLVT share | at most 28% of cells | 12.2% | 10.1% of the top's own cells, 12.1% over the hierarchy (checks/slvt_share.py) |
| power, sign-off at TT in the sustained 1-bit run's steady window | | 21.32 mW (clock 2.90 mW) | 370.85 mW, each tile counted at 21.32 mW |
| static IR drop, from the bump map, at that power | 0.5% tile, 2.5% top, 3% in all | 0.32% on VDD, 0.31% on VSS | 1.39% on VDD, 1.51% on VSS; 1.82% in all on the worst rail (feed points in `signoff/lutmm.power.toml`) |
| die area | at most 9,966 um2 tile, 206,080 um2 top | 9,965.7 um2 | 206,078.9 um2 |
| tile utilization and outline | 54%, about 1:1.7 | 54.6% with the spares (54.1% without, release 1.1), 76.9 x 129.6 um (1:1.69) | |
| channels between tiles | at most 12 um | | 4.03 um, free of cells |
| scan chains | at most 500 flops, one clock | 13 chains of 416 to 423, flushed | 216 chains of 163 to 460 flops, all flushed in the final netlist (checks/scan_flush.py) |
| cells | planned at about 450,000 in all; LANES = 6 is the smallest allowed value | 34,251 placed, 368 of them spares | 16 x 34,251 + 33,378 = 581,394 in the final netlists, 345 of the top's own cells spares (counted by checks/slvt_share.py); the plan's estimate was low, see the specification's size section |
| DRC, LVS, router markers | none | 0 beyond stock, pass, 0 | drc, lvs, routing and parasitics pass; the top's route stage ended with one marker, which route repair's reroute of its net cleared; ECO round 1 (999 delay cells ahead of tile pins) and round 2 (16 more) each ended with 0 markers and no wire stub on a tile edge |
| spare cells | the specification's Late changes section: the planned mix, about 1% of each level's cells; each tile cell within 40 um of a full cluster, each of the top's own cells within 120 um | 368 in 16 clusters, every cell within 33.6 um of a full cluster (limit 40 um) | 345 in 15 clusters, within 95.6 um (limit 120 um) (`make check-spares`) |
| bench coverage | at least 90% lines and branches | 100% lines (137 of 137), 100% branches (36 of 36) | 100% lines (438 of 438), 100% branches (159 of 159) |
| mutants | at least 85% caught | 30 of 30 | 29 of 30; the survivor, mutant 28, is not seen at the ports, and the project's own bench of the clock gate fails on its change (review row V-1) |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (27 checks); also under `--release` (28 checks, release-9) | **SIGNOFF PASS** (30 checks, top-14); `--release` not run on top-14 (top-13 passed it with 31 checks, release-9) |
| reductions per cycle, sustained 1-bit run | at least 1.0 | | 1.0, at RTL and on the final netlists of both levels (`make check-sustained-rtl`, `check-sustained-gate`) |
| result latency | spine at most 5 cycles | | 15 cycles: input 4, tile 6, spine 5; every tile output reaches res_valid in 5 cycles (checks/spine_bound.py on the final netlist, and the sustained run's watcher) |

Sign-off measures power and static drop at both levels in the steady window of the sustained 1-bit run
(576 cycles, one result per cycle): the tile with its bench's sustained run, the top with its bench's
workload run, counting each tile at the tile's own figure. The project's own flat figures of the same
window, on top-route-10 (release 1.1), are 306.7, 366.3 and 481.8 mW for the macro at SS, TT and FF,
and 17.65, 21.07 and 27.72 mW for one tile (`make integration-power`, `runs/power_corners.csv`); they
were not made again since. The drops are sign-off's ir check: the top's VDD 1.39% (9.7 mV) and VSS
1.51% (10.6 mV), the tile's 0.32% and 0.31% (2.26 and 2.17 mV).
`runs/workload_power.rst` compares them with release 1.0's.

## RTL freeze

The RTL is frozen at commit 311b496. Two changes came after the freeze: the change request
STATUS.CREDIT_STALL (STATUS bit 4, specification, Credits and Late changes), made at commit e1a3d48 with
that request as its reason, and the result port register's reset (commit 6184ce0), a design bug: its
flops took the reset synchronizer's asynchronous level into their D logic, and now clear on core_reset
(below). Every other RTL file is as frozen. The outlines at freeze are ceilings under `[[goal]]` in the
specification's limits of each level:

| level | outline | area |
|---|---|---|
| tile | 76.896 x 129.600 um, from 54% utilization | 9,965.7 um2 |
| die (top) | 645.732 x 319.140 um | 206,078.9 um2 |

## Result port reset and scan_en timing (tile-13, top-14)

Two faults changed the laid-out design, so both levels were laid out again from synthesis, once, at
commit 6184ce0 and the flow fixes after it (`runs/reset_scan_en.rst`):

- The result port register's 193 flops took the core reset synchronizer's asynchronously set level into
  their D logic, so a fall of rst_core_n inside their setup window could leave res_valid and res_data
  disagreeing or metastable at the first edge. They now clear on core_reset, the registered reset, one
  edge after the readies: res_valid and res_data are 0 from the second clk_core edge after the fall (the
  specification, Reset synchronizers; the interface, Requests that meet and Resets at the ports). The
  crossing entry of rst_core_n no longer lists the level. Sign-off's crossings check without that entry
  fails on the old RTL (`rst_core_n (asynchronous) to port_clear (clk_core)`, in func and shift) and
  passes on the new. The top bench drops rst_core_n across a stream of results at one per cycle and
  fails on the old RTL. The four-state reset check now judges the result port from the second edge.
- scan_en was held by case analysis in both modes, so no mode timed it, and the flow false-pathed its
  setup. The shift constraints of both levels now leave it free, so sign-off times it to every
  scan-enable and clock gate SE pin at 100 MHz, and the flow bounds it as shift does (the shift budget as
  input delay and a multicycle of 12 clk_core periods). The project's flat timing check fails in shift
  where an SE pin has no timed path from scan_en (`check-flat-timing-damaged` holds it at 1).

Sign-off times scan_en in shift at both levels. The tile's (`make signoff-tile`, `--record`, **SIGNOFF
PASS**, 27 checks) reaches 5,514 SE pins (5,492 scan flops and 22 clock gates) with +4,378.8 ps of setup
at SS against its 3.5 ns budget (scan_en to g_lane[0].u_lane.head_plane[7]'s SE); its timed endpoints
rose from 22,340 to 27,854 and its exceptions fell from 2 to 1 (the case analysis). The top's (`make
signoff-top`, `--record`, **SIGNOFF PASS**, 30 checks, top-14) gives +4,016.3 ps at SS, +4,700.9 ps at TT
and +5,100.9 ps at FF against its 3.0 ns budget, the worst into g_tile[15]'s scan_en pin through the tile's
view; its timed endpoints rose from 25,676 (release-7) to 29,084 and its exceptions fell from 18 to 17.
In shift, scan_en's paths to 163 SE pins of pclk registers fall under the constraints' 10 ns bound from
clk_core to pclk and its hold false path (200 endpoints there, 37 in func, by sign-off's timing audit at
SS), which accounts for most of the rise of the top's excepted endpoints from 272 to 602; the worst of
those paths has +5,921.7 ps at SS.

The tile came out the same bytes as release-7's (final database, GDS, netlist, DEF and views), so the
flow's scan_en bound changed nothing in it. The top (top-13) was laid out again from synthesis. Its route
stage left one M3 spacing marker between a scan_en distribution net and a VSS via stack in the spine;
route repair routes a marker's nets again and now writes its database from those wires (commit 0c20b8f),
after which the ECO's rounds ended with 0 markers. `runs/reset_scan_en.rst` records the runs, including
the five ECO runs that failed while route repair still wrote the route stage's wires.

Top-13 passed sign-off, but the project's flat timing over the hierarchy failed it at func SS (setup
-6.0 ps, act_valid into u_distributor.beat_q[0]). In a flat sta session the SDC's at_mean_arrival finds
no macros and counts the port budgets from the mean over every register, the tiles' 88,640 among them,
about 40 ps later at SS than sign-off's mean over the top's own registers. The flat check now counts them
from sign-off's reference (checks/flat/reference.tcl), and the integration notes tell the integrator to
balance to that mean, which they gave wrongly as the mean over every register. On that reference flat
timing of top-13 read hold -7.2 ps at FF in both modes, over 309 weight and scan inputs into g_tile[3],
g_tile[11] and g_tile[4] under 5 ps: the tile's views give each pin's hold without the derates inside the
tile, so the top read those paths about 13 ps better than flat timing (+5.6 ps at worst). The top's ECO
now keeps 20 ps of hold, on the views, at every tile input pin whose setup exceeds 60 ps, with a delay
cell ahead of the pin (commit 40dfdd6): 999 cells in round 1 and 16 in round 2, 0 markers. That layout,
top-14, is the one signed off below.

## Release 1.3 (not released)

Release 1.3 was to add STATUS bit 4, CREDIT_STALL (a change request after release 1.2), as a metal-only
fix on release 1.2's layout from its spare cells. The RTL carries the bit since commit e1a3d48. The fix,
patch-1, used 13 spares with 24 nets changed and 39 rerouted on M1 to M7 and V1 to V6, and passed every
sign-off check on the working build; its release run, release-8 at commit 42cfd11, failed the top's
sign-off on a missing synthesized netlist (`runs/patch.rst`, `runs/release.rst`). No commit is tagged
release-1.3.

The result port reset and the scan_en timing below change the laid-out design, so the current layout
(tile-13, top-14) is built from synthesis, and CREDIT_STALL is in it as synthesized logic, not as
rewired spares. The patch's scripts stay in the tree, outside the build and CI: flow/lutmm/patch.tcl,
patch_procs.tcl and patch_final.tcl, flow/patch_layers.py, checks/base_check.py with
checks/base/release-1.2.sha256, checks/frozen_record.py and the patch's run scripts under `runs/`. They
run from the Makefile at commit 4462c54 (`make base`, `make top`, `make release` there).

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
timing; `make release` with the release bars at both levels (release-7, on release 1.2's RTL); the own
checks (scan flush, four-state reset, flat timing, flat
clock, SLVT share, spine bound, clock gate bench, view read-back, views against flat timing, sustained
run), each seen to fail on a damaged input; the top's released LEF and Liberty views in `views/`, which
`[[rebuilt]]` entries compare with every later build; CI in a clean clone. Release 1.2: spare cells
in both levels to the specification's plan, checked by `make check-spares`; no wire stub on a tile edge
at the top's route stage; the top's flow on the tile's flat views; the top's views checked at every
load of their tables. Result port reset and scan_en: the result port register clears on core_reset, and
scan_en is timed in shift at both levels, both levels laid out again and signed off (tile-13, top-14); flat timing over the hierarchy on sign-off's
clock reference, with the top's ECO keeping 20 ps of hold at the tile input pins.

sign-off's all_levels_cells (490,158 in top-14's sign-off) is not the placed count: it adds the logic
cells of each level's synthesised netlist, buffers and ties aside (16 x 29,533 for the tiles and 17,630
for the top), where 581,394 counts the cells of the final netlists.

### Open

- Result port reset and scan_en (tile-13, top-14):
  - No release run has signed off top-14: release-10 (commit 40dfdd6) rebuilt it to GDS the same bytes
    and was stopped before its views, since that commit's `views/` were top-13's; the figures come from
    the working build. Release-9 signed off top-13 under `--record` and `--release`.
  - The tile's views give each input pin's hold and setup without the 5% derates inside the tile, so
    the top's sign-off reads boundary paths into a tile better than flat timing does (13.4 ps of hold on
    scan_in[143] into g_tile[11] at FF on top-13). The top's ECO keeps a 20 ps hold margin at the tile
    pins instead of views that carry the derates; the top's own views are made the same way, and the
    integration notes ask the integrator for that margin on paths into the macro.
  - The ECO's input setup mend (delay cells made smaller on input paths under 50 ps of setup) runs after
    the tile-pin hold mend and can take back part of its margin: in top-14's round 2 it shrank hold22740
    on scan_in[143] from HB4 to HB2, leaving 15.7 ps of hold at the top into g_tile[11]'s pin, which
    flat timing reads as +1.5 ps at FF, the block's thinnest hold figure.
  - On top-14 the top's own checks ran and passed except these, which were not run on it:
    check-views-top and the views' damaged cases, `make handoff` and the view read-back, and
    `signoff run --release` (`runs/reset_scan_en.rst`). The tile's checks stand from tile-13, the same
    bytes.
  - The working build's stage hashes moved while the own checks ran: the top's floorplan-through-route
    databases carry write times of 19:02 to 19:40 UTC and their hashes 18:55, though no own check's log
    shows a rebuild; those databases are the same bytes as release-10's. A `make handoff` and `make
    check-views-top` started after the landing commit found the ECO stage's inputs changed and began the
    ECO again; both were stopped (its eco_1.odb was overwritten; eco.odb, final.odb, the GDS and sign-off's
    exports are top-14's). Which run rewrote the hashes, and why the ECO's hash differed from the one that
    `make top` wrote at 15:31, was not traced; so the hand-off and check-views-top were not run on top-14.
  - The flat clock skew over the hierarchy is 93.8 ps at SS against the 100 ps limit (76.0 ps in
    release-7): the top's own registers start at 469.4 ps (u_spine.u_credit.east_q) and the tiles'
    latest end at 563.2 ps. Not traced.
  - One flat timing session (top, shift, SS, on top-13) ended with a Tcl error at its slew summary line
    ("expected integer but got \"over\""); the same session run again alone passed. Not traced.
  - core_reset's own flop still samples the synchronizer's asynchronously set level, as a reset
    synchronizer's last stage does: one flop and one decision, whose resolution time was not analysed.
  - No simulation of the final netlist with its delays, with rst_core_n stepped across the last 150 ps
    before an edge while results flow, was run; the crossing check and the zero-delay bench stand for it.
  - The specification's limits give the scan ports a functional budget (400 ps at the top), and the
    tile's configuration gives scan_en 700 ps in func; with scan_en held at 0 there, its delay in the
    functional constraints times nothing.
  - The route stage's router can reach a scan flop's SE pin, an M2 bar along the cell's top edge, with a
    VIA23 under a power stripe's via stack, whose M3 pad then breaks spacing to the stack (top-13's one
    route marker). Route repair routes such a net again; nothing keeps pin access out from under the
    stacks at placement or global routing.
  - Route repair's reroute of a marker's net is written out in flow/lutmm/route_repair.tcl, apart from
    the ECO's procedures in flow/lutmm/markers.tcl.
- Release 1.3 (not released):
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
  - No mutant of sign-off's draw touches the CREDIT_STALL logic.
  - The tile's timing views take the flat Liberty copies as order-only prerequisites, and the copies'
    script is not in their hash, so a change of that script would not rebuild them; the top's views
    have it in theirs.
- Release 1.2:
  - The spares' capacity is limited by kind: a per-lane fix of a 2:1 select takes 6 of the tile's 16 AO22,
    a status bit read over APB takes 3 flops and 8 gates over two clusters and two clocks, the top holds 6
    spare flops on pclk, the asynchronous-reset spare serves alone only as a plain flop, and the weight
    bands are outside the reach rule (review rows E-1, E-4, E-9, E-13). No metal-only fix has been made
    with them yet.
  - `check-spares` traces each spare flop's clock through buffers and inverters rather than timing it.
    It takes a list of used spares where a fix has used some.
  - `check-views-top` now needs 21 flat sessions (about 4 minutes and 7 GB each, three at a time) and
    the view sessions about 18 minutes each, side by side (release-7); at 5 fF its reference is the
    same bytes as the views' own figures.
  - Flat setup over the hierarchy was +5.3 ps at SS in release-7 (sign-off's top alone: +26.8 ps), set by
    act_valid into u_distributor.beat_q[1] through a hold delay cell, with the port's budget counted
    from a tile register's clock (read on patch-1, `runs/patch.rst`): the flat check then took the mean
    over every register, the tiles' included, where sign-off takes the top's own registers. The check
    now uses sign-off's reference; release 1.2's layouts were not timed flat again with it.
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
| `make top` | the top from RTL through placement, clock tree, routing, route repair, a two-round ECO, fill, the final stage and GDS, on the tile's views |
| `make signoff` | both levels from the checkout, `signoff run --record` at each level, `make handoff`, and every own check; fails unless both levels say SIGNOFF PASS, the hand-off writes its manifest and every own check passes |
| `make release` | `make signoff`, then `signoff run --release` at both levels, each in its own folder under `build/signoff_release`, while the own checks run; fails unless all four runs say SIGNOFF PASS and every own check passes |
| `make own-checks` | the project's own checks: targets of both levels, scan flush, four-state reset, flat timing and clock, SLVT share, spine bound, clock gate bench, view read-back, the views against flat timing (`check-views-top`, `check-views-tile`), sustained run, the spare cells of both levels against their plan, with a list of used spares where a fix has used some (`check-spares`), the stall cases at RTL and on the final netlists (`check-stall-rtl`, `check-stall-gate`), STATUS after power-up on the final netlists (`check-powerup-x`), and each on a damaged input (`check-flat-timing-damaged` with scan_en held at 1 in shift, `check-views-damaged`, `check-views-load-damaged`, `check-views-tile-damaged`, `check-spares-damaged`, `check-spares-used-damaged` on a made-up fix, `check-stall-damaged`, `check-powerup-x-damaged` among them) |
| `make top-views` | the top's abstract and its early and late Liberty views at SS, FF and TT from flat timing of both levels, the three corners side by side (`VIEW_JOBS`, 3) |
| `make integration-power` | the project's own power of the workload's steady window at SS, TT and FF (`runs/power_corners.csv`) |
| `make handoff` | `build/handoff/`: for the top and the tile, GDS (the top's with the tiles merged), LEF, Liberty with leakage (the top's early and late at SS, FF and TT), netlist, SPEF, the SDC of each mode, the spare cells of each level with the used ones marked (`lutmm_spares.tsv`, `lutmm_tile_spares.tsv`, written only when `check-spares` passes), the power figures (`power.csv`) and `MANIFEST.tsv` with each file's checksum, run and commit; the views are read back in sta first |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
integration notes (`integration.rst`) and the review table (`design_review.rst`). Run records are in
`runs/`.

Build output goes to `build/`, which may be a link to a cache folder. A stage reruns when the content of
its inputs changes.
