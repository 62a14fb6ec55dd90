=================
Spare cells check
=================

``make check-spares`` holds each level's final database to the spare plan (flow/spares.json):
checks/spares.tcl reads the database with the kit's LEF and SS Liberty, lists the spares by cluster and
kind against the plan, and fails on a short cluster or kind, a wrong or scan cell, an open supply pin,
an input that is not on its cluster's tie cell, a flop clock that does not trace back through buffers
and inverters to the plan's clock port, a connected output, a pin on a scan chain's net, a spare gate
without dont_touch, a spare that is not FIRM, and a logic cell beyond the plan's reach of a full
cluster. It writes the level's spare list (checks_spares/LEVEL_spares.tsv). ``make
check-spares-damaged`` must see it fail on damaged copies of the tile.

The runs below were made on branch spares-check on 2026-12-27, one session of two threads each, with
``make check-spares-tile`` or ``check-spares-top`` and SPARES_ODB_lutmm_tile or SPARES_ODB_lutmm naming
the database. The figures are from the plan of commit 50b9560, whose crossing cluster clocks its flops
on pclk; the tile's plan is the same as at commit dd2b0f8. A tile session takes about 10 s and a top session about 16 s (0.8 GB on release-6's
routed top).

Release 1.1
===========

The layouts of release 1.1 (release-6) were built before the spare plan and carry no spares. The check
fails on both::

    spares:   FAIL short: cluster weight_0 is missing
    spares: FAIL lutmm_tile, short (16), reach (1); 0 spares in 0 clusters, no full cluster

    spares:   FAIL short: cluster sequencer is missing
    spares: FAIL lutmm, short (15), reach (1); 0 spares in 0 clusters, no full cluster

from /var/cache/lutmm-release6/lutmm_tile/final.odb and /var/cache/lutmm-release6/lutmm/final.odb.

Databases with spares
=====================

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Database
     - Verdict
     - Reach, worst cell
   * - tile, scratch placement with spares legalized (no clock tree)
     - FAIL, supply (736)
     - 33.56 um, _53507_ (AO21x1) at 73.87, 20.93 um, from spine_1
   * - tile, working build's rebuild, cts.odb
     - FAIL, supply (736)
     - 33.56 um, the same cell
   * - tile, working build's rebuild, global_route.odb
     - FAIL, supply (736)
     - 33.56 um, the same cell
   * - tile, that cts.odb after global_connect with dont_touch lifted (scratch)
     - PASS
     - 33.56 um, the same cell
   * - tile, working build's rebuild, final.odb (12:10, sha256 a56ea916...)
     - FAIL, supply (640)
     - 33.56 um, the same cell, over 33,883 cells
   * - tile, that final.odb after global_connect with dont_touch lifted (scratch)
     - PASS
     - 33.56 um, the same cell
   * - top, scratch placement with spares legalized (plan of dd2b0f8)
     - FAIL, supply (690), clock (3)
     - 99.14 um, _18229_ (MAJx2) at 176.55, 137.29 um, from pair_1
   * - top, trial's detail_place.odb of 11:38 (plan of 50b9560)
     - FAIL, supply (690)
     - 102.33 um, place14074 (BUFx3) at 180.25, 137.56 um, from pair_1
   * - top, trial's cts.odb of 11:25 (plan of dd2b0f8)
     - FAIL, supply (600), clock (3)
     - 102.33 um, the same cell
   * - top, trial's cts.odb of 11:42 (plan of 50b9560)
     - FAIL, supply (600)
     - 102.33 um, the same cell
   * - top, that cts.odb after global_connect with dont_touch lifted (scratch)
     - PASS
     - 102.33 um, the same cell

The scratch top and the 11:25 database were placed with the crossing cluster on clk_core, so their three
crossing flops fail against the plan of 50b9560::

    spares:   FAIL clock: spare_crossing_flop_1/CLK is clocked from clk_core, the plan gives pclk

