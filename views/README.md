# Released views of the top

These are the top's abstract (`lutmm.lef`) and its Liberty views as the hand-off folder gives them to
chip integration: a late view (`lutmm_ss.lib`, `lutmm_ff.lib`, `lutmm_tt.lib`, for read_liberty -max)
and an early view (`lutmm_ss_early.lib`, `lutmm_ff_early.lib`, `lutmm_tt_early.lib`, for read_liberty
-min) at each corner. They are generated files, copied unchanged from the hand-off's work folder
(`build/handoff_work/`), whose Liberty files `make handoff` copies to `build/handoff/lutmm/`.
flow/lutmm/flat_views.tcl writes the Liberty views from flat timing of both levels' final netlists with
each level's parasitics, one sta session a corner (`make top-views`), and flow/handoff.py adds each
corner's leakage. flow/lutmm/abstract.tcl writes the abstract. The integration notes (Timing views) say
how the views are made and read, and what checks/view_check.tcl found on them.

They come from top-14 on tile-13, the layout of the current RTL (the result port register's reset and
scan_en timed in shift, `runs/reset_scan_en.rst`) with the ECO's delay cells ahead of the tile input pins,
built in the working build from the files of commit 40dfdd6 and copied here after its `make top-views`
and hand-off Liberty. The LEF is the same bytes as top-13's. The top's first sign-off of that build
failed `rebuilt` (1 of 7) against top-13's views, which these replace; the rerun after the copy is the
one recorded.

The `[[rebuilt]]` entries of `signoff/lutmm.toml` compare them with every later build's hand-off views,
so a sign-off run fails when a rebuild changes what the chip received. Replace them only with a new
layout's hand-off files, copied here unchanged.
