=================
Top: clock tree
=================

Runs of ``make top-cts`` (flow/lutmm/cts.tcl), on 8 threads unless stated. Arrivals are at the slow
corner from the stage's own report_tree_balance, with placement parasitics and every clock wire
estimated as M6 at its default width, so the trunk, which is routed at double width, reads slow. A
tile's registers are estimated as its pin's arrival plus the tile's mean internal latency (216.3 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Tile pins (ps)
     - Top registers, min / mean / max (ps)
     - Setup / hold after repair (ps)
   * - top-cts-1
     - stock tree builder, tile pins clustered by column
     - about 415
     - 611 / 640 / 751
     - -255.9 / +5.0, tile output to pair sum -152.5
   * - top-cts-2
     - own trunk, a buffer every 250 um, macro balancing of the tree builder
     - about 534
     - 544 / 776 / 830
     - -10.5 / +5.0
   * - top-cts-3
     - own trunk, a buffer at each branch point only, padded register trees
     - about 371
     - 536 / 576 / 632
     - +4.6 / +4.9
   * - top-cts-4
     - a buffer halfway to the middle, taps under column pairs, trunk at double spacing only
     - 448 to 505
     - 655 / 694 / 824
     - -0.2 / -43.3
   * - top-cts-5
     - as top-cts-4, with a root of their own on the spine for the two registers on the die edge
     - 448 to 462, slew 158 to 194
     - 655 / 685 / 717
     - +0.4 / +5.0
   * - top-cts-6
     - as top-cts-5, with the column pairs' level removed and a tap under each column
     - 417 to 431
     - 621 / 633 / 667
     - +2.4 / +5.9

top-cts-1. The stock tree builder reached the tile pins through four long-wire buffers and a three-level
H-tree in about 415 ps and balanced the registers to the tiles' flops at 640 ps, over the 595 ps limit.
Its separate macro and register trees share only the first 164 ps, so on-chip variation costs about
45 ps on every path between a tile and the spine. It also showed the column pair's four-input add
missing setup by 152 ps (top-place-6 in the placement record).

top-cts-2, on top-place-6. The planned trunk, built by flow/lutmm/clock.tcl, with a buffer at least every
250 um. Two causes made it slow. Each LVT BUFx24 costs about 30 ps at SS even at light load, and the
tree builder, given the taps as roots, put its own two buffers ahead of each tile pin and, with
-repair_clock_nets, SLVT long-wire buffers on the trunk. Its balancing of the tile pins against the
registers found no path below user-given roots ("No paths found", 0 delay buffers), and the padding,
counted at 22 ps a BUFx4 where a BUFx4 costs 30.5 ps, overshot by about 60 ps.

top-cts-3. A buffer only at the pin, the spine's west end, the middle and each branch point; each tap
drives its two tile pins directly and a root buffer for the registers below it, the tree builder builds
only the registers' trees, and two rounds of padding (BUFx4 at 30 ps, then BUFx2 at 20 ps, rounded
down) bring each register tree's mean to the tiles'. Setup and hold met after repair, with the spread
of the top's registers (96 ps) the largest part of the estimated skew.

top-cts-4 to top-cts-6, on the placement of top-route-3. Routed, top-route-3's trunk reached the tile
pins at 414 to 425 ps at SS, with the registers of the tiles at about 633 ps on average and up to about
655 ps, over the 595 ps limit. Its extracted parasitics showed two causes. The 320 um run from the spine's
west end to its middle cost 90 ps of wire and arrived with 270 ps of slew, which made the middle buffer
take 67 ps. And the triple-width trunk gained nothing: sign-off's extraction rules hold one M6
resistance, about 12 ohm/um, whatever the width (the longest M6 piece, 9.456 um, read 113.5 ohm), while
the wide wire no longer fitted between the grid's M2-to-M7 via stacks and took 164 vias between M4 and
M7 on that run. The trunk now keeps the default width at double spacing and has a buffer halfway to the
middle.

top-cts-4 also moved the taps up to the column pairs, to save a buffer level. The tree builder then
clustered u_sequencer.accepted_q[0], which the placer had put beside its weight port on the die's north
edge, with spine registers 134 um away, at the end of a wire with 142 ps of slew; the register's clock
came 824 ps after the pin and hold repair stopped at -43 ps on it. Its south twin, accepted_q[1], sits
on the south edge. A second attempt gave each of the two a root beside it; the roots' long inputs then
loaded the pair taps, the tile pins read up to 542 ps and 14 padding buffers went in front of each root,
so it was stopped. In top-cts-5 the two roots stand on the spine below their registers, and the balance
was met, but the pair taps drove four tile pins of 11.5 fF each over 65 um with 158 to 194 ps of
estimated slew at the pins. top-cts-6 removed the pair level instead of the column level, so a tap
under each column drives its two tile pins, and went on to top-route-4 (see the routing record).
