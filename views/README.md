# Released views of the top

These are the top's abstract (`lutmm.lef`) and its Liberty views as the hand-off folder gives them to
chip integration: a late view (`lutmm_ss.lib`, `lutmm_ff.lib`, `lutmm_tt.lib`, for read_liberty -max)
and an early view (`lutmm_ss_early.lib`, `lutmm_ff_early.lib`, `lutmm_tt_early.lib`, for read_liberty
-min) at each corner. They are generated files, copied unchanged from the hand-off's work folder
(`build/handoff_work/`), whose Liberty files `make handoff` copies to `build/handoff/lutmm/`.
flow/lutmm/flat_views.tcl writes the Liberty views from flat timing of both
levels' final netlists with each level's parasitics, one sta session a corner (`make top-views`), and
flow/handoff.py adds each corner's leakage. flow/lutmm/abstract.tcl writes the abstract. The integration
notes (Timing views) say how the views are made and read, and what checks/view_check.tcl found on them.

The abstract comes from top-route-12, and the Liberty views from patch-1, release 1.3's metal-only fix on
it (commit ebaa36c, `runs/patch.rst`), which left the abstract the same bytes. top-route-12 is the top built at commit 2562712 from the floorplan on tile-spares-2, the
tile that the release run builds from the same commit, with its spare cells and 187-row spine, by a flow
that times the tiles with their flat views. Its floorplan, placement, clock tree and routes through
route repair are the same bytes as those of a release run started from the same commit (stopped at the
ECO, `runs/release.rst`). The Liberty views were timed at each output load with the parasitics read
again before each load, so the tables are right away from the budgets' 5 fF; release 1.1's were not
(`make check-views-load-damaged`). top-route-11's views, committed here before, were timed over
tile-spares-1 and failed sign-off's `rebuilt` against top-route-12's hand-off views (2,226 to 2,396 entries a file
outside its tolerance, the first listed act_data[63]'s input capacitance, 0.4277 against 0.4231 fF at
SS; `signoff run --only rebuilt` in the working build).

Release 1.2's release run, release-7 (commit 8409ba1), rebuilt them: its hand-off views equal these
(`rebuilt`, 7 of 7, `runs/release.rst`).

The `[[rebuilt]]` entries of `signoff/lutmm.toml` compare them with every later build's hand-off views,
so a sign-off run fails when a rebuild changes what the chip received. Replace them only with a new
release, by copying the new hand-off folder's files here.
