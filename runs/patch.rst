=====================================
STATUS.CREDIT_STALL, a metal-only fix
=====================================

Release 1.3 adds STATUS bit 4, CREDIT_STALL, to the top of release 1.2 from spare cells, with only wiring
and vias changed. The patch stage (flow/lutmm/patch.tcl) reads the base's final database, finds the base
nets by name and checks each one's fan-in, takes the nearest free spare of each kind in the sequencer,
crossing and apb clusters, moves their pins from the tie nets to the nets of the specification's patch map
(Late changes, Change request STATUS.CREDIT_STALL), moves the D pin of prdata[4] to the new read term,
removes the wires of the changed nets and routes them again. The final stage (flow/lutmm/final.tcl)
writes the patched top and times the new paths.

patch-1
=======

Working build at commit ebaa36c, base = top-route-12 with tile-spares-2 (the same bytes as release-7's
layouts, ``make check-base``: 16 of 16 files), THREADS=8. The stage ran twice, by hand and through make,
and wrote the same database both times.

The base nets that the script found, from its log::

    patch: b, the first plane waiting for credit is net _14073_, driven by OA21x2_ASAP7_75t_R
    patch: o, no beats, no full bank or a load is net _14092_, driven by AO21x1_ASAP7_75t_SL
    patch: clear_request_seen & ~core_reset is net _13973_, driven by NOR2x1_ASAP7_75t_R
    patch: the read enable is net net13364, driven by BUFx2_ASAP7_75t_L
    patch: the STATUS select is net _14634_, driven by AND3x1_ASAP7_75t_R
    patch: core_reset is net net13431, driven by BUFx3_ASAP7_75t_L

The spares it used (build/lutmm/patch_used.tsv, in the hand-off as lutmm_patch_used.tsv):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Instance
     - Kind
     - Cluster
     - New connections
   * - spare_sequencer_flop_1
     - flop
     - sequencer
     - D=credit_stall_next QN=credit_stall_n
   * - spare_sequencer_inverter_1
     - inverter
     - sequencer
     - A=credit_stall_n Y=credit_stall
   * - spare_sequencer_inverter_2
     - inverter
     - sequencer
     - A=_14092_ Y=credit_stall_ready
   * - spare_sequencer_nand2_1
     - nand2
     - sequencer
     - A=_13973_ B=_00010_ Y=credit_stall_keep
   * - spare_sequencer_aoi22_1
     - aoi22
     - sequencer
     - A1=credit_stall A2=credit_stall_keep B1=_14073_ B2=credit_stall_ready Y=credit_stall_hold_n
   * - spare_sequencer_nor2_1
     - nor2
     - sequencer
     - A=net13431 B=credit_stall_hold_n Y=credit_stall_next
   * - spare_crossing_flop_1
     - flop
     - crossing
     - D=credit_stall QN=u_config_crossing.u_stall_sync.first_stage_n
   * - spare_crossing_inverter_1
     - inverter
     - crossing
     - A=u_config_crossing.u_stall_sync.first_stage_n Y=u_config_crossing.u_stall_sync.first_stage
   * - spare_crossing_flop_2
     - flop
     - crossing
     - D=u_config_crossing.u_stall_sync.first_stage QN=credit_stall_status_n
   * - spare_apb_inverter_1
     - inverter
     - apb
     - A=credit_stall_status_n Y=credit_stall_status
   * - spare_apb_nand3_1
     - nand3
     - apb
     - A=net13364 B=_14634_ C=credit_stall_status Y=status_stall_read_n
   * - spare_apb_inverter_2
     - inverter
     - apb
     - A=_14632_ Y=prdata_4_old_n
   * - spare_apb_nand2_2
     - nand2
     - apb
     - A=prdata_4_old_n B=status_stall_read_n Y=prdata_4_next

prdata[4]'s D moved from _14632_ to prdata_4_next. The three clusters lie at the west edge, the sequencer's
spares at x = 10.5 to 11.2 µm and y = 175.6 to 177.0 µm, the crossing's and the apb's at x = 4.4 to 5.4
µm and y = 177.0 to 180.5 µm.

Routing
-------

24 nets changed their pins, 13 of them new. The stage removed the wires of the 11 that had any and the
detailed router routed the 24 again with 0 markers. Sign-off's [frozen] counts 39 nets rerouted and 0 cells
added, removed, resized or moved. runs/patch_wires.py, which compares every net's wire between the two
databases, finds 41 nets with changed wiring: the 24, and 17 that the router's repair moved near them,
among them five clock nets (clock_pin_out, clock_west_out, clknet_0_pclk, clknet_4_9_0_pclk and
clknet_leaf_3_clock_registers_0_out). The clock tree keeps its cells, places and sinks.

What was tried to keep the upper layers as they were:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Try
     - Result
   * - Signal layers M2 to M4 for the patch's routing
     - The global router stops: the tiles' pins reach M5 (GRT-0029)
   * - Signal layers M2 to M5
     - The detailed router stops on the routed clock nets above M5 (DRT-0415)
   * - M2 to M7, with no global-routing room on M6 and M7 (kept)
     - Routes, 0 markers; new nets still reach M5 and M6 in the detailed router
   * - The same, with every other routed net's wire held FIXED
     - The same 41 nets and layers as without

