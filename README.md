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
(top-route-7, written by `make runs/lutmm_final.png`). `runs/lutmm_tile_small.png` is a copy
scaled down by ImageMagick.

## Targets and results

The tile's figures come from its full `signoff run signoff/lutmm_tile.toml --record` on the frozen RTL
(**SIGNOFF PASS**, 27 checks). The top's come from the full `signoff run signoff/lutmm.toml --record`
of top-route-7 (**SIGNOFF PASS**, 29 checks; the layout built by the flow of commit 16a8ff9 and
checked at that commit) and the project's own checks on it
(`make own-checks` targets, run one by one on the same layout), unless a cell names another run. Figures are
in `runs/signoff.csv`, run records in `runs/`.

| target | limit | tile (routed) | top (routed) |
|---|---|---|---|
| clk_core | 1.2 GHz, 833.33 ps | setup +9.5 ps at SS | setup +10.2 ps, met at SS, TT and FF in both modes (signoff slack, 36 of 36); top-route-6 had +22.3 ps |
| hold, SS and FF with 5% OCV | 8 ps uncertainty | +2.3 ps | +5.4 ps, met in both modes at every corner |
| clock insertion, flat over the hierarchy | at most 595 ps at SS | 229.6 to 259.9 ps inside the tile | 482.6 to 567.8 ps, met (checks/flat_clock.tcl on sign-off's exports of both levels); top-route-6 had 482.5 to 557.2 ps, top-route-2 654.7 ps |
| clock skew, flat over the hierarchy | within 100 ps | 30.2 ps | 85.2 ps at SS, 73.4 ps at FF, 77.4 ps at TT, met; top-route-6 had 74.7, 61.8 and 66.4 ps, top-route-2 112.5 ps at SS |
| flat timing over the hierarchy (own script) | setup and hold met, no pin over its slew or capacitance limit | setup +9.5 ps, hold +2.3 ps | func SS setup +7.2 ps, func FF hold +2.3 ps, shift met at SS and FF, no pin over a limit: met; before the eco_input stage, top-route-7 had -16.5 ps on 3 endpoints |
| SLVT share | at most 28% of cells | 12.2% | 10.3% of the top's own cells, 12.1% over the hierarchy (checks/slvt_share.py) |
| static IR drop, from the bump map | 0.5% tile, 2.5% top | 0.31% | signoff ir passes at 267.1 mW (feed points in `signoff/lutmm.power.toml`) |
| tile utilization and outline | 54%, about 1:1.7 | 54.1%, 76.9 x 129.6 um (1:1.69) | |
| channels between tiles | at most 12 um | | 4.03 um, free of cells |
| scan chains | at most 500 flops, one clock | 13 chains of 416 to 423, flushed | 216 chains of 161 to 460 flops, all flushed in the final netlist (checks/scan_flush.py) |
| cells | about 450,000 in all (LANES = 6 is the allowed value nearest it) | 33,869 placed | 16 x 33,869 + 31,998 = 573,902 in the final netlists (the top's own cells counted by checks/slvt_share.py) |
| DRC, LVS, router violations | none | 0 beyond stock, pass, 0 | drc, lvs, routing and parasitics pass; the routers of the ECO and eco_input stages ended with 0 markers (top-route-6's ECO: 185, none of whose shorts has both nets' metal at it) |
| sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS**; also under `--release` (28 checks) | **SIGNOFF PASS** (top-route-7, 29 checks); also under `--release` (30 checks) |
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
through placement, clock tree, routing, ECO, a second input-path round (eco_input), fill and GDS
(`make top`), signed off with every check (top-route-7), with flat timing (setup, hold, slew and
capacitance) and flat clock insertion and skew over the hierarchy met at SS, FF and TT; the top's
placement at -39.8 ps of setup at SS (top-place-7), within the trial netlist's bar of about 5% of the
period (-42 ps); `make signoff`, `make handoff` and the project's own checks (scan flush, four-state
reset, flat timing, flat clock, SLVT share, spine bound), each seen to fail on a damaged input; CI in a
clean clone in 11 minutes.

Open, each listed in `signoff/pending` with its figure where it is a check:

- `make signoff` from a clean checkout at the newest commit has not been run whole. release-2 (a fresh
  clone of c36af82 on release-1's build folder) ended with SIGNOFF PASS at both levels and "own checks:
  all passed" and rebuilt top-route-6 byte for byte. For top-route-7, release-3 rebuilt the top from
  the placement stage on in a fresh clone on that folder (commit ba7ddae through the ECO, then
  16a8ff9), and every database, the GDS, netlist and views came out byte for byte those of the working
  build (`runs/release.rst`); it did not run sign-off or the own checks. No run from an
  empty build folder has been made at a commit after 9984980.
- Mutant 28 of the top's mutant draw (a table clock gate's inverted clock) survives: it moves one
  group's table writes half a cycle earlier, and no valid read meets a write of that bank within two
  edges, so it is not visible at the ports in functional use. It is listed, not answered.
- Weaknesses: the ECO stage times the nets that it adds (hold and clock slew buffers) without
  parasitics until they are routed (review row P-6), so its hold repair reads re-clocked registers'
  hold as better than it is and its input-setup mend can miss paths; the eco_input stage and the final
  stage's extraction catch what it misses, at the cost of a second detailed route (about 25 minutes on
  top-route-7); the eco_input stage holds copies of the ECO stage's routing procedures; the ECO
  stage's detailed route stopped once on DRT-1231 at a tile pin in top-route-4 to top-route-6 and passed
  after ripping up around the pin (not in top-route-7); top-route-6's ECO router ended with 185 markers
  of its own that sign-off's router check does not read: none of its 74 shorts has metal of both its
  nets at the marker in the final database, and why the router reported them was not found;
  the clock tree stage still gives the register trees' roots the tree builder's rule on every layer and
  builds the trunk in LVT, which the ECO stage changes; the tile's head_bank register drives the whole
  bank multiplexer, its tightest path; the top's placement regions pick their flops by name; the flat
  clock check counts the clock gates' own clock pins toward insertion but not skew (counted, the tile's
  skew reads 132.8 ps), which also explains most of the 160 ps that the tile flow's report_clock_skew
  printed; the flow's own drop analysis (`make top-ir`) leaves out the tiles' current, since their
  Liberty carries no power.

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
| `make top` | the top from RTL through placement, clock tree, routing, ECO, the eco_input round, fill and GDS, with the tile's views |
| `make signoff` | both levels from the checkout, `signoff run --record` at each level, and every own check; fails unless both levels say SIGNOFF PASS and every own check passes |
| `make own-checks` | the project's own checks: targets of both levels, scan flush, four-state reset, flat timing and clock, SLVT share, spine bound, and each on a damaged input |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, parasitics and constraints of each level in `build/handoff/`, with checksums |
| `make top-ir` | the flow's own static drop of the top from the bump map (a floor: the tiles' current is left out) |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
integration notes (`integration.rst`) and the review table (`design_review.rst`). Run records are in
`runs/`.

Build output goes to `build/`, which may be a link to a cache folder. A stage reruns when the content of
its inputs changes.
