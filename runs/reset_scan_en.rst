=====================================
Result port reset and scan_en timing
=====================================

Two faults changed the laid-out design, so both went into one change set (commit 6184ce0) that was laid
out once, from synthesis, at both levels: tile-13 and top-13.

The result port register took the core reset synchronizer's asserted level, the output of its second
asynchronous stage, into the D logic of its 193 flops (valid_q and 192 data bits at LANES = 6). That level
rises the moment rst_core_n falls, at any point of the clk_core cycle, and a buffer tree carried it about
490 µm to the east edge. A fall inside the setup window of some of the flops could leave res_valid and
res_data disagreeing, or metastable, at the first edge. The crossing entry of rst_core_n listed the level
(port_clear) with a reason that described an asynchronous clear, which it was not. The register now clears
on core_reset, the registered reset, through its D pins: all of its flops take the reset at the same edge,
one after the readies, so res_valid and res_data are 0 from the second clk_core edge after the fall. The
synchronizer's rst_early output is gone, and nothing else took an asynchronous reset level into
synchronous logic (the APB synchronizer's copy was unconnected).

scan_en was held by case analysis in both modes, 0 in func and 1 in shift, so no sign-off mode timed its
paths to the scan-enable and clock gate SE pins, and the flow false-pathed its setup, so nothing bounded
the delay that hold repair put on it. The shift constraints of both levels now leave it free, so sign-off
times it there at 100 MHz against its 3.0 ns budget at the top and 3.5 ns at the tile. The flow gives it
the same bound: the shift budget as its input delay, a multicycle of 12 clk_core periods (10 ns) to
clk_core with hold at the launching edge, and the shift constraints' 10 ns to pclk.

The check that fails before the mend
------------------------------------

Sign-off's crossings check, without the port_clear entry, on the top's netlist from the old RTL (commit
4462c54's rtl/ in a scratch checkout of commit ddd1ba8, built by ``make top-floorplan`` on tile-13's
views, the netlist of the grid stage named as the layout)::

    FAIL  crossings    6 of 8 items passed, 36 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to port_clear (clk_core).
        fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to port_clear (clk_core).

With the old entry's port_clear restored in the same scratch run, crossings passed 8 of 8. The new RTL
passes it with no such entry in top-13's sign-off (below).

The top bench now drops rst_core_n in each of 12 consecutive cycles around the results of a vector at
one per cycle, at three points of each cycle, and checks that a result taken at the first edge after the
fall is presented for one cycle and that res_valid and res_data are 0 from the second. On the RTL of
commit 4462c54 it fails::

    ERROR at cycle 25505: no result after edge 25496, the first after rst_core_n fell, where the port register takes one

For scan_en, the project's flat timing check (checks/flat_timing.tcl) now requires, in shift, a timed
path from scan_en to every scan-enable and SE pin. With scan_en held at 1 as before, it fails on the tile
(``check-flat-timing-damaged``)::

    flat: FAIL lutmm_tile_shift_SS scan_en untimed at 5514 of 5514 SE pins (accumulate_last$_SDFF_PP0_/SE first)

Runs
----

- tile-13: ``make tile THREADS=8`` from an empty build folder on 2026-12-28, 17:56 to 18:47 UTC, the
  tile's flow and constraints as at commit ddd1ba8. Its final database, GDS, netlist and DEF, its LEF and
  its SS, FF and TT views are the same bytes as release-7's (the digests of checks/base/release-1.2.sha256),
  so the flow's scan_en bound changed nothing in the tile. A later ``make top`` found a comment added to
  the tile's functional constraints, which every stage's record includes, and began the tile's stages
  again; it was stopped at the place stage, the comment was taken out (commit ddd1ba8), the stage
  records were written again from the same content and the stages' dates set with ``make -t``. The
  floorplan, pins, taps and grid databases are that second run's, the rest the first run's; the second
  run's were not compared with the first's.
- top-13: ``make top THREADS=8`` from synthesis, 18:58 UTC onwards, on tile-13's views. The route stage
  ended with one M3 spacing marker between VSS and net16737, a scan_en distribution net in the spine,
  at (503.820, 178.709) to (503.838, 178.723). There a flop's scan-enable pin (SDFHx1, M2 along the
  cell's top edge under the VSS rail) lies under the VIA23 array of a power stripe's via stack at
  x = 503.696, and the router reached the pin from M3 through the array's enclosure. Route repair then
  stopped on the marker. Commit a67481f has route repair rip up the markers' signal nets and route them
  again; net16737 alone, among every other net as routed, came out clean (0 markers). The ECO's first
  round then ripped net16737 up again, since the one hold buffer that it inserted stood within 2 µm of one
  of its cells, and the router brought the marker back at the same spot. Routed again alone, with every
  net within 2 µm, with the nearest flop moved by ten sites, and with an M3 obstruction on the spot, it
  came back each time (four ECO runs, about 20 minutes each). The ECO now keeps the route of each net
  that the route stage left with a marker and route repair routed clean, unless its own pins change, and
  moves the cell at a marker that stays before it fails.
- The ECO now leaves a marker that its round's router cannot clear to a session of its own, which rips
  up the marker's nets on the round's written database and routes them again, as route repair did
  (flow/lutmm/markers.tcl). In top-13's fifth ECO run (22:24 to 22:51 UTC) that session also ended with
  the marker at the same spot, so the ECO failed and the top has no final database yet. The kept-nets
  rule did not apply there: net16737's pins changed in round 1 (its cells or their neighbours were
  legalized again), so it was ripped up as before.

Figures
-------

The tile's sign-off (``make signoff-tile``, ``--record``, ended 20:25 UTC, **SIGNOFF PASS**, 27
checks) against release-7's record:

.. list-table::
   :header-rows: 1

   * - figure
     - release-7
     - tile-13
   * - setup / hold, func
     - +13.266 / +2.304 ps
     - +13.266 / +2.304 ps
   * - shift setup, worst (SS)
     - scan chains only (scan_en held at 1)
     - +4,378.8 ps, scan_en to g_lane[0].u_lane.head_plane[7]'s SE
   * - timed endpoints
     - 22,340
     - 27,854
   * - exceptions
     - 2
     - 1
   * - power at the workload
     - 21.325 mW
     - 21.325 mW

The plain run before it (without ``--record``) passed every other check and failed only record, on
timed_endpoints and exceptions, the two figures that the change moves.

The project's flat timing check on the tile (``make check-flat-timing-tile``): scan_en reaches 5,514 SE
pins in shift, none untimed, worst setup +4,378.8 ps at SS and +5,136.2 ps at FF; func setup +13.3 ps at
SS and hold +2.3 ps at FF, as before.

top-13 through route repair (its own report on the route stage's extraction): setup +25.61 ps, hold
-0.04 ps, 0 markers after route repair's reroute of net16737. Global route read setup +17.55 ps and hold
+5.23 ps.

What was not run
----------------

- The top's final stage, GDS, views, sign-off and own checks on the new RTL: the ECO fails on the marker
  above, so none of them has run.
- A simulation of the final netlist with delays, with rst_core_n stepped across the last 150 ps before
  an edge while results flow.
- The crossing check's failure on the old RTL was run on the grid stage's netlist of the old RTL, not on
  a routed one; crossings reads the netlist alone.
