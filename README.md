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
(top-route-6, written by `make runs/lutmm_final.png`). `runs/lutmm_tile_small.png` is a copy
scaled down by ImageMagick.

## Targets and results

The tile's figures come from its full `signoff run signoff/lutmm_tile.toml --record` on the frozen RTL
(**SIGNOFF PASS**, 27 checks). The top's come from the full `signoff run signoff/lutmm.toml --record`
of top-route-6 (**SIGNOFF PASS**, 29 checks; the layout built with the clock trunk of commit 9ad9925
and the ECO stage of commit 06b896b, checked at commit 06b896b) and the project's own checks on it
(`make own-checks` targets, run one by one on the same layout), unless a cell names another run. Figures are
in `runs/signoff.csv`, run records in `runs/`.

| target | limit | tile (routed) | top (routed) |
|---|---|---|---|
| clk_core | 1.2 GHz, 833.33 ps | setup +9.5 ps at SS | setup +22.3 ps, met at SS, TT and FF in both modes (signoff slack, 36 of 36) |
| hold, SS and FF with 5% OCV | 8 ps uncertainty | +2.3 ps | +5.9 ps, met in both modes at every corner |
| clock insertion, flat over the hierarchy | at most 595 ps at SS | 229.6 to 259.9 ps inside the tile | 482.5 to 557.2 ps, met (checks/flat_clock.tcl on sign-off's exports of both levels); top-route-2 had 654.7 ps |
| clock skew, flat over the hierarchy | within 100 ps | 30.2 ps | 74.7 ps at SS, 61.8 ps at FF, 66.4 ps at TT, met; top-route-2 had 112.5 ps |
| flat timing over the hierarchy (own script) | setup and hold met, no pin over its slew or capacitance limit | setup +9.5 ps, hold +2.3 ps | func SS setup +7.7 ps, func FF hold +2.3 ps, shift met at SS and FF, no pin over a limit: met; top-route-5 had -15.7 ps on 2 endpoints and 78 tile pins over 320 ps of slew |
| SLVT share | at most 28% of cells | 12.2% | 10.7% of the top's own cells, 12.1% over the hierarchy (checks/slvt_share.py) |
| static IR drop, from the bump map | 0.5% tile, 2.5% top | 0.31% | signoff ir passes at 266.1 mW (feed points in `signoff/lutmm.power.toml`) |
| tile utilization and outline | 54%, about 1:1.7 | 54.1%, 76.9 x 129.6 um (1:1.69) | |
| channels between tiles | at most 12 um | | 4.03 um, free of cells |
| scan chains | at most 500 flops, one clock | 13 chains of 416 to 423, flushed | 216 chains of 161 to 460 flops, all flushed in the final netlist (checks/scan_flush.py) |
| cells | about 450,000 in all (LANES = 6 is the allowed value nearest it) | 33,869 placed | 16 x 33,869 + 29,431 = 571,335 in the final netlists (the top's own cells counted by checks/slvt_share.py) |
| DRC, LVS, router violations | none | 0 beyond stock, pass, 0 | drc, lvs, routing and parasitics pass; the ECO's router ended with 185 markers of its own (top-route-5: 16), M3 shorts and cut spacing beside the grid's via stacks, which sign-off's fresh router check does not read |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS**; also under `--release` (28 checks) | **SIGNOFF PASS** (top-route-6, 29 checks); also under `--release` (30 checks) |
| reductions per cycle, sustained 1-bit run | at least 1.0 | | 1.0 (bench, RTL and gate level) |
| result latency | spine at most 5 cycles | | 15 cycles: input 4, tile 6, spine 5 |

## RTL freeze

The RTL is frozen at commit 311b496. The outlines at freeze, now bounds under `[[goal]]` in each
sign-off configuration:

| level | outline | area |
|---|---|---|
| tile | 76.896 x 129.600 um, from 54% utilization | 9,965.7 um2 |
| die (top) | 645.732 x 319.140 um | 206,078.9 um2 |

## Status

Closed: the specification, interface, integration notes and review table; the RTL of both levels at
full size (LANES = 6); both benches, with line and branch coverage and the mutant bars at both levels;
the tile from RTL to GDS, LEF and SS, FF and TT Liberty, signed off with every check; the top from RTL
through clock tree, routing, ECO, fill and GDS (`make top`), signed off with every check (top-route-6),
with flat timing (setup, hold, slew and capacitance) and flat clock insertion and skew over the
hierarchy met at SS, FF and TT; `make signoff`, `make handoff` and the
project's own checks (scan flush, four-state reset, flat timing, flat clock, SLVT share, spine bound),
each seen to fail on a damaged input; CI in a clean clone in 11 minutes.

Open, each listed in `signoff/pending` with its figure where it is a check:

- `make signoff` from a clean checkout: release-1 (commit 9984980, empty build folder) found that a
  clean build gave the top the placed tile's views, fixed in commit c36af82. release-2 (a fresh clone of
  c36af82 on release-1's build folder, whose tile stages make kept) ended with SIGNOFF PASS at both
  levels and "own checks: all passed", and rebuilt top-route-6 byte for byte (`runs/release.rst`). A
  run from an empty build folder at the newest commit, tile included, has not been made.
- The top's placement stage reads -44.0 ps of setup at SS (the detail_place report of the build that
  top-route-6 descends from; top-place-6 recorded -46.4 ps), short of the trial netlist's bar of about
  5% of the period (-42 ps). The worst paths are single long wires across a row (the sequencer's ready
  register to tile 15's wt_ready); they are met after the clock tree and at sign-off.
- Mutant 28 of the top's mutant draw (a table clock gate's inverted clock) survives: it moves one
  group's table writes half a cycle earlier, and no valid read meets a write of that bank within two
  edges, so it is not visible at the ports in functional use. It is listed, not answered.
- Weaknesses: the ECO stage's detailed route stops once on DRT-1231 at a tile pin in every run
  (g_tile[6]/cmd_act_data[3] on top-route-4 and top-route-5, g_tile[5]/core_reset on top-route-6) and
  passes after ripping up around the pin, which costs about 15 minutes; its router ends with markers of
  its own (185 on top-route-6) that sign-off's fresh router check does not read, and that were not
  traced further;
  the clock tree stage still gives the register trees' roots the tree builder's rule on every layer and
  builds the trunk in LVT, which the ECO stage changes; the tile's head_bank register drives the whole
  bank multiplexer, its tightest path; the top's placement regions pick their flops by name; the flat clock check counts the clock gates' own
  clock pins toward insertion but not skew (counted, the tile's skew reads 132.8 ps), which also
  explains most of the 160 ps that the tile flow's report_clock_skew printed; the flow's own drop
  analysis (`make top-ir`) leaves out the tiles' current, since their Liberty carries no power.

## Using the repository

You need the installed tools of this machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` at run time.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement, the targets check (and its failure on a damaged copy), `signoff run --early` on both levels, and the four-state reset and spine bound checks with their damaged inputs |
| `make tile` | the tile from RTL to GDS, LEF and SS, FF and TT Liberty |
| `make top` | the top from RTL through placement, clock tree, routing, ECO, fill and GDS, with the tile's views |
| `make signoff` | both levels from the checkout, `signoff run --record` at each level, and every own check; fails unless both levels say SIGNOFF PASS and every own check passes |
| `make own-checks` | the project's own checks: targets of both levels, scan flush, four-state reset, flat timing and clock, SLVT share, spine bound, and each on a damaged input |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, parasitics and constraints of each level in `build/handoff/`, with checksums |
| `make top-ir` | the flow's own static drop of the top from the bump map (a floor: the tiles' current is left out) |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
integration notes (`integration.rst`) and the review table (`design_review.rst`). Run records are in
`runs/`.

Build output goes to `build/`, which may be a link to a cache folder. A stage reruns when the content of
its inputs changes.