and the 11:42 database failed the same way against the older plan, before this branch took 50b9560.
Apart from these and the supply pins, every database passed every item: 368 spares in 16 full
clusters in the tile and 345 in 15 at the top, each cluster within 2.6 x 2.7 um, inputs on their own
cluster's tie nets, gates and tie nets dont_touch, every spare FIRM, outputs open, no pin on a chain's
net. In the clock tree databases every spare flop's CLK is on a leaf net of its clock's tree
(clknet_leaf_35_clk_core_regs in the tile, clknet_leaf_32_clock_registers_0_out at the top, and
clknet_4_6_0_pclk and clknet_4_7_0_pclk for the six flops of the apb and crossing clusters), and its trace reaches the plan's
port. The reach limits are 40 um over the tile's core and 120 um over the top's spine (y = 134.46 to
184.95 um in the trial). The top's worst cell lies in the 162 um between the pair_0 and pair_1
clusters.

Open supply pins of the spare gates
===================================

The trial top's clock tree log gives, for each of the 300 spare gates and tie cells::

    [WARNING ODB-0383] spare_sequencer_inverter_1 is marked do not touch and will be skipped in global connections.

flow/spares.tcl creates the spares after the grid stage's global_connect and sets dont_touch on the gates
and tie cells, and the top's clock tree stage's global_connect skipped them. The tile's fill and final
stages did the same: their logs hold the warning 320 times each, for the 16 clusters' 20 gates and tie
cells, and the final check lists 640 open pins::

    spares:   FAIL supply: spare_weight_0_xor2_1/VDD is unconnected
    spares: FAIL lutmm_tile, supply (640); 368 spares in 16 clusters, reach 33.56 um at _53507_ (limit 40.0 um)

