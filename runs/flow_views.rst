==================================================
The top's flow with the tile's flat views, trial
==================================================

Release 1.1 (commit 2ae1d4a) gives sign-off and the hand-off the tile's views from flat timing, but the
top's own flow, placement to ECO, still reads the model writer's views of the tile
(build/lutmm_tile_abstract, late clock-to-output arcs only, an ideal clock edge), so that the top's
layout stayed release 1.1's first candidate's. This trial rebuilt the top from its floorplan with the
flow reading the same flat views as sign-off, and with the top's views timed at each output load after
the parasitics are read again (runs/views.rst). It ran on branch flow-views, in a copy of the working
build (build linked to /var/cache/lutmm-flowviews), with ``make top top-views THREADS=4`` from 05:55 to
09:18 UTC on 2026-12-27, beside release-6. It is not a release, and main does not carry its two changes:

- flow/lutmm.mk: ``TILE_SLOW_LIB ?= $(TILE)/views/lutmm_tile_ss.lib`` and ``TILE_FAST_LIB ?=
  $(TILE)/views/lutmm_tile_ff.lib`` (the flat views) in place of the abstract's, the abstract's views
  built by their own path for the LEF and the latency record, and the top's stages depending on that
  record;
- flow/lutmm/flat_views.tcl: ``flat_read_parasitics`` before each output load of the tables.

Stage reports of the top, worst setup and hold slack in ps (each stage's own report, worst slack max and
min):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - Working build (model writer's tile views)
     - Trial (flat tile views)
   * - placement
     - -113.5 / -220.4
     - -139.4 / -243.7
   * - clock tree
     - +5.7 / +5.1
     - +2.2 / -17.7, hold repair left u_sequencer.accepted_q[1] (RSZ-0064)
   * - global route
     - 
     - +20.4 / +5.2, 72 hold buffers for 75 endpoints
   * - detailed route
     - 0 markers
     - 0 markers; the router's log gives its violation count 33 times (18 in the working build)
   * - ECO, final
     - +9.07 / +5.07
     - +12.98 / +5.12

``signoff run signoff/lutmm.toml --only timing`` on the trial's top (SIGNOFF PARTIAL, every timing
check passed), against release-6's ``--record`` run of the working layout with the same tile views:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off, func
     - release-6
     - trial
   * - setup, SS
     - +8.7 ps
     - +13.0 ps (command bus to pair 3)
   * - hold, FF
     - +3.6 ps
     - +4.5 ps (wt_s_* inputs into tile 11)

The trial's top views, with the parasitics read again at each of the seven loads, took 1,611, 1,612 and
1,730 s at SS, FF and TT, one session after another, against about 330 s each before; check-views-top
passes on them at SS, FF and TT.

Not run on the trial: the rest of sign-off (drc, lvs, power, ir, rebuilt, the function checks), the own
checks but check-views-top, and a release run. Its top views differ from those under views/, so
``rebuilt`` would fail until they are committed. The next release takes both changes, commits the new
views under views/, and runs the three flat view sessions side by side (about 9 GB each).
