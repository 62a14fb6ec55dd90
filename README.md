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
(top-route-10, written by `make runs/lutmm_final.png`). `runs/lutmm_tile_small.png` is a copy
scaled down by ImageMagick.

## Targets and results

The figures come from release-4, the release run of release 1.0 (`runs/release.rst`): a fresh clone
of commit 5345b8e, with `build` linked to an empty folder, where `make signoff THREADS=8` built both
levels from RTL to GDS and views, ran `signoff run --record` at each level (tile **SIGNOFF PASS**, 27
checks; top **SIGNOFF PASS**, 30 checks), wrote the hand-off folder and ran every own check (all
passed), and `signoff run --release` then passed at both levels (28 and 31 checks). The layouts are the
same bytes as the working build's tile and top-route-10 (SPEF date lines aside), so the run names
top-route-10 stand for the same layout. Figures are in `runs/signoff.csv`, which the release run's
`--record` left unchanged; run records are in `runs/`, the top's rebuild in `runs/lutmm_route.rst`
(top-route-8 to top-route-10).

| target | limit | tile (routed) | top (routed) |
|---|---|---|---|
| clk_core | 1.2 GHz, 833.33 ps | setup +9.5 ps at SS | setup +9.1 ps, met at SS, TT and FF in both modes; top-route-7 had +10.2 ps, top-route-6 +22.3 ps (`runs/margin.rst` names what limits it) |
| hold, SS and FF with 5% OCV | 8 ps uncertainty | +2.3 ps | +5.3 ps, met in both modes at every corner |
| clock insertion, flat over the hierarchy | at most 595 ps at SS | 229.6 to 259.9 ps inside the tile | 479.4 to 568.0 ps at SS (329.6 to 406.1 at FF, 382.8 to 463.4 at TT), met (checks/flat_clock.tcl on sign-off's exports of both levels); top-route-7 had 482.6 to 567.8 ps |
| clock skew, flat over the hierarchy | within 100 ps | 30.2 ps | 88.6 ps at SS, 76.5 ps at FF, 80.5 ps at TT, met; the clock gates, clocked ahead of their registers by design, stand apart (`runs/lutmm_route.rst`); top-route-7 had 85.2, 73.4 and 77.4 ps |
| flat timing over the hierarchy (own script) | setup and hold met, no pin over its slew or capacitance limit | setup +9.5 ps, hold +2.3 ps | func SS setup +2.3 ps, func FF hold +2.3 ps, shift met at SS and FF, no pin over a limit: met; top-route-7 had +7.2 ps |
| SLVT share | at most 28% of cells | 12.2% | 10.6% of the top's own cells, 12.1% over the hierarchy (checks/slvt_share.py) |
| static IR drop, from the bump map | 0.5% tile, 2.5% top | 0.31% | signoff ir passes at 267.0 mW, per rail below (feed points in `signoff/lutmm.power.toml`) |
| die area | at most 9,966 um2 tile, 206,080 um2 top | 9,965.7 um2 | 206,078.9 um2 |
| tile utilization and outline | 54%, about 1:1.7 | 54.1%, 76.9 x 129.6 um (1:1.69) | |
| channels between tiles | at most 12 um | | 4.03 um, free of cells |
| scan chains | at most 500 flops, one clock | 13 chains of 416 to 423, flushed | 216 chains of 161 to 460 flops, all flushed in the final netlist (checks/scan_flush.py) |
| cells | planned at about 450,000 in all; LANES = 6 is the smallest allowed value | 33,869 placed | 16 x 33,869 + 31,738 = 573,642 in the final netlists (the top's own cells counted by checks/slvt_share.py); the plan's estimate was low, see the specification's size section |
| DRC, LVS, router markers | none | 0 beyond stock, pass, 0 | drc, lvs, routing and parasitics pass; every router of the top (route stage and both ECO rounds) ended with 0 markers, with no retry |
| bench coverage | at least 90% lines and branches | 100% lines (137 of 137), 100% branches (36 of 36) | 100% lines (431 of 431), 100% branches (155 of 155) |
| mutants | at least 85% caught | 30 of 30 | 29 of 30; the survivor, mutant 28, is not seen at the ports, and the project's own bench of the clock gate fails on its change (review row V-1) |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (27 checks); also under `--release` (28 checks) | **SIGNOFF PASS** (30 checks); also under `--release` (31 checks) |
| reductions per cycle, sustained 1-bit run | at least 1.0 | | 1.0, at RTL and on the final netlists of both levels (`make check-sustained-rtl`, `check-sustained-gate`) |
| result latency | spine at most 5 cycles | | 15 cycles: input 4, tile 6, spine 5; every tile output reaches res_valid in 5 cycles (checks/spine_bound.py on the final netlist, and the sustained run's watcher) |

The top's static drop per rail as sign-off's ir check reports it: VDD 0.99329% (6.95 mV, at g_tile[4]), VSS 1.0881% (7.62 mV, at g_tile[8]), against 2.5% (release-4). Power at the workload's
activity is sign-off's figure above; the hand-off folder's `power.csv` and the integration notes give it by
corner.

## RTL freeze

The RTL is frozen at commit 311b496. The outlines at freeze are ceilings under `[[goal]]` in the
specification's limits of each level:

| level | outline | area |
|---|---|---|
| tile | 76.896 x 129.600 um, from 54% utilization | 9,965.7 um2 |
| die (top) | 645.732 x 319.140 um | 206,078.9 um2 |

## Release 1.0

Release 1.0 is commit 5345b8e (tag `release-1.0`). Its release run, release-4 (`runs/release.rst`),
cloned that commit afresh, linked `build` to an empty folder and ran `make signoff THREADS=8` from
13:32:45 to 17:04:26 UTC on 2026-12-26: both levels from RTL to GDS and views, `signoff run --record`
at both levels (SIGNOFF PASS, 27 and 30 checks), `make handoff` and every own check (all passed). `signoff
run --release` then passed on that build at both levels (28 and 31 checks), each run started by hand in
its own `--out` folder. Every database, netlist, GDS, LEF and Liberty of both levels is the same bytes as
the working build's; the SPEF files differ only in their date line, and one intermediate database of the
tile (global_route.odb) differs while the routed database read from it does not. The commits after
5345b8e change only this README, the integration notes and the run records.

The hand-off folder, `build/handoff/` (written by `make handoff`, listed with checksums in its
`MANIFEST.tsv`):

| file | what it is |
|---|---|
| `lutmm/lutmm.gds` | the top's layout, with the sixteen tiles' layout merged in |
| `lutmm/lutmm.lef` | the top's abstract |
| `lutmm/lutmm_ss.lib`, `_ff.lib`, `_tt.lib` | the top's timing views at SS, FF and TT, each written in a session of its own, with cell_leakage_power |
| `lutmm/lutmm.v` | the top's final netlist, with the tiles as instances |
| `lutmm/lutmm.spef` | the top's extracted parasitics (one set of RC rules serves every corner) |
| `lutmm/lutmm.func.sdc`, `lutmm.shift.sdc` | the constraints of the functional and the scan shift mode |
| `lutmm_tile/` | the same nine files for the tile |
| `power.csv` | leakage of each level at SS, FF and TT, and sign-off's power at the workload's activity at TT, by level and kind |
| `readback.rpt` | the read-back of the views in sta against the netlist and SPEF at each corner |
| `README.md`, `MANIFEST.tsv` | what the folder holds; every file with its size, checksum, run and commit |

### Closed

The specification, interface, integration notes and review table; the RTL of both levels at full size
(LANES = 6); both benches, with line and branch coverage and the mutant bars at both levels, and a bench
of the clock gate wrapper that fails on mutant 28's change; the tile from RTL to GDS, LEF and SS, FF and
TT Liberty, signed off with every check; the top from RTL through placement, clock tree, routing, a
two-round ECO, fill and GDS (`make top`), signed off with every check, with flat timing and flat clock
insertion and skew over the hierarchy met at SS, FF and TT. The clock tree stage builds the trunk with
its final SLVT cells and its rule on the trunk's nets only, and a leaf buffer beside each edge register;
the ECO stage estimates every net that it adds before the next repair reads it, reads the port budgets
from extracted clock arrivals, and repeats its mends on its own extracted result; the ECO's router rips
up the wire stubs on tile outlines that stopped it on DRT-1231 and needs no retry
(`runs/lutmm_route.rst`). `make handoff` writes both levels' views with leakage, a manifest and a
read-back check of the views (`check-view-readback-damaged` shows it failing); `make signoff` and the
project's own checks (scan flush, four-state reset, flat timing, flat clock, SLVT share, spine bound,
clock gate bench, view read-back, sustained run), each seen to fail on a damaged input; the top's
released LEF and Liberty views in `views/`, which `[[rebuilt]]` entries in its sign-off configuration
compare with every later build (they passed in the release run); the integration notes for a chip team
(`doc/integration.rst`), the specification's measured size, and the margin record (`runs/margin.rst`),
which names what limits each level and what to try next; the release run from an empty build folder;
CI in a clean clone.

sign-off's all_levels_cells (490,276) is not the placed count: it adds the logic cells of each level's
synthesised netlist, buffers and ties aside (16 x 29,533 for the tiles and 17,748 for the top, the
logic_cells figure of each level's sign-off report), where 573,642 counts the cells of the final
netlists.

### Open

No check fails and no pending row stands. What stays open at release 1.0:

- Weaknesses:
  - The route stage still leaves wire stubs on the north tiles' spine edge, since the router's cell
    grid meets that edge (22 on top-route-8); the ECO rips them up before routing, but a stub that the
    ECO's router made and met again within one run would stop it. `global_route -grid_origin` does not
    move the grid that the detailed router reads; a floorplan change would.
  - Setup margin at the top is +9.1 ps, limited by the command bus to pair 3 through small
    placement buffers, and flat setup over the hierarchy +2.3 ps, set by a delay cell (hold26334,
    HB4xp67) on wt_n_valid into tile 7's weight input: the ECO's input-setup mend judges a path at the
    tile's pin, where the tile's view leaves it over the mend's 50 ps bar (`runs/margin.rst`, review row
    P-5). Hold margin is +5.3 ps at the top and +2.3 ps in the tile and flat.
  - The final stage's own report reads the constraints before the parasitics (flow/final.tcl, which
    the tile shares), so its input paths read about 8 ps more setup and 11 ps less hold than sign-off
    gives: on top-route-10 it prints hold -3.51 ps where the same database reads +5.07 ps with the
    constraints read again, and sign-off +5.3 ps. The ECO reads them again after the parasitics since
    top-route-10.
  - Sign-off's mutants check counts mutant 28 as a survivor (29 of 30 caught, over the 85% bar): the
    top's draw is judged by the top bench alone, which may not reach inside the design, and no port
    shows the early write. The project's own clock gate bench fails on its change.
  - The top's hand-off Liberty gives its clk_core clock tree path a minimum above its maximum at SS (463.9
    against 323.8 ps). Cause: write_timing_model picks the sinks with the least and most latency counting
    a tile's own clock tree path from the tile's view, but writes only the latency up to the chosen
    sink's pin, so the maximum (a tile's clk_core pin) leaves out the 234 ps inside the tile. The
    integration notes tell the chip team to balance to the flat table; the view is not corrected. Its
    output arcs hold only the late table, so hold at the outputs reads optimistic; time it from the
    netlist and SPEF.
  - The tile draws 21.1 mW at TT in the workload's steady window (runs/sustained.rst), more than the
    15.3 mW at which sign-off measured its drop; scaled by power, its drop would be about 0.43% against
    its 0.5% share. The ir check has not been run at that power.
  - The tile's head_bank register drives the whole bank multiplexer, its tightest path; the top's
    placement regions pick their flops by name; the flat clock check counts the clock gates' own clock
    pins toward insertion but not skew (the record of top-route-9 gives their figures and the reason).