The final DEF's VDD and VSS nets name the 48 spare flops and none of the 320 gates. The spare flops,
which are not dont_touch, are connected by the next global_connect (the top's clock tree stage, the
45 of supply (690) that are gone in supply (600), and the tile's fill). Before fill, the cells that the
clock tree and repair add are open too (4,350 instances in the tile's global_route.odb), so the failure
is judged on final databases. The scratch copy in the table ran global_connect with dont_touch
taken off the 320 spare gates (300 at the top) and put back, and then passed. flow/spares.tcl is unchanged on this branch:
connecting each spare's VDD and VSS where it is created, or running global_connect before dont_touch is
set, would close it.

Targets check with spares
=========================

``checks/targets.tcl`` on the working build's placed tile with spares failed::

    targets: FAIL  32 flops left without a scan twin

These are the 32 DFFHQNx1 spare flops, which stay plain by plan. Commit 50b9560 leaves flops named
``spare_`` out of that count. The trial's placed top passed the targets check.

Damaged copies
==============

``make check-spares-damaged`` on the rebuild's final tile stops at its first step, as it must while the
supply pins are open::

    spares-damaged: the undamaged tile must pass first
    spares: FAIL lutmm_tile, supply (640); 368 spares in 16 clusters, reach 33.56 um at _53507_ (limit 40.0 um)

With SPARES_DAMAGE_ODB naming the scratch copy of that final tile with its supplies connected, the
undamaged copy passed, then every damaged copy failed for its own reason::

    spares-removed: PASS, the check failed as it must: spares: FAIL lutmm_tile, short (1); ...
    spares-wrong_cell: PASS, the check failed as it must: spares: FAIL lutmm_tile, wrong cell (1); ...
    spares-input: PASS, the check failed as it must: spares: FAIL lutmm_tile, untied input (1); ...
    spares-output: PASS, the check failed as it must: spares: FAIL lutmm_tile, output connected (1); ...
    spares-chain: PASS, the check failed as it must: spares: FAIL lutmm_tile, untied input (1), scan chain (1), output connected (1); ...
    spares-clock: PASS, the check failed as it must: spares: FAIL lutmm_tile, clock (1); ...
    spares-supply: PASS, the check failed as it must: spares: FAIL lutmm_tile, supply (1); ...
    spares-unfixed: PASS, the check failed as it must: spares: FAIL lutmm_tile, not fixed (1); ...
    spares-dont_touch: PASS, the check failed as it must: spares: FAIL lutmm_tile, dont_touch (1); ...
    spares-scan_type: PASS, the check failed as it must: spares: FAIL lutmm_tile, scan chain (47), wrong cell (1), scan flop (1); ...
    spares-moved: PASS, the check failed as it must: spares: FAIL lutmm_tile, reach (1); 368 spares in 16 clusters, reach 203.01 um at hold3729 (limit 40.0 um)
    spares-missing: PASS, the check failed as it must: spares: FAIL lutmm_tile, no database build/checks_spares/build10_cts_supplied/damaged/absent.odb
    check-spares-damaged: PASS, every damaged tile failed for its own reason

The scan flop case puts SDFHx1 in a spare flop's place with SI and SE on the tie net, which makes that
net a chain's net for all 47 pins on it. The whole target took 2 min 46 s. The same run on the scratch
copy of the clock tree database gave the same lines.

Not run
=======

- check-spares on the top's final database with spares, which does not exist yet.
- ``make handoff`` with the spare lists. flow/handoff.py's folder and manifest steps were run once on
  placeholder files, to see the two lists copied, in the README's table and in MANIFEST.tsv.
- The sign-off command on any database with spares.

The layouts with spares
=======================

With the spares' supply pins joined in the place stage (commit 371fe3c), the working build's tile
(tile-spares-2) and top (top-route-11) pass, in the own checks at commit 45b94bd::

    spares: PASS lutmm_tile, 368 spares in 16 clusters as planned, supplies connected, inputs tied, flops
            clocked from the plan's clocks, outputs open, reach 33.56 um at _53507_ (limit 40.0 um)
    spares: PASS lutmm, 345 spares in 15 clusters as planned, supplies connected, inputs tied, flops
            clocked from the plan's clocks, outputs open, reach 101.36 um at _18165_ (limit 120.0 um)
    check-spares-damaged: PASS, every damaged tile failed for its own reason

``make handoff`` on that build wrote both spare lists into the hand-off folder, and sign-off passed the
tile and every check of the top but record (runs/eco_base.rst).

Lists of used spares
====================

A metal-only fix lists the spares that it used in a tab-separated file with the header ``instance kind
cluster connections`` and one row per spare, where ``connections`` gives every pin that the fix
connected as PIN=NET, separated by spaces (``A=_14092_ Y=eco_credit_stall_no``). ``make check-spares``
reads each level's list from SPARES_USED_lutmm and SPARES_USED_lutmm_tile, which are empty by default,
meaning that no spare is used. With a list, the check:

- counts the listed spares apart. Each cluster's line gives how many spares are used and left, a cluster
  with a used spare also gives each used kind with what is left of it, and each kind's line gives the
  same over the level. A used spare is still placed, so a cluster is short only where a cell is missing.
- fails where a listed spare drives nothing or has every input still on its tie (not used), where a spare
  that drives logic is not listed (not listed), where a listed pin is on another net or a connected pin of
  a listed spare is not in the list (wrong connection), and where a row names a spare, kind or cluster
  against the plan (used list). A spare with an input off its tie and its output open is an unused spare
  no longer tied (untied input), as before.
- allows a listed spare's connected output and its inputs off the tie. Its cell, placement, dont_touch,
  supplies and clock are checked as before. Its inputs may read a scan chain's net, since every link of a
  chain is also a register's functional output, but its output must not drive one.
- writes the column ``used`` (yes or no) into the level's spare list, which the hand-off copies.

The reach keeps the rule of the specification's Plan section: every placed cell lies within reach of a
full cluster, and a cluster with a used spare is no longer full, so it is left out. The check also prints,
not judged, the reach to the clusters that still hold a free spare of each kind.

The runs below were made on branch spares-used, with two threads a session, on release 1.2's final
databases (/var/cache/lutmm-build10/lutmm_tile/final.odb and /var/cache/lutmm-build11/lutmm/final.odb,
the same bytes as release-7's).

Without a list, ``make check-spares`` passed both levels with the same log lines as before the change
(``reach 33.56 um at _53507_`` and ``reach 101.98 um at place14079``), the spare lists gaining only the
column ``used``, all ``no``. ``make check-spares-damaged`` gave the same verdict on every damaged tile as
in Damaged copies above, in 1 min 43 s.

``make check-spares-used-damaged`` (1 min 22 s) patches a copy of the top with a made-up fix: the D pin of
u_sequencer.bank_state_q[0] moves to NAND2(~its old D net, the QN net of bank_state_q[1], which also
feeds a chain's SI), built from spare_sequencer_inverter_1 and spare_sequencer_nand2_1, and the patch
writes their list. The check passed the copy with the list::

    spares: cluster sequencer       23 of  23,  2 used,  21 left, at 11.02 176.72 um, 2.59 x 2.43 um, flops on clk_core
    spares: cluster sequencer used inverter 1 (1 of 2 left), nand2 1 (1 of 2 left)
    spares: reach worst place14079 (BUFx3_ASAP7_75t_L) at 178.79 138.65 um, 101.98 um from cluster pair_1, over 22785 cells
    spares: PASS lutmm, 345 spares in 15 clusters as planned, 2 used on the listed nets, supplies connected,
            the others' inputs tied and outputs open, flops clocked from the plan's clocks, reach 101.98 um
            at place14079 (limit 120.0 um)

and marked the two used in its spare list. It then failed each case for its own reason::

    spares-used-unlisted: ... FAIL lutmm, untied input (3), output connected (2), scan chain (1); ...
    spares-used-missing: ... FAIL lutmm, not listed (1); ...
    spares-used-extra: ... FAIL lutmm, not used (1); ...
    spares-used-wrong: ... FAIL lutmm, wrong connection (1); ...
    spares-used-kind: ... FAIL lutmm, used list (1); ...
    spares-used-untied: ... FAIL lutmm, untied input (1); ...
    spares-used-chain: ... FAIL lutmm, scan chain (1); ...
    spares-used-absent: ... FAIL lutmm, no list of used spares build/checks/used/absent.tsv
    spares-used-headless: ... FAIL lutmm, build/checks/used/headless.tsv begins with "spare_sequencer_inverter_1 ...

The cases are the copy without a list, the list without the NAND2's row, with a row for the unused
spare_sequencer_nor2_1, with the inverter's Y on the NAND2's output net, with the NAND2 listed as a NOR2,
spare_apb_nand2_1's A moved to a logic net, a flop's SI moved onto the NAND2's output, no list file, and a
list without its header.

Reach after a fix
-----------------

With the reach held to full clusters, a fix in one cluster can break it. The table gives the worst reach
with one cluster left out, from the clusters' centres in release 1.2's final databases (a scratch session
of the check's own loop; the two rows that name one spare were also run through ``make check-spares``
with a one-row list, which failed with not used and reach for these figures):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clusters left out
     - Worst reach
     - Cells beyond the limit
   * - none, tile (limit 40 um)
     - 33.56 um
     - 0
   * - table_1 (a spare_table_1_mux2_1 row)
     - 50.79 um
     - 506
   * - table_0, spine_1, lane_back_2, weight_2
     - 47.90, 44.09, 41.82, 41.17 um
     - 296, 101, 23, 12
   * - the other eleven, one at a time
     - 33.56 to 38.80 um
     - 0
   * - lane_back_0 to 2, lane_head_0 and 1, table_0 (six AO22 along the lanes for a per-lane fix)
     - 55.11 um
     - 1,629
   * - weight_1, lane_head_0, lane_back_0 and 1, builder, activation (six AO22 chosen for the reach)
     - 38.12 um
     - 0
   * - none, top (limit 120 um)
     - 101.98 um
     - 0
   * - sequencer, apb and crossing (the clusters of STATUS.CREDIT_STALL)
     - 101.98 um
     - 0
   * - pair_0 (a spare_pair_0_inverter_1 row)
     - 122.36 um
     - 23
   * - pair_1
     - 121.12 um
     - 3
   * - the other twelve, one at a time
     - 101.98 um
     - 0

The fix planned for STATUS.CREDIT_STALL keeps the rule. A fix that takes a spare from table_0, table_1,
spine_1, lane_back_2 or weight_2 in the tile, or from pair_0 or pair_1 at the top, does not, and a
per-lane fix in the tile keeps it only with six clusters chosen for the reach rather than for the lanes.
After such a fix the check fails on reach. The specification gives no reach rule for a layout with used
spares, and the check does not relax its own.

Not run with a list
-------------------

- The check on a database patched by the top's ECO stage, which does not exist yet, and with a tile list.
- ``make handoff`` in full. The two spare-list rules of the hand-off ran on release 1.2's databases without
  a list and on the patched copy of the top with its list (``make -o`` on the copied databases), and
  flow/handoff.py's spare reader and README were run on those lists alone.
