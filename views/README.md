# Released views of the top

These are the top's abstract (`lutmm.lef`) and its Liberty views as the hand-off folder gives them to
chip integration: a late view (`lutmm_ss.lib`, `lutmm_ff.lib`, `lutmm_tt.lib`, for read_liberty -max)
and an early view (`lutmm_ss_early.lib`, `lutmm_ff_early.lib`, `lutmm_tt_early.lib`, for read_liberty
-min) at each corner. They are generated files, copied unchanged from `build/handoff/lutmm/`, which
`make handoff` writes. flow/lutmm/flat_views.tcl writes the Liberty views from flat timing of both
levels' final netlists with each level's parasitics, one sta session a corner (`make top-views`), and
flow/handoff.py adds each corner's leakage. flow/lutmm/abstract.tcl writes the abstract. The integration
notes (Timing views) say how the views are made and read, and what checks/view_check.tcl found on them.

They come from top-route-10, the layout of release 1.0. The abstract is the one of release 1.0; the
Liberty views replace release 1.0's, whose clock tree paths left out the tiles' own and whose output
arcs held the late delays alone.

The `[[rebuilt]]` entries of `signoff/lutmm.toml` compare them with every later build's hand-off views,
so a sign-off run fails when a rebuild changes what the chip received. Replace them only with a new
release, by copying the new hand-off folder's files here.