flow/patch_layers.py compares the base's and the patched GDS layer by layer, the top cell's own shapes
and its vias (build/lutmm/patch_layers.tsv, in the hand-off as lutmm_patch_layers.tsv). The placed cells
are the same (152,873 in the top cell). Shapes differ on M1 to M7 and V1 to V6, so a re-spin of
release 1.2 needs those 13 masks. M8, M9, V7 and V8, the base layers and the tiles are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Layer
     - Shapes, base
     - Shapes, patched
     - Area that differs (µm²)
   * - M1
     - 1,861,712
     - 1,861,723
     - 0.0543
   * - M2
     - 5,899,925
     - 5,900,026
     - 2.2429
   * - M3
     - 5,061,552
     - 5,061,683
     - 2.0451
   * - M4
     - 1,444,073
     - 1,444,157
     - 2.8373
   * - M5
     - 436,363
     - 436,450
     - 1.7881
   * - M6
     - 67,803
     - 67,852
     - 1.1932
   * - M7
     - 21,274
     - 21,292
     - 0.0794
   * - V1 to V6
     - 
     - 
     - 0.0164 to 0.1358 each

The new paths
-------------

The final stage times setup at SS and hold at FF into each used flop and into prdata[4]; runs/patch_terms.tcl
times each base net that a spare reads. From build/lutmm/logs/final.log and patch_terms.log::

    patch path: to prdata[4]$_SDFF_PN0_/D, setup 2477.0 ps at SS, hold 40.5 ps at FF
    patch path: to spare_sequencer_flop_1/D, setup 225.6 ps at SS, hold 33.3 ps at FF
    patch path: to spare_crossing_flop_1/D, setup 730.1 ps at SS, hold none (asynchronous crossing) at FF
    patch path: to spare_crossing_flop_2/D, setup 4887.8 ps at SS, hold 15.4 ps at FF
    patch term: _14073_ into spare_sequencer_aoi22_1/B1, setup 382.3 ps at SS, from u_sequencer.outstanding_q[3]
    patch term: _13973_ into spare_sequencer_nand2_1/A, setup 225.6 ps at SS, from core_reset$_DFF_P_/QN

The set path from the credit compare (outstanding_q[3] through the AND4, AND5 and the two OA21 of b) takes
408.7 ps from the clock pin, of which the AOI22 and the NOR2 add 34.7 ps. The worst path into the spare
flop is the clear term, from the core reset register through the reset tree and the clear acknowledge's
D net, with 225.6 ps of slack. The first synchronizer stage has setup under the crossing's 833 ps
maximum delay and no hold check. No hold fix was needed, so no spare buffer was used. The top's worst
slacks at its final stage are those of the base, +26.84 ps setup and +5.31 ps hold.

Flat timing over the hierarchy
------------------------------

``make check-flat-timing-top`` on patch-1 (PASS, 4 of 4 sessions) gives what release-7 gave: func SS setup
+5.3 ps and hold +19.1 ps, func FF setup +170.4 ps and hold +2.3 ps, shift met at SS and FF. The patch
moves neither margin.

The setup figure is set by the input port act_valid into u_distributor.beat_q[1] at SS (release-7's
report and patch-1's alike). The port's 420 ps budget counts from the mean clock arrival at the tiles'
registers, 573.3 ps at SS in this session, while the capturing register sits on the top's own tree at
483 ps, and the path runs through hold25906 (HB4xp67, 119.6 ps), a delay cell that the ECO put there for
hold::

    573.3   g_tile[5].u_tile/g_lane[2].u_lane.lookup[53]$_DFF_P_/CLK (the reference)
    420.0   993.3 v input external delay
    119.6  1195.4 v hold25906/Y (HB4xp67_ASAP7_75t_R)
           1268.2   data arrival time
           1273.5   data required time (capture at 1316.1, less 25.0 uncertainty and 17.6 setup)
              5.3   slack (MET)

The hold figure, +2.3 ps at FF, is the tile's own: a scan stitch from u_table.bank_entries[2092] (QN)
into bank_entries[772] (SI) in each tile, two registers behind different clock gates of the table, 43.5
ps of reconvergence pessimism removed. It is the tile's sign-off hold of +2.3 ps, and the tile is the
base's.

A rebuild from a fresh clone
----------------------------

A fresh clone of commit 0bcf4af, with ``build`` linked to an empty folder, ran ``make base THREADS=8`` and
then ``make top check-base THREADS=8`` (00:07:13 to 01:38:46 UTC on 2026-12-28). The base took 83 minutes
(the tile's GDS at 00:44:56, the top's at 01:29:58), the patch, final and GDS stages 9 minutes. The
patched top's final database, GDS, netlist, DEF and used list are the same bytes as patch-1's, and its
SPEF differs in the date line only. check-base failed on one file: the record listed the tile abstract's
FF view, which only an own check builds and which the base therefore lacks. The record no longer lists
it, and the clone's base then passed, 15 of 15 files the same bytes as release-7's. In the clone the top's
flow wrote the tile abstract again, since its stage hash holds the base's absolute path; the LEF,
SS view and latency it wrote are the same bytes as the base's.

The stall test at gate level
----------------------------

The top bench's stall test ran on patch-1's netlist with the tile's final netlist and the kit's cell
models (``make check-stall-gate``, 265 s)::

    stall run gate: PASS, 81 results checked in 17099 cycles, longest result latency 494 cycles (265 s)

On release 1.2's final netlists (the base's) it fails as it must (``make check-stall-damaged-gate``)::

    stall run gate: FAIL, the bench failed, 10 errors, the first: ERROR at cycle 348: STATUS with the first
    plane ready at a limit of 0 reads 00000008, expected 00000018 (242 s)

A first gate-level build stopped on a broken generated header, and the build after it, in the same
folder, left verilator's hierarchical block makes calling each other until the run was stopped. The
stall and sustained runs now remove their build folder first; the run above built from an empty folder.