- What sign-off's checks leave out, as their notes in the release run say:
  - drc ran its deck on a sample of windows (36 of the tile's 104, 416 of the top's 2,080); markers
    in rules that stock blocks break too (14,531 in the tile, 330,594 in the top) are not judged.
  - lvs: ASAP7 has no LVS deck; the GDS's metal and vias were traced to the cells' pins and no device
    was extracted. At the top the tiles are traced to their pins, not checked inside.
  - rtl equivalence compares with scan_en = 0 only and leaves out the scan outputs; in the tile, 60 of
    17,494 compare points rest on 20,000 random cycles, not a proof.
  - power comes from activity without cell delays, so glitch power is left out; the top counts each
    tile at the 15.3 mW of the tile's own run. ir is static, with ideal supplies at the top's bump
    points and at the tile's M6 pins.
  - The top is timed with the tiles' Liberty views, not flat (the project's flat timing check covers
    that); one set of RC rules serves every corner; the shift mode is not searched for crossings;
    presetn and rst_core_n are timed by set_max_delay alone; crossings checks structure only (Gray
    coding, pulse widths and the data's stability are left to the bench); neither Liberty nor the SDC
    limits fanout; nets with a non-default rule are held to the LEF's spacing, not to their rule's.
- Release record:
  - The `--release` runs were started by hand beside make, not by `make signoff`.
  - Which record of the tile's global_route.odb differs between the working build and the release run
    was not traced: the instances, nets and route guides read the same from both, and the routed
    database is the same bytes.
- No locked limit was found to misstate the requirements.

## Using the repository

You need the installed tools of this machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` at run
time.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement, the targets check (and its failure on a damaged copy), `signoff run --early` on both levels, the four-state reset, spine bound and clock gate checks with their damaged inputs |
| `make tile` | the tile from RTL to GDS, LEF and SS, FF and TT Liberty |
| `make top` | the top from RTL through placement, clock tree, routing, route repair, the two-round ECO, fill and GDS, with the tile's views |
| `make signoff` | both levels from the checkout, `signoff run --record` at each level, `make handoff`, and every own check; fails unless both levels say SIGNOFF PASS, the hand-off writes its manifest and every own check passes |
| `make own-checks` | the project's own checks: targets of both levels, scan flush, four-state reset, flat timing and clock, SLVT share, spine bound, clock gate bench, view read-back, sustained run, and each on a damaged input |
| `make handoff` | `build/handoff/`: for the top and the tile, GDS (the top's with the tiles merged), LEF, SS, FF and TT Liberty with leakage, netlist, SPEF, the SDC of each mode, sign-off's power figures (`power.csv`) and `MANIFEST.tsv` with each file's checksum, run and commit; the views are read back in sta first |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
integration notes (`integration.rst`) and the review table (`design_review.rst`). Run records are in
`runs/`.

Build output goes to `build/`, which may be a link to a cache folder. A stage reruns when the content of
its inputs changes.
