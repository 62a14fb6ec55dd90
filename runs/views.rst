========================================
Top views from flat timing, top-route-10
========================================

Release 1.0 gave the chip one Liberty view of the top at each corner, written by the timer's model
writer on the top with the tiles read from their own views. Its clk_core clock tree path read 323.8 ps
as the maximum and 463.9 ps as the minimum at SS, because the writer picked the most latent sink counting
a tile's internal clock tree path but wrote only the latency to the tile's pin. Its output arcs held the
late delays alone, so a chip reading them for hold saw the outputs 21 to 25 ps late at SS on the result
port.

flow/lutmm/flat_views.tcl now times both levels' final netlists with their parasitics at the budgets'
driver and load, one sta session a corner, and writes a late and an early view from the figures of every
port. checks/view_check.tcl reads views in sta as the chip would and compares every pin's figure with the
flat ones. All runs below are on the working build of top-route-10, whose top database is the same bytes
as release 1.0's, with 3 threads for each generator session and 1 for each check session.

Runs
====

``make top-views`` (one session a corner)::

    SS views of lutmm written in 330 s
    FF views of lutmm written in 321 s
    views: PASS views of lutmm at TT    (5 min 37 s, 7.2 GB)

``make check-views-top``::

    view check:   clock              tree_max      4 values, worst -0.6 at pclk tree_max rise (pclk), 0 failing
    view check:   input wt           hold       8452 values, worst -0.2 at wt_n_plane[531] hold fall (clk_core), 0 failing
    view check:   output res         early       386 values, worst -0.3 at res_data[171] early fall (clk_core), 0 failing
    check-views-top: SS passed in 10 s
    check-views-top: FF passed in 10 s
    check-views-top: TT passed in 11 s
    check-views-top: PASS at SS FF TT

``make check-views-damaged`` (the views of commit 5345b8e)::

    view check:   clock              tree_max      4 values, worst -263.4 at clk_core tree_max fall (clk_core), 4 failing
    check-views-release: SS view check: FAIL check-views-release_SS, 15196 figures over the limits (optimistic by more than 2.0 ps or off by more than 5.0 ps), in early, hold, late, setup, tree_max, tree_min
    check-views-release: FF view check: FAIL check-views-release_FF, 10692 figures over the limits (...)
    check-views-release: TT view check: FAIL check-views-release_TT, 11500 figures over the limits (...)
    check-views-damaged: PASS, the check failed the views of release 1.0 at SS FF TT, clock tree path included

``make check-views-tile``::

    check-views-tile: SS view check: FAIL check-views-tile_SS, 1339 figures over the limits (...), in early, hold, late, setup, tree_max, tree_min
    check-views-tile: FF view check: FAIL check-views-tile_FF, 507 figures over the limits (...), in early, late
    check-views-tile: TT view check: FAIL check-views-tile_TT, 697 figures over the limits (...), in early, hold, late, tree_min

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SS, rising edge, from the driver's input
     - Release 1.0 view
     - New views
     - Flat
   * - clk_core max clock tree path
     - 329.4 ps
     - 567.2 ps
     - 567.5 ps
   * - clk_core min clock tree path
     - 469.6 ps
     - 478.8 ps
     - 479.0 ps
   * - res_data[0], early arrival at 5 fF
     - 670.5 ps
     - 634.4 ps
     - 634.7 ps

Not done
========

The tile's views are still the model writer's single views, and check-views-tile fails on them. It is
one of the own checks of ``make signoff``, which fails on it, and stands in signoff/pending as a listed
miss. The top's sign-off takes one Liberty file a corner for the tile, so an early view of the tile has
no place there. Views characterized at the budgets' driver would also move the top's sign-off hold: its
worst paths end at tile inputs (+5.3 ps at FF), where such views' hold constraints read up to 7 ps
larger. The flat figures that the check compares with are those of the generator's own
session, so the check proves the views as written and read back, not a second flat measurement.
