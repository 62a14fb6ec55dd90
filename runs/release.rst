===========
Release run
===========

``make signoff`` from a clean checkout: a fresh clone of the repository, with ``build`` linked to an
empty folder, run as ``make signoff`` with THREADS=8, started at 19:26 UTC on 2026-12-25. It builds the
tile from RTL to GDS and views, the top from RTL to GDS and views, the hand-off folder, runs the
sign-off command with ``--record`` at both levels and then every own check.

Run at commit 9984980
=====================

That commit holds the ECO stage of top-route-5 and the flat timing check before it judged slew, so
its own checks are expected to fail on flat timing (-15.7 ps at func SS on top-route-5). The commit
that followed it (06b896b) changed only the ECO stage and the own flat timing check; its layout,
top-route-6, was rebuilt from the ECO stage on in the working build, not from a clean checkout.

Progress so far, from the run's logs:

- tile: synthesis to GDS and SS, FF and TT views in 43 minutes;
- top: synthesis to the clock tree in 23 minutes; routing under way at the time of this record.

The verdicts are not in yet.
