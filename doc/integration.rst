=================================
Coaming-LUTMM integration notes
=================================

The chip carries eight Coaming-LUTMM macros, one beside each HBM3E stack's weight staging buffers. Each
macro is |block_outline| and holds |block_cells| placed cells. Its weight pins lie on the north and south
edges over the tiles that use them, its activation and APB pins on the west edge, its result port on the
east edge and its clock pin at the southwest corner. These notes give what you must provide around the
macro: placement, routing, supplies, clocks, timing at the pins, resets, the accumulation buffer, the
software sequence that loads a configuration, scan, and the spare cells. The ports and registers themselves are specified
in the Coaming-LUTMM interface specification.

Figures below name the run or script that made them. The signed-off top is top-14: top-13, laid out
from synthesis on the current RTL with the floorplan, pins and power grid of top-route-7 (its LEF abstract
is the same bytes as release 1.2's), with delay cells ahead of the tiles' input pins. Figures measured on
top-route-7 or top-route-10 that depend only on those stand as they were; the clock insertion and the
port timing are top-14's where they say so.

.. include:: spec.rst
   :start-after: .. figures begin
   :end-before: .. figures end

Throughput
==========

Each tile computes LANES = 6 output columns, so a pass covers 512 K elements for six columns, against the
eight columns first planned. With B-bit weights the macro finishes a pass every B cycles. The sustained
1-bit run delivers one result per cycle at RTL and at gate level (see Demonstrations), so the figures
below hold at full rate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure at 1.2 GHz
     - Planned, LANES = 8
     - Built, LANES = 6
   * - Columns a pass
     - 8
     - 6
   * - Weight plane bits taken a cycle, both rows
     - 4,096 (half the stack's data)
     - 3,072 (three eighths)
   * - Multiply-accumulates a cycle at B = 1
     - 4,096
     - 3,072
   * - Multiply-accumulates a second at B = 1, one macro
     - 4.92 x 10^12
     - 3.69 x 10^12
   * - The same at B = 4
     - 1.23 x 10^12
     - 0.92 x 10^12
   * - Eight macros at B = 1
     - 39.3 x 10^12
     - 29.5 x 10^12
   * - Result port
     - 256 bits
     - 192 bits

If your schedule assumed eight columns a pass, send three quarters of the columns a macro per pass and
plan a third more passes for the same matrix. The weight rows narrow with LANES (wt_n_plane is 1,536
bits), so each macro takes three eighths of its stack's data as weight planes, where the plan took half.

Outline and pins
================

The macro is a rectangle of |block_outline| with its origin at the southwest corner. Place the weight
staging buffers against the north and south edges, because the weight budget of 330 ps assumes that they
are adjacent. Keep the west edge close to the activation source and the APB bridge, and the east edge
close to the accumulation buffer.

Pins by edge and layer, from the top's abstract of top-route-7 (runs/pin_map.py on lutmm.lef). Every
signal pin is a 0.2 µm long shape on a routing track at the die edge, 0.024 µm wide on M4 and M5 and
0.032 µm wide on M7. Along an edge, x runs east and y runs north from the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 10 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (µm)
   * - north
     - M5
     - wt_n_plane, wt_n_scale and wt_n_zero, each tile's slice over its tile; wt_n_valid over the row's
       middle; wt_n_ready over tile 0; scan_in and scan_out of tiles 0 to 7 over their tiles
     - 2,322
     - x 2.352 to 643.320
   * - south
     - M5
     - the same for the south row (wt_s_*, tiles 8 to 15)
     - 2,322
     - x 2.352 to 643.320
   * - west
     - M4
     - from north to south: pclk, presetn, the APB signals, act_data, act_ready, act_valid,
       rst_core_n, scan_en, scan_in[215:208] and scan_out[215:208]
     - 174
     - y 134.592 to 184.536
   * - east
     - M4
     - from north to south: res_credit, res_valid, then res_data[191] down to res_data[0]
     - 194
     - y 134.592 to 184.584
   * - southwest corner
     - M7
     - clk_core, at x = 0.512 µm on the south edge
     - 1
     - x 0.512 to 0.544

The west and east pins lie within the spine's span (y = 134.46 to 184.68 µm), between the tile rows. On
the north and south edges the pins of tile c lie over or under that tile, whose left edge is at
x = 1.152 + 80.928 c µm, so a weight bit needs no wire along the edge inside the macro. The north row
is placed R0 and the south row mirrored about the x axis.

Layers
======

The tiles route signals on M1 to M6 and the top on M1 to M7. The supply uses M1 and M2 (cell rails), M5
and M6 (the tiles' straps) and M7 to M9 (the top's mesh). The abstract obstructs M1 to M9 over the whole
outline, so route no chip signal across the macro on any of these layers. Only the bump layer above M9
may cross it, and the bumps that feed the macro sit there.

Use of each layer inside the macro, with the top's own signal wire of top-route-7 (sign-off's figures and
the final DEF):

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - Layer
     - Use
     - Top's signal wire
   * - M1
     - cell rails and pins
     - 0
   * - M2
     - cell rails, short signal wires
     - 168.5 mm
   * - M3 to M5
     - signals of the tiles and the spine; the west and east pins on M4, the north and south pins on M5;
       the tiles' straps on M5
     - 72.4, 102.7 and 73.0 mm
   * - M6
     - the clock trunk along the spine (2.3 mm) and some long signals; the tiles' straps and supply pins
     - 4.2 mm
   * - M7
     - the clock's rise from the pin to the spine and parts of the register trees; supply straps every
       10.8 µm, joined to the tiles' M6 pins
     - 1.3 mm
   * - M8, M9
     - the top's supply mesh over the whole macro, 1.6 µm straps at a 10.8 µm pitch; the VDD and VSS
       pins of the abstract are its 59 VDD and 60 VSS straps on M9
     - 0

Clocks
======

clk_core enters at the southwest corner, beside the clock generator. Inside the macro, a trunk rises on M7
to the spine and runs east on M6 to the sixteen tiles, and its insertion delay to every register of the
macro, tiles included, is at most 595 ps at SS with at most 100 ps of skew. The macro is one sink of your
tree. The port budgets below count from the mean clock arrival at the macro's own registers outside the
tiles, which hold every register on a port path, so balance to that mean: deliver the edge to the
macro's clk_core pin earlier than to the engines' own registers by it, at the corner that you balance,
and budget the spread around it as skew between the macro and its neighbours. The mean over every
register, tiles included, lies about 31 ps later at SS; balancing to that one instead takes those
picoseconds from every input budget and gives them to the outputs.

Insertion delay from the clk_core and pclk pins to the register clock pins, over the flat hierarchy of
top-14 with its extracted parasitics (the project's flat clock check, checks/flat_clock.tcl, one
session a corner; the means by runs/clock_insertion.py from the same sessions' per-pin tables):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock pins
     - SS, 0.63 V, 100 C
     - TT
     - FF
     - Pins
   * - clk_core, every register, min to max
     - 469.4 to 563.2 ps
     - 380.4 to 459.8 ps
     - 332.2 to 403.1 ps
     - 91,898
   * - clk_core, every register, mean
     - 535.3 ps
     - 433.7 ps
     - 378.0 ps
     -
   * - clk_core, every register, skew
     - 93.8 ps
     - 79.4 ps
     - 70.9 ps
     -
   * - clk_core, registers outside the tiles, min to max
     - 469.4 to 523.8 ps
     - 380.4 to 422.8 ps
     - 332.2 to 367.1 ps
     - 3,258
   * - clk_core, registers outside the tiles, mean (the budgets' reference)
     - 504.2 ps
     - 406.2 ps
     - 352.4 ps
     -
   * - pclk, every register, min to max
     - 79.7 to 86.6 ps
     - 57.2 to 63.7 ps
     - 44.9 to 51.3 ps
     - 171

The hand-off Liberty views carry the same insertion as clock tree path arcs on clk_core and pclk,
counted from the pin rather than from the driver's input (see Timing views).

pclk enters on the west edge at y = 184.5 µm. It runs at 200 MHz and is asynchronous to clk_core, so
its tree needs no balance with clk_core. In the shift mode both clocks run at 100 MHz. The figures
assume a BUFx4_ASAP7_75t_R driving each clock pin, as the constraints give.

Port timing budgets
===================

Each budget is the external delay that the macro allows, counted from the mean arrival of the clock at the
macro's own registers outside the tiles (the table above; sign-off takes the same mean, with the tiles as
macros). For an input it is the latest arrival of your signal at the pin after the clock
edge, and for an output the time that your logic needs after the pin before the next edge. The minimum
external delay is 0 for every port, for hold. The macro assumes a BUFx4_ASAP7_75t_R driver on every input
and a load of 5 fF on every output; a stronger driver or a lighter load only helps. Time your side with
the macro's hand-off Liberty views (see Timing views).

.. list-table::
   :header-rows: 1
   :widths: 38 12 16 16 18

   * - Ports
     - Clock
     - Input (func)
     - Output (func)
     - Shift mode
   * - wt_n_*, wt_s_*
     - clk_core
     - 330 ps
     - 330 ps
     - 3.0 ns
   * - act_valid, act_data, act_ready
     - clk_core
     - 420 ps
     - 420 ps
     - 3.0 ns
   * - res_valid, res_data, res_credit
     - clk_core
     - 375 ps
     - 375 ps
     - 3.0 ns
   * - paddr, psel, penable, pwrite, pwdata, pstrb, pprot, prdata, pready, pslverr
     - pclk
     - 2.0 ns
     - 2.0 ns
     - 3.0 ns
   * - scan_in, scan_out
     - clk_core (chain 215 on pclk)
     - 400 ps
     - 400 ps
     - 3.0 ns
   * - scan_en
     - clk_core and pclk
     - held at 0
     - held at 0
     - 3.0 ns

Sign-off of top-14, with these budgets as the ports' input and output delays, met timing at SS, TT and
FF in both modes with 5% OCV (func setup +27.3 ps, hold +5.6 ps). The mean clock arrival at the
macro's registers outside the tiles was 505.5 ps at SS, 407.2 ps at TT and 353.2 ps at FF for clk_core,
and 82.3, 60.0 and 47.9 ps for pclk (sign-off's port skew check, midway between early and late
arrival). The project's flat timing of both levels' final netlists, with the budgets counted from the
same mean, gives func setup +13.3 ps at SS (inside a tile) and hold +1.5 ps at FF (top-14). scan_en is held at 0 in the functional mode and has no budget there. In shift it is timed
to every scan-enable and clock gate SE pin: the top met its 3.0 ns with +4.02 ns of setup at SS (top-14)
and the tile its 3.5 ns with +4.38 ns (tile-13). rst_core_n and presetn are asynchronous and have no
budget. Drive each from a glitch-free source.

Timing views
============

The hand-off folder holds two Liberty views of the macro at each corner: a late view (lutmm_ss.lib,
lutmm_tt.lib, lutmm_ff.lib) and an early view (lutmm_ss_early.lib and so on). In the session of a corner,
read the late view for the maximum delays and the early view for the minimum delays::

    read_liberty -max lutmm_ss.lib
    read_liberty -min lutmm_ss_early.lib

Both views hold the same pins, pin capacitances, setup and hold constraints and clock tree paths. They
differ only in the clock-to-output arcs, which are the latest arrival at each output in the late view,
for your setup checks, and the earliest in the early view, for your hold checks. A late view read alone
serves both sides and makes your hold checks at the macro's outputs optimistic by the difference: at
SS in top-13's views, 22 to 27 ps on the result port, up to 37 ps on wt_n_ready and up to 68 ps on
act_ready.

flow/lutmm/flat_views.tcl writes the views from flat timing of both levels' final netlists with each
level's extracted parasitics, one sta session a corner (``make top-views``). The boundary is the
budgets' own: a BUFx4_ASAP7_75t_R drives every input, clocks included, and 5 fF loads every output.
Each clock starts at its pin and is propagated, the two clocks are asynchronous, and scan_en is left
free, so the scan paths have arcs too. The timer's own early and late delay calculation is used, with no
derate and no clock uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Arc
     - Pins
     - Value
   * - setup_rising, hold_rising
     - every input that reaches a register
     - scalars for a rising and a falling input, against the clock of the registers that the input
       reaches; the setup against the earliest arrival of that clock, the hold against the latest
   * - rising_edge
     - every output
     - clock pin to output, tables over the external load from 1.44 to 92.16 fF with 5 fF as one of
       the points, each point timed flat; the output's own net is in the tables, so its pin has no
       capacitance
   * - min_clock_tree_path, max_clock_tree_path
     - clk_core, pclk
     - the least and the greatest insertion from the pin to a register clock pin

An input pin's capacitance is its net's, with the kit's rise and fall range. The APB inputs that no
register reads (pprot, pstrb[3:2] and pwdata[31:16]) have no arcs.

Derates
-------

The views carry no derate. Your timer derates the macro's arcs like those of any cell: a cell-delay
derate scales its clock-to-output arcs, and its setup and hold constraints, being timing checks, stay as
written unless you derate checks. So the derates inside the macro are left out of its inputs' setup and
hold: with 5% on the macro's own delays, an input's hold constraint grows by about 5% of the clock
insertion to the register that it reaches (about 17 to 20 ps at FF) and its setup constraint by about
the same at the other end of the clock's delay. Keep that margin on your hold paths into the macro. The
project's sign-off of the macro times its sixteen tiles through views of the same kind under the top's 5%
derates; flat timing over the hierarchy, with the derates inside the tiles, read hold 13.4 ps under the
top's figure at a tile pin (top-13, scan_in[143] into g_tile[11] at FF), so the top's flow keeps 20 ps of
hold at every tile input pin.

Clock tree paths
----------------

A clock tree path arc gives the insertion from the clock pin to the register clock pins of the macro,
tiles included, midway between the early and the late arrival of each. Clock gates are not counted.
checks/flat_clock.tcl measures the same arrivals from the clock's ideal edge at the input of the
BUFx4_ASAP7_75t_R that drives the pin, so its figures (see Clocks) are the arcs plus that driver's delay
into the pin. Its 5% derates move the midpoint by at most 0.5 ps. For a rising edge of clk_core:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rising edge of clk_core
     - SS
     - TT
     - FF
   * - Clock tree path arcs, min to max
     - 473.7 to 562.2 ps
     - 378.9 to 459.3 ps
     - 326.3 to 402.8 ps
   * - Driver's delay into the pin
     - 5.3 ps
     - 3.7 ps
     - 3.0 ps
   * - Both, from the driver's input
     - 479.0 to 567.5 ps
     - 382.5 to 463.0 ps
     - 329.3 to 405.7 ps
   * - checks/flat_clock.tcl
     - 479.4 to 568.0 ps
     - 382.8 to 463.4 ps
     - 329.6 to 406.1 ps

pclk's arcs read 73.0 to 78.3 ps at SS, 53.2 to 58.3 ps at TT and 42.2 to 47.3 ps at FF.

Checking the views
------------------

checks/view_check.tcl (``make check-views-top``) instantiates the views in a wrapper, reads them in sta
as the chip would, late with -max and early with -min, and times every pin under the same boundary.
Each figure counts from the clock's ideal edge at the driver's input, so both sides include the
driver's delay into their own pin: the input setup and hold constraints, the output's early and late
arrival at each of the seven loads of the output tables (1.44 to 92.16 fF), and each clock's least and
greatest insertion (for the views, their clock tree path arc plus the driver's delay). The flat figures
at each load come from a fresh flat session of flow/lutmm/flat_views.tcl with that load on every output
(build/checks_views/lutmm_load_<load>/), so that no figure rests on a reduced parasitic model kept from
another load. At 5 fF that session's figures are the same bytes as those written beside the views, so
there the check shows that the views were written and read back as timed, not a second timing. The
views of release 1.1 fail away from 5 fF (``make check-views-load-damaged``): at SS, prdata[0]'s late
arrival at 11.52 fF read 4.2 ps early, and the 1.44 and 2.88 fF points repeated the 5 fF value. The check fails where a view
is optimistic by more than 2 ps or differs by more than 5 ps either way, and lists the pins by class
with their worst difference. In the table below, a limit of -2 / +5 ps allows 2 ps on the optimistic
side, which for a setup constraint or a late arrival is the smaller value, and 5 ps on the other.

On the working build of top-route-10 the views pass at SS, TT and FF. Every difference is within 0.7 ps,
from the driver's delay into a lumped pin capacitance against the extracted net. The views of release
1.0 fail at every corner (``make check-views-damaged``), with 15,196 of 19,966 figures over the limits at
SS:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst difference, view minus flat, SS
     - Release 1.0
     - These views
     - Limit
   * - clk_core max clock tree path, rising
     - -238.1 ps
     - -0.3 ps
     - -2 / +5 ps
   * - clk_core min clock tree path, rising
     - -9.4 ps
     - -0.3 ps
     - -5 / +2 ps
   * - result outputs, early
     - +36.2 ps
     - -0.3 ps
     - -5 / +2 ps
   * - result outputs, late
     - +11.1 ps
     - -0.3 ps
     - -2 / +5 ps
   * - weight inputs, hold
     - +13.8 ps
     - -0.2 ps
     - -2 / +5 ps
   * - weight inputs, setup
     - -8.1 ps
     - +0.3 ps
     - -2 / +5 ps

The tile's own views (lutmm_tile in the hand-off folder), which the project's sign-off of the macro
reads for the sixteen tiles, come from flat timing too: flow/lutmm_tile/timing_views.tcl times the
tile's final netlist with its extracted parasitics, one sta session a corner (``make tile-views``). The
sign-off configuration takes one Liberty file a corner for a block, so each file holds both sides. Each
output has a late and an early rising_edge arc; the early one carries sdf_cond "early", since the timer
merges a second timing group with the same pins, type and conditions into the first, which left both
arcs with the first group's tables. With the mark it keeps both, and takes the larger arrival in late
analysis and the smaller in early analysis. Each input has setup and hold constraints. The arcs are
tables over the clock pin's slew, the data pin's slew and the output load:

* the clock pin is driven in turn by BUFx2, BUFx3, BUFx4, BUFx8, BUFx12 and BUFx24 (_R), and its index
  is the slew that each gives into the pin's capacitance alone, as a timer that reads the view sees it.
  Every figure is taken less that driver's delay into the pin. An ideal ramp at the pin of the same
  slew clocked the tile's first buffer about 5 ps later than a driver did, so the clock is not
  characterized with ramps;
* the data pins take ramps of 2 to 128 ps, where a ramp and a driver agree within 0.2 ps;
* the loads run from 1.44 to 92.16 fF, and the parasitics are read again for each load, since the timer
  keeps an output net's reduced model from the first load that it timed (a later set_load moved
  clock-to-output by up to 2 ps);
* the clock tree paths are scalars behind the budgets' BUFx4.

``make check-views-tile`` compares them with flat timing of the tile under sign-off's own parasitics,
behind the budgets' driver and at their load. On the working build of top-route-10 every figure agrees
within 0.7 ps at SS, TT and FF. ``make check-views-tile-damaged`` shows the check failing at SS and FF on
the model writer's views of the same tile (build/lutmm_tile_abstract, flow/lutmm/tile_views.tcl): 1,339
and 507 figures over the limits, among them early clock-to-output up to 23 ps late at SS.

The macro's own flow, placement to ECO, still times the tiles with those model writer's views, which
hold late clock-to-output arcs only. Its layout is that of release 1.1; only sign-off and the hand-off
read the flat views.

Power
=====

The macro has one VDD and one VSS supply: 0.7 V at TT, 0.63 V at SS and 0.77 V at FF in the kit's
corners. Its grid assumes this bump map, and its IR-drop result holds only for it:

* a VDD bump at (25 + 50i, 25 + 50j) µm and a VSS bump at (50 + 50i, 50 + 50j) µm, so one of each every
  50 µm over the whole macro, 78 VDD and 72 VSS bumps,
* each bump on a 16 µm pad,
* each pad feeding the macro's M9 straps of its net under its footprint, at three points along each
  strap, 378 VDD and 360 VSS feed points in all.

flow/lutmm/bumps.tcl derives the feed points from the top's grid, and signoff/lutmm.power.toml lists
them for sign-off. If your bump pitch, pad size or supply pairing differs, run the macro's IR check again
with your feed points.

Static IR drop is at most 3% per rail from the bump to any cell. Because the drops of the levels add, the
macro shares it out as below, and the chip's own drop above the bumps is not part of it. Sign-off measures
both levels in the steady window of the sustained 1-bit run (B = 1, one result per cycle), which is what
the macro draws in use: the tile with its bench's sustained run (21.13 mW at TT), and the top with its
bench's workload run, counting each tile at the tile's figure (367.3 mW at TT).

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Level
     - Share
     - Measured
   * - top (bump to a tile's M6 pins and the spine's cells)
     - 2.5%
     - 1.50% on VSS, 1.37% on VDD, at sign-off's 367.3 mW
   * - tile (M6 pin to a cell)
     - 0.5%
     - 0.31% on VDD and on VSS, at sign-off's 21.13 mW
   * - total
     - 3%
     - at most 1.81%

Power in the same window, for the whole macro:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Corner
     - Sign-off, TT
     - SS, 0.63 V, 100 C
     - TT, 0.7 V, 25 C
     - FF, 0.77 V, 0 C
   * - Macro
     - 367.3 mW
     - 306.7 mW
     - 366.3 mW
     - 481.8 mW
   * - One tile
     - 21.13 mW
     - 17.65 mW
     - 21.07 mW
     - 27.72 mW
   * - The top's own cells
     - 29.20 mW
     - 24.21 mW
     - 29.19 mW
     - 38.25 mW
   * - Leakage of the macro, included above
     - 
     - 10.4 mW
     - 1.5 mW
     - 0.9 mW

The sign-off column and the drops above come from sign-off's power and ir checks of the routed tile and of
top-route-10 (runs/workload_power.rst). The other columns come from runs/power_corners.tcl, one flat timing
session a corner on the final netlists of top-route-10 and their extracted parasitics, with the activity of
the top bench's steady window (checks/sustained_run.py with --saif, ``make integration-power``, which
writes runs/power_corners.csv). In that simulation tile 0 ran at gate level and the other fifteen tiles in
RTL, so every tile counts at tile 0's power, which makes the macro's figure an estimate. Sign-off's tile
figure comes from the tile bench, which drives the tile as the top does in that run. Neither counts glitch
power, the clock wiring of your tree, the port drivers or the accumulation buffer. The hand-off folder's
power.csv gives both sets of figures with the run that made each.

A tile at 21.13 mW draws about 2.1 W/mm² over its die, more than the 1.4 W/mm² for which the grid was
planned, and its drops above are measured at that density.

Resets
======

Both resets are asserted asynchronously and released synchronously inside the macro. Keep the clocks
running through them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - rst_core_n
     - 4 clk_core cycles
     - clears all traffic, counters, CREDIT_ERR and RESULTS, and sets the core's configuration to B = 1,
       P = 1 and a credit limit of 0. The APB registers keep their values.
   * - presetn
     - 4 pclk cycles, with clk_core running
     - sets the APB registers to their reset values and withdraws a pending LOAD or CLEAR_ERR. Traffic and
       the core's configuration continue.

At power-up, assert both resets, hold each for its minimum length and release them in any order. The
readies rise at clk_core edge |core_release| after rst_core_n rises, and pready at pclk edge
|apb_release| after presetn rises. From the first edge after a reset falls until then, no port accepts a
transfer.

After every core reset, the macro counts activation beats and passes from zero, so restart your weight
and activation sources at the first beat of a vector and the first plane of a pass. Reset the
accumulation buffer with the same reset. The core's configuration is back at B = 1, P = 1 and a credit
limit of 0, which issues nothing, so load the configuration again before you send traffic.

An APB reset alone does not disturb traffic. If a LOAD was pending, the core holds either the old or the
new configuration, so write the registers and LOAD again if you need to be sure.

Accumulation buffer
===================

The buffer that receives the results must meet these rules:

* It takes every result on the cycle that res_valid is 1, because the result port has no ready.
* It returns one credit on res_credit for each entry that it frees, at most one per cycle.
* It is reset with rst_core_n, and returns no credit for a result delivered before or during a core
  reset. A credit that the macro does not expect is dropped and sets STATUS.CREDIT_ERR.
* Its number of entries is at least the credit limit that you load.

For one result per cycle at B = 1 the credit limit, and so the buffer, must cover the credit round trip of
|credit_trip|. D is the number of cycles from the edge at which the buffer first samples a result to the
edge at which it presents that result's credit, 0 when it raises res_credit in the same cycle. At B bits
the round trip is 16 + B + D cycles, and full rate needs CREDITS >= 1 + (16 + D) / B, rounded up.

Loading a configuration
=======================

Software loads B, P and the credit limit in this order:

1. Write BITS, PASSES and CREDITS. Each write with a value out of range fails with PSLVERR and changes
   nothing.
2. Let the macro reach a vector boundary. Send every beat of the vector in progress, and no beat of a
   vector that needs the new values. Let the accumulation buffer return its credits.
3. Write 1 to CONTROL.LOAD with pstrb[0] = 1. The write fails with PSLVERR if a load is still pending.
4. Read STATUS until LOAD_PENDING is 0. The load happens once the sequencer is idle. When the sequencer
   is already idle, LOAD_PENDING falls at pclk edge W + |load_time| (W + 7 at the latest), where W is
   the edge that completes the LOAD write.
5. Only then send the first activation beat and the first weight beat of a vector that uses the new
   configuration.

Beats that you send between steps 3 and 4 may run under either configuration, so the order of steps 4 and
5 is what keeps a vector on one configuration. Full rate at B = 1 also needs at least |p_min| passes per
vector. To clear a credit error, write 1 to CONTROL.CLEAR_ERR, read STATUS until CLEAR_PENDING is 0, and
read CREDIT_ERR again. CLEAR_PENDING falls at pclk edge W + |load_time| (W + 7 at the latest) after a
CLEAR_ERR write that completes at W, whether or not passes run. RESULTS counts the results delivered since the last core reset
and wraps at 2^32. It counts each result two clk_core cycles after its res_valid, which no read can see.

Scan
====

Hold scan_en at 0 in functional use. To shift, set scan_en to 1 and run both clocks at 100 MHz, with every
port timed to 3.0 ns. The macro has 216 chains of at most 460 flops, so a full load or unload takes 460
shift cycles, 4.6 µs. Chain lengths and polarity below are those that the project's scan flush check
(checks/scan_flush.py) traced and shifted through the final netlists of top-route-7.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 14 12 12

   * - Chains
     - Ports
     - Edge
     - Clock
     - Flops
     - Out against in
   * - tile t, chains 0 to 11
     - scan_in[13t + c], scan_out[13t + c]
     - north (t < 8), south
     - clk_core
     - 423 each
     - inverted
   * - tile t, chain 12
     - scan_in[13t + 12], scan_out[13t + 12]
     - north (t < 8), south
     - clk_core
     - 416 each
     - true
   * - top, 208 to 213
     - scan_in[208 +: 6], scan_out[208 +: 6]
     - west
     - clk_core
     - 460 each
     - true
   * - top, 214
     - scan_in[214], scan_out[214]
     - west
     - clk_core
     - 456
     - true
   * - top, 215
     - scan_in[215], scan_out[215]
     - west
     - pclk
     - 161
     - inverted

The four asynchronous-reset flops of the top's reset synchronizers are on no chain, since the kit's
asynchronous-reset flop has no scan input. Every chain holds flops of one clock only: the tile chains and
the top's chains 208 to 214 shift on clk_core, and chain 215 on pclk.

Spare cells
===========

Both levels carry clusters of spare cells for metal-only fixes. They are placed from the place stage of
the flow on, so the layouts of release 1.1 have none. Every cluster holds the same 23 LVT cells.

.. list-table::
   :header-rows: 1
   :widths: 70 10 20

   * - Cells
     - Each
     - Kinds in the names
   * - INVx2, BUFx2, NAND2x1, NOR2x1, DFFHQNx1
     - 2
     - inverter, buffer, nand2, nor2, flop
   * - BUFx4, NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1 (for a
       2:1 multiplexer), DFFASRHQNx1
     - 1
     - buffer_strong, nand3, nor3, aoi21, oai21, aoi22, oai22, xor2, xnor2, mux2, flop_reset
   * - TIELOx1, TIEHIx1, which tie the other cells' inputs
     - 1
     - tie_low, tie_high

.. list-table::
   :header-rows: 1
   :widths: 10 12 58 20

   * - Level
     - Clusters
     - Placed beside
     - Reach
   * - tile
     - 16 (368 cells)
     - the weight pins (3), the lane heads (2), the table (4), the lane back ends (3), the table builder,
       the activation pins, the spine edge's result pins (2)
     - every logic cell within 40 µm of a cluster
   * - top
     - 15 (345 cells)
     - the sequencer, the APB registers, the configuration crossing, the distributor, the spine stage
       and the command stage of each column pair, the two half sums, the result port
     - every cell of the spine within 120 µm of a cluster

Reach is the Manhattan distance from a cell's centre to the centre of the cluster's bounding box. A
spare is named spare_CLUSTER_KIND_N (spare_table_0_nand2_1), and its cluster's tie nets
spare_CLUSTER_tie_low and spare_CLUSTER_tie_high. The tile's spares stand in each of the sixteen tile
instances under the instance's name (g_tile[3].u_tile/spare_table_0_nand2_1). The hand-off lists every
spare of each level in lutmm/lutmm_spares.tsv and lutmm_tile/lutmm_tile_spares.tsv, with its cell,
kind, cluster and centre in the level's own coordinates, and for a flop the clock port and the leaf net
of the clock tree on its CLK.

To use a spare, take one from the cluster nearest the change. Its data inputs are tied to the cluster's
TIELOx1, the SETN and RESETN of DFFASRHQNx1 to its TIEHIx1, and its outputs are open. Cut the inputs
that the fix needs from the tie net and wire them to their signal nets, wire the output to the net that
it must drive, and leave unused inputs on the tie. Only the metal layers change. The spare flops' CLK is
already on a leaf of the clock tree of the cluster's clock, so a flop taken into a fix is clocked with its
neighbours and needs no clock wire. DFFHQNx1 has the inverted output QN only. The spare flops have no
scan input and sit on no chain, so a flop added by a fix is not scan-tested.

The spare gates and the tie nets are dont_touch in the flow, so timing repair leaves them alone, and
every spare is FIRM. The sixteen tiles share one layout, so a fix inside the tile changes all of them.
make check-spares holds each level's final database to this plan. After a fix it takes the fix's list of
used spares, counts the rest against the plan, and fails where a listed spare is unused, a used spare is
not listed, or an unused spare is no longer tied. The hand-off's spare lists mark the used spares.

Changes in release 1.3
======================

Release 1.3 adds one register bit and changes nothing else at the ports or in the register map. STATUS bit
4, CREDIT_STALL, is a read-only sticky bit that records whether the accumulation buffer's credits ever held
the engine (the Coaming-LUTMM interface specification gives it in full). It reads 0 in releases 1.0 to 1.2,
so software that reads STATUS and masks bits 3:0 is unaffected. Clear it with CLEAR_ERR, the same write
that clears CREDIT_ERR. After a core reset the credit limit is 0 until a LOAD, so traffic sent before the
LOAD sets the bit; load a configuration and write CLEAR_ERR before the traffic if you read it.

The change is a metal-only fix on the layout of release 1.2. The top uses 13 spares of its sequencer,
crossing and apb clusters (3 flops and 10 gates), and only wiring and vias changed: no cell was added,
removed, moved or resized, fill and tie cells stayed, and the clock tree kept its cells, places and sinks.
The tile is release 1.2's, the same bytes. The pins, the outline and the abstract (lutmm.lef) are those of
release 1.2, and the Liberty views differ only in their timing figures. The hand-off carries the patch's
list of used spares (lutmm/lutmm_patch_used.tsv), the nets it routed again (lutmm/lutmm_patch_nets.txt)
and the layers whose shapes changed (lutmm/lutmm_patch_layers.tsv), which are the masks that a re-spin
of release 1.2 needs. The three new registers are not on a scan chain.

Demonstrations
==============

The five-cycle spine bound and one reduction per cycle in the sustained 1-bit run are shown by these runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Claim
     - Run
     - Result
   * - Every result is on res_data within five cycles of leaving its tile, counting the port register
     - checks/spine_bound.py on the final netlists of top-route-7 (make check-spine-bound)
     - 5 register stages on every path from part_data (2,400 tile pins) to res_data and from part_valid
       (16 pins) to res_valid
   * -
     - the spine's check_bound assertion on every result, in sign-off's RTL runs of the top bench and in
       make check-sustained-rtl
     - never fires
   * -
     - the sustained 1-bit run with 40 credits, at RTL and on the final netlists of top-route-7, with
       checks/sustained/spine_watch.sv timing each tile output to its res_valid
     - 5 cycles for all 768 results, at both levels
   * - One reduction per cycle at B = 1
     - the sustained 1-bit run (top bench workload: 96 passes per vector, 40 credits, 8 vectors) at RTL
       (make check-sustained-rtl) and on the final netlists of top-route-7 with the cells' models
       (make check-sustained-gate)
     - FIGURE reductions_per_cycle 1.0000 over 576 results in cycles 399 to 974, FIGURE
       result_latency_cycles 15, at both levels

The sustained run also fails as it must. With 8 credits, under the round trip of 17, it reads 0.4211
reductions per cycle and the bench fails. On a copy of the final netlist whose res_valid comes two cycles
later, the spine watch reads 7 cycles and the run fails. runs/sustained.rst records these runs.
