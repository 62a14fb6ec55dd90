=====================================
Power and static drop at the workload
=====================================

Sign-off's power check used to measure the tile over its bench's whole ``cases`` run, reset and
configuration included, and the top counted each tile at that figure. The block draws more in use: a tile
takes 21.07 mW at TT in the steady window of the sustained 1-bit run (runs/power_corners.tcl, on
top-route-7), so the ir check at both levels had been run below the power of the block in use.

Fix
===

The tile bench has a run of its own, ``test=sustained``, that drives the tile as the top does in the
sustained 1-bit workload: 96 one-plane passes a vector, a plane issued and a weight beat taken in every
cycle, four activation beats a vector while the broadcast activation bus carries the other tiles' beats in
64 cycles of 96, and no junk on idle fields. It prints the window of 576 cycles from the second vector's
first result as ``FIGURE steady_from_ns`` and ``steady_to_ns``. The top bench's workload run prints the
window over which it measures the rate (vectors 1 to 6, 576 cycles) the same way. Each level's
``[power]`` names its run and the two figures, so power_mw and the ir check at both levels are measured
in that window, and the top counts each tile at the tile's own figure.

The layouts are unchanged: these are sign-off runs on the routed tile and on top-route-10.

Results
=======

Sign-off's power check at TT and its static drop, before (release-4) and after (the working build,
``signoff run signoff/lutmm_tile.toml`` and ``signoff run signoff/lutmm.toml --only power,ir``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - Tile power_mw
     - 15.30 (whole ``cases`` run)
     - 21.13 (96.327 to 576.711 ns)
     -
   * - Tile drop, VDD and VSS
     - 0.31% and 0.28% (2.14 and 1.96 mV)
     - 0.31% and 0.31% (2.20 and 2.19 mV)
     - 0.5%
   * - Top power_mw
     - 267.04
     - 367.27 (332.349 to 812.733 ns), tiles 338.07, the top's own cells 29.20
     -
   * - Top drop, VDD and VSS
     - 0.99% and 1.09% (6.95 and 7.62 mV)
     - 1.37% and 1.50% (9.61 and 10.51 mV)
     - 2.5%
   * - Sum of the levels, worst rail
     - 1.37%
     - 1.81%
     - 3%

The tile's worst drop rose by 3% while its power rose by 38%. How the extra power is spread over the
tile, and what the cells around the worst point draw, was not traced. No share moved, and the grids are
unchanged.

The project's own figures of the same window (``make integration-power`` on top-route-10, tile 0 at gate
level and the other tiles in RTL, one flat session a corner) agree with sign-off's at TT:

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro (mW)
     - One tile (mW)
     - The top's own cells (mW)
   * - SS
     - 306.7
     - 17.65
     - 24.21
   * - TT
     - 366.3
     - 21.07
     - 29.19
   * - FF
     - 481.8
     - 27.72
     - 38.25

runs/power_corners.csv holds these figures, written by ``make integration-power``. The hand-off folder's
power.csv gives sign-off's TT figures and these beside them.

Final report
============

flow/final.tcl now reads the functional constraints again after the parasitics, as the ECO stage does,
because each port's reference comes from the registers' mean clock arrival when the constraints are read.
The final stage's databases, netlists, DEF and GDS are the same bytes as before at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Final report, setup and hold (ps)
     - Sign-off, setup and hold (ps)
   * - tile
     - +9.53, +2.30
     - +9.532, +2.297
   * - top (top-route-10)
     - +9.07, +5.07 (it printed hold -3.51 before)
     - +9.068, +5.344

The top's final report reads hold 0.27 ps lower than sign-off. The report times both corners in one
session, where sign-off runs one session a corner; this was not traced further.
