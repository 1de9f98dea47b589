r23: release 1.2, spare cells at every level of both outlines
==============================================================

Release 1.2 adds clusters of spare cells to the four levels (Kernite-PCA specification, Releases) as an ECO on their
signed-off routed databases: release 1.0's final slices and release 1.1's ECO tops. This run placed them, routed
their tie nets, signed off all four levels and ran the project's checks on them, in ``build/spares``, a tree of its
own beside the release 1.0 and 1.1 builds of r18, r21 and r22. Every session of ``spares/spares.tcl`` ran at 7
threads (``SPARES_THREADS``), so that two levels run side by side; the release 1.0 and 1.1 stages keep their 12.
The databases and the sign-off record come from one call of ``make spares SIGNOFF_FLAGS=--record``, started at
commit 475eaf7 (the round limit of dcc1ee9 was read by the make of the second top, which needed one round). That call
found the release 1.0 and 1.1 databases built and up to date, built every 1.2 stage of the four levels, and signed off
all four. It then failed in the project's checks, because the disk filled up (old build copies outside this project's
build folder held most of it): ``No space left on device`` in the scan shift check of the reduced outline, the spare
report and the endpoint comparison. Once space was freed, a second call at commit 5d93b27 ran the checks, the spare
report, the endpoint and power comparisons and the hand-off views on the same databases, and a third at a1da1b1 ran
the views' comparison again (the tops' LEF defines vias, which the comparison first refused) and the stamp check. The
release runs of the two tops, started beside the checks, had stopped on the full disk too and ran again from the
start.

Plan
----

A cluster is 14 cells: 2 ``INVx2``, 1 ``BUFx4``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AOI22x1``, 1 ``OAI22x1``,
1 ``XOR2x1``, 2 ``SDFHx1`` (the design's scan flop), 1 ``ICGx1`` (its clock gate), all LVT, and the ``TIELOx1``
that ties every input. A slice gets 20 clusters on a grid of 4 columns by 5 rows centred over its core (about 30 by
29 um), a top 28 along its spine (14 columns, 40.0 um apart from the west bus-stage column's centre to the east
one's, in 2 rows at a quarter and three quarters of the spine's height). Planned figures, and the goals at twice them:

============================ ========= ============ ============== ============ ================
Level                        Clusters  Spare cells  Share of cells Tie nets     Goals (cells, nets)
============================ ========= ============ ============== ============ ================
``pca_slice``                20        280          1.0%           20           560, 40
``pca_slice_reduced``        20        280          1.0%           20           560, 40
``kernite_pca``              28        392          1.5%           28           784, 56
``kernite_pca_reduced``      28        392          1.5%           28           784, 56
============================ ========= ============ ============== ============ ================

Each cell takes the qualifying site nearest its cluster's grid point, within 15 um across and 12 um up or down.
Sites in those windows, and why they were refused (the place session's counts, in order of the rules):

============================ ========= ========= ========== ============= ========== ========== ========
Level                        Sites     Cells     Keep-outs  M1/M2 wires   Clock      Slack      Usable
============================ ========= ========= ========== ============= ========== ========== ========
``pca_slice``                718,738   256,574   33,156     112,147       6,964      1,841      308,056
``pca_slice_reduced``        707,330   267,714   32,956     117,674       6,652      2,178      280,156
``kernite_pca``              1,253,834 158,256   11,535     761,271       10,799     3,639      308,334
``kernite_pca_reduced``      1,253,834 166,681   12,149     760,780       9,572      563        304,089
============================ ========= ========= ========== ============= ========== ========== ========

"Cells" are sites under a placed cell (logic, taps, macros), "keep-outs" the north strip, the 5 um bands at the banks'
pin edges and the macro halos. No spare took a site that any rule refused. The spine's M2 is busy, so at the top
three sites in five fail the M1/M2 rule.

Edits and routing
-----------------

============================ ============ ========== =============== ================================== ===========
Level                        Fill removed Tie nets   Mending rounds  Nets routed again beyond the ties  Router time
============================ ============ ========== =============== ================================== ===========
``pca_slice``                325          20         2               1 (``net1718``)                    18 min
``pca_slice_reduced``        343          20         1               0                                  14 min
``kernite_pca``              358          28         4               2 (``net14515``, ``_11502_``)      38 min
``kernite_pca_reduced``      368          28         1               0                                  17 min
============================ ============ ========== =============== ================================== ===========

"Router time" is the sum of the sessions: placement, the held route, the checks and mending rounds, fill and the
report.

The route of the tie nets, with every other signal net held, ended with no router marker at every level. The check
sessions then read the clusters' areas with every net released. Markers between a tie net and a held neighbour
(corner spacing on M3, as in release 1.1) took one round: the tie net was routed again with the neighbour kept as a
routed net, and no such neighbour moved.

The first sign-off of the base slice (before 475eaf7) failed ``routing`` on one rule::

    FAIL  routing      5 of 6 items passed, 536 s
            fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: inst:spare_c08_flop1 and
            lanes[0].u_lane/net1718 at 26.353 69.264 um, ...

``SDFHx1`` has M2 shapes of its own, and the end of a release 1.0 M2 wire of ``lanes[0].u_lane/net1718`` stopped
within the end-of-line keep-out of ``spare_c08_flop1``, just outside the cell. The site rule looks for wires that
cross a footprint, not for wire ends beside it. The check session had read the marker, but it named a cell and one
release 1.0 net, and the mending acted only on markers that named a routed net. From 475eaf7, a marker that names a
spare cell routes its net again, with every other net held, if that net is no clock net and has at least 15 ps of
slack; every net routed so far is checked in the next round. ``net1718`` (a lane data net) was routed again on the
base slice, and the top's first round found ``net14515`` beside a spare in the same way. Routing ``net14515`` moved it
into a corner-spacing violation with ``_11502_``, and each of three reroutes of ``_11502_`` met another held
neighbour (``net14503``, then ``_11955_``, ``net14502`` and ``net14506``), which the next round kept as routed nets;
the fourth round was clean. A clock net in such a marker (``clknet_4_11_0_clk_core_regs`` in round 1) was held and
not routed again. From dcc1ee9 the make allows eight rounds, as release 1.1's ECO does.

Timing and power against the start
----------------------------------

``make spares-slack`` timed every endpoint of each 1.2 level and of its start in both modes, setup at SS and hold
at FF, on the sign-off runs' netlists and SPEF (``spares/endpoint_slack.tcl``, with the clock gates read as sign-off
reads them), each top on its own slice views: release 1.0's views for the 1.1 start, the 1.2 views for the 1.2 top.
No endpoint was lost or added, and no constraint changed:

=========================== ====================== ====================== ============== =============================
Level                       Worst change, SS       Worst change, FF       Lost > 1 ps    Endpoints under 30 ps at the
                            (func and shift)       (func and shift)       (SS func)      start: worst change
=========================== ====================== ====================== ============== =============================
``pca_slice``               -3.8 ps at 209.6 ps    -0.21 ps               9              -0.41 ps (SS), -0.15 ps (FF)
``pca_slice_reduced``       -5.6 ps at 581.3 ps    -0.08 ps               5              -0.15 ps (SS), -0.08 ps (FF)
``kernite_pca``             -1.7 ps at 797.2 ps    -0.44 ps               3              none at SS, -0.27 ps (FF)
``kernite_pca_reduced``     -1.3 ps at 809.0 ps    -0.40 ps               2              -0.86 ps (SS), -0.09 ps (FF)
=========================== ====================== ====================== ============== =============================

Every loss over 1 ps is at an endpoint with more than 99 ps of slack. These losses were not traced to a particular
wire; the tie wires and the nets routed again add capacitance beside the nets that they pass. The worst slack of each
level and mode is the start's, except the reduced top's setup, +13.8 to +13.6 ps, and its endpoints under 30 ps lost
at most 0.86 ps (``u_pruning_unit.u_set_selector.excluded[10]_reg/D``, 29.6 to 28.7 ps). The flow's own report after
fill read the same: slices +11.0 and +2.6 ps of setup and +6.4 and +7.0 ps of hold, tops +54.8 and +13.6 ps
(clk_core setup) and +6.3 and +6.0 ps.

``make spares-power`` read leakage and total power at TT from the sign-off runs against the start's:

=========================== ======================= =======================
Level                       Leakage (change)        Total (change)
=========================== ======================= =======================
``pca_slice``               0.8217 mW (+0.0004)     39.080 mW (+0.001)
``pca_slice_reduced``       0.8200 mW (+0.0004)     39.175 mW (+0.001)
``kernite_pca``             0.4328 mW (+0.0005)     183.215 mW (+0.004)
``kernite_pca_reduced``     0.4333 mW (+0.0005)     183.969 mW (+0.004)
=========================== ======================= =======================

The spares' inputs are tied and their outputs open, so they draw leakage only, and the fill removed under them
(decaps included) drew some too. A top's figures are its own cells', each slice counted in its own run.

Sign-off
--------

``make spares SIGNOFF_FLAGS=--record`` signed off each level with its own configuration
(``signoff/LEVEL_spares.toml``), the slices first and each top with its own outline's 1.2 slice views, GDS and run.
``signoff run --release`` then ran on each with an ``--out`` folder of its own::

    SIGNOFF PASS pca_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pca_slice_reduced_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kernite_pca_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kernite_pca_reduced_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

    SIGNOFF PASS pca_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pca_slice_reduced_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kernite_pca_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kernite_pca_reduced_spares: 31 passed; not applicable: antenna, rebuilt, faults

======================== ============== ============== ================ ============ ==================================
Figure                   ``pca_slice``  reduced slice  ``kernite_pca``  reduced top  start (1.0 slices, 1.1 tops)
======================== ============== ============== ================ ============ ==================================
setup, SS                +11.0 ps       +2.6 ps        +54.8 ps         +13.6 ps     +11.0, +2.6, +54.8, +13.8 ps
hold, FF                 +6.4 ps        +7.0 ps        +6.3 ps          +6.0 ps      +6.4, +7.0, +6.3, +6.0 ps
cells added (at most)    280 (560)      280 (560)      392 (784)        392 (784)
nets rerouted (at most)  21 (40)        21 (40)        34 (56)          28 (56)
port skew clk_core, SS   22.5 ps        39.1 ps        30.1 ps          36.1 ps      22.5, 39.1, 30.1, 36.1 ps
clock slew, TT           24.1 ps        31.8 ps        48.9 ps          55.6 ps      the same
IR drop                  0.155%         0.258%         1.19%            0.96%        the same
power, TT                39.080 mW      39.175 mW      183.22 mW        183.97 mW    39.079, 39.174, 183.21, 183.97 mW
leakage, TT              0.8217 mW      0.8200 mW      0.4328 mW        0.4333 mW    0.8214, 0.8196, 0.4323, 0.4327 mW
======================== ============== ============== ================ ============ ==================================

``frozen`` kept pins, pin order, outline, clock tree, placement and logic with 0 changes at every level. The
``spare_*`` exception covered 60 clock-tree and 40 logic changes in a slice and 84 and 56 at a top, which are the
spare flops and clock gates (one flop and one gate a cluster count against the clock tree as sinks and gates, each
flop against logic as a register) and nothing else: ``listed`` found no exception name without a change. The
top's power and leakage are its own cells', with each slice counted in its own run. ``equiv`` proved every level
against the same synthesized netlist as its start (release 1.0's slice synthesis, release 1.1's patched top), and
the slices' spare flops, whose clock and data are tied, raised no unmatched register. ``drc`` ran the deck on a
sample of windows, as in every run (42 of 208 in the base slice, 234 of 1,166 at a top). The top's two control
mutants that survive since r03 (97, 101) survive here too.

Project checks, reach and readiness
-----------------------------------

``make spares-checks`` ran the released checks in the tree on the four 1.2 databases and their sign-off runs, with
the flat timing check of 82a30cf, which times the registers behind clock gates in shift mode (see the weaknesses
below). Every check passed:

=============================== ========================================== =========================================
Check                           Base outline                               Reduced outline
=============================== ========================================== =========================================
scan shift                      21 slice chains (5,572 flops) and 105 top  the same
                                chains (27,486 flops), longest 266
reset (four-state RTL)          every control output known after each      the same
                                reset alone and both together
SLVT share                      slice 0.45%, top 0.08%                     slice 0.31%, top 0.08%
utilization and channels        slice 51.12% (band 50 to 52%); channels    slice 53.02% (at most 56%); the same
                                8.016, 10.944 and 11.008 um                channels
flat timing, func               setup +11.0 ps (SS); hold +22.1 ps (SS),   setup +2.6 ps (SS); hold +25.6 ps (SS),
                                +6.3 ps (FF)                               +6.0 ps (FF)
flat timing, shift              hold +22.1 ps (SS), +6.3 ps (FF)           hold +25.6 ps (SS), +6.0 ps (FF)
=============================== ========================================== =========================================

In both modes 27,513 register clock pins are clocked and 216 are held constant: the spare flops, whose clock is tied
low (40 in each slice, 56 at the top).

``make spares-report`` wrote each level's spare list (``spares.csv``: name, master, place, cluster) and
``spare_reach.csv``, and checked every spare's connections. Readiness passed at all four levels: every input of a
spare is on its own cluster's tie net, driven only by that cluster's ``TIELOx1``, every output is open, and every
spare and tie net has dont_touch. On a copy of the base slice with ``spare_c00_buf0/A`` moved to a functional net,
the check failed as it must::

    FAIL  c00: spare_c00_buf0/A is on net _03195_, not spare_c00_tie

The other scripts of this release were each seen to fail once on a bad input when they were written, by hand and
not through make: ``spares/compare_slack.py`` on a table with one endpoint removed, ``spares/compare_views.py`` on a
truncated Liberty view, and ``spares/release_stamps.sh`` with a blank line added to ``eco/release_1_1.tcl`` (then
removed). The new case of ``check-flat-timing-broken`` (the SEQ views read unedited in shift mode) was run the same
way, by its command, and failed on the new line; ``make checks-broken`` was not run in this release.
``spares/compare_power.py`` was not run on a bad input.

Reach, from every register's centre to the centre of the nearest spare (um, largest and 95th percentile):

=========================== ================ ================ ================ ================
Nearest                     ``pca_slice``    reduced slice    ``kernite_pca``  reduced top
=========================== ================ ================ ================ ================
cluster (any spare)         26.0 / 18.5      24.4 / 18.1      33.7 / 27.0      31.8 / 24.7
``INVx2``                   27.6 / 21.6      27.1 / 21.0      37.0 / 29.4      34.7 / 27.4
``BUFx4``                   27.7 / 22.6      29.3 / 23.0      38.0 / 31.1      38.3 / 29.9
``NAND2x1``                 28.2 / 22.0      26.7 / 20.8      34.5 / 28.4      34.8 / 27.5
``NOR2x1``                  27.2 / 20.9      30.0 / 22.4      36.2 / 29.5      35.3 / 27.7
``AOI22x1``                 29.2 / 22.3      30.6 / 22.8      37.2 / 30.5      37.0 / 30.0
``OAI22x1``                 28.5 / 22.3      29.5 / 23.0      39.8 / 30.5      37.7 / 29.7
``XOR2x1``                  31.7 / 23.0      31.3 / 22.0      38.5 / 30.6      37.5 / 29.7
``SDFHx1``                  33.7 / 23.3      26.6 / 22.6      38.1 / 31.1      36.8 / 29.2
``ICGx1``                   28.4 / 22.4      28.9 / 22.2      38.6 / 31.5      38.6 / 30.8
registers beyond 30 um      0                0                76               25
=========================== ================ ================ ================ ================

No register of a slice is beyond 30 um of a cluster. At the tops, the grid's 40 um columns and two rows leave the
spine's corners between grid points just over 30 um away: 76 registers on the base top and 25 on the reduced top, at
most 33.7 um. Each cluster's centre lies within 6 um of its grid point (the median is under 1 um), and every one of
these registers is more than 30 um from every grid point (30.7 to 36.5 um), so the grid leaves them there, not a
refused site. A third row, or columns 30 um apart, would reach them at about twice the planned count. The registers
beyond 30 um, base top::

    u_pruning_unit.u_peak_ranker.gen_store[3].list[31]_reg         33.67 um
    u_pruning_unit.gen_history_cell[1].gen_history[2].slots[0]_reg 33.61 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[29]_reg         33.51 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[29]_reg         33.35 um
    u_pruning_unit.gen_history_cell[1].gen_history[1].slots[0]_reg 33.34 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[26]_reg         32.81 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[27]_reg         32.75 um
    u_spine_stage_0/slice_tap_data[3]_reg                          32.64 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[33]_reg         32.59 um
    u_pruning_unit.restart_count[3]_reg                            32.53 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[30]_reg         32.43 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[25]_reg         32.32 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[35]_reg         32.32 um
    u_spine_stage_0/slice_tap_data[4]_reg                          32.32 um
    u_result_formatter.buffer[239]_reg                             32.27 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[31]_reg         32.27 um
    u_pruning_unit.gen_history_cell[1].gen_history[2].slots[6]_reg 32.10 um
    u_spine_stage_0/slice_tap_data[6]_reg                          32.05 um
    u_pruning_unit.restart_count[1]_reg                            32.00 um
    u_pruning_unit.u_peak_ranker.slot_rank[25]_reg                 31.94 um
    u_result_formatter.buffer[429]_reg                             31.94 um
    table_read_address[2]_reg                                      31.94 um
    u_pruning_unit.u_peak_ranker.slot_rank[27]_reg                 31.89 um
    u_spine_stage_0/slice_tap_window_first_reg                     31.89 um
    u_pruning_unit.gen_history_cell[1].gen_history[1].slots[6]_reg 31.89 um
    u_spine_stage_0/slice_tap_data[5]_reg                          31.67 um
    u_pruning_unit.restart_count[2]_reg                            31.67 um
    u_pruning_unit.u_peak_ranker.slot_rank[26]_reg                 31.62 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[26]_reg         31.62 um
    u_pruning_unit.u_peak_ranker.slot_rank[22]_reg                 31.51 um
    u_result_formatter.buffer[543]_reg                             31.51 um
    table_read_address[3]_reg                                      31.46 um
    u_pruning_unit.gen_history_cell[1].gen_history[0].slots[4]_reg 31.46 um
    u_result_formatter.buffer[391]_reg                             31.45 um
    u_pruning_unit.set_credit[0]_reg                               31.40 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[30]_reg         31.35 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[34]_reg         31.29 um
    u_result_formatter.buffer[353]_reg                             31.29 um
    u_spine_stage_0/slice_tap_data[8]_reg                          31.24 um
    u_pruning_unit.gen_history_cell[1].gen_history[0].slots[0]_reg 31.24 um
    u_pruning_unit.u_peak_ranker.gen_store[7].list[25]_reg         31.13 um
    u_spine_stage_0/slice_tap_data[7]_reg                          31.08 um
    u_result_formatter.buffer[277]_reg                             31.08 um
    u_pruning_unit.load_active[0]_reg                              31.08 um
    table_read_address[7]_reg                                      31.02 um
    u_pruning_unit.u_peak_ranker.gen_store[4].list[27]_reg         31.02 um
    u_spine_stage_0/slice_tap_data[2]_reg                          30.97 um
    u_result_formatter.buffer[467]_reg                             30.92 um
    u_pruning_unit.gen_history_cell[1].gen_history[0].slots[3]_reg 30.86 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[22]_reg         30.86 um
    u_spine_stage_0/slice_tap_data[0]_reg                          30.81 um
    u_result_formatter.buffer[581]_reg                             30.75 um
    u_pruning_unit.u_peak_ranker.gen_store[4].list[25]_reg         30.75 um
    u_result_formatter.buffer[125]_reg                             30.75 um
    u_spine_stage_0/slice_tap_data[9]_reg                          30.70 um
    u_pruning_unit.restart_count[0]_reg                            30.65 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[34]_reg         30.65 um
    u_result_formatter.buffer[263]_reg                             30.59 um
    u_pruning_unit.u_peak_ranker.slot_rank[17]_reg                 30.54 um
    u_spine_stage_0/slice_tap_first_reg                            30.48 um
    u_spine_stage_0/slice_tap_data[1]_reg                          30.48 um
    u_pruning_unit.u_peak_ranker.gen_store[1].list[37]_reg         30.48 um
    table_read_address[6]_reg                                      30.43 um
    u_pruning_unit.u_peak_ranker.gen_store[3].list[35]_reg         30.38 um
    u_pruning_unit.u_peak_ranker.gen_store[4].list[31]_reg         30.37 um
    u_pruning_unit.u_peak_ranker.gen_store[5].list[26]_reg         30.37 um
    u_result_formatter.buffer[505]_reg                             30.32 um
    u_pruning_unit.u_peak_ranker.gen_store[4].list[26]_reg         30.27 um
    u_pruning_unit.u_peak_ranker.slot_rank[18]_reg                 30.21 um
    u_pruning_unit.gen_history_cell[1].gen_history[1].slots[12]_reg 30.21 um
    u_pruning_unit.set_ready[0]_reg                                30.16 um
    u_pruning_unit.gen_history_cell[1].gen_history[0].slots[6]_reg 30.16 um
    u_pruning_unit.u_peak_ranker.slot_rank[23]_reg                 30.11 um
    u_result_formatter.buffer[225]_reg                             30.11 um
    u_pruning_unit.gen_history_cell[1].gen_history[2].slots[3]_reg 30.10 um
    u_result_formatter.buffer[301]_reg                             30.05 um

Reduced top::

    u_spine_stage_0/slice_tap_data[5]_reg                          31.83 um
    u_spine_stage_0/slice_tap_data[7]_reg                          31.67 um
    u_spine_stage_0/slice_tap_data[6]_reg                          31.62 um
    config_candidate[0]_reg                                        31.32 um
    u_result_formatter.buffer[286]_reg                             31.08 um
    u_result_formatter.buffer[134]_reg                             31.08 um
    table_write_data[46]_reg                                       30.89 um
    table_write_address[0]_reg                                     30.81 um
    u_spine_stage_0/slice_tap_data[8]_reg                          30.70 um
    u_result_formatter.buffer[575]_reg                             30.59 um
    table_write_address[3]_reg                                     30.56 um
    u_spine_stage_0/slice_tap_data[9]_reg                          30.48 um
    table_read_request_reg                                         30.46 um
    table_write_address[5]_reg                                     30.46 um
    table_write_address[6]_reg                                     30.43 um
    u_spine_stage_0/slice_tap_data[4]_reg                          30.43 um
    u_pruning_unit.u_peak_ranker.gen_store[1].list[9]_reg          30.32 um
    table_write_address[2]_reg                                     30.27 um
    u_result_formatter.buffer[271]_reg                             30.27 um
    table_write_data[45]_reg                                       30.24 um
    config_candidate[2]_reg                                        30.24 um
    table_write_data[44]_reg                                       30.24 um
    u_spine_stage_0/slice_tap_data[2]_reg                          30.11 um
    u_pruning_unit.u_peak_ranker.gen_store[4].list[13]_reg         30.10 um
    table_write_valid_reg                                          30.08 um

Hand-off views
--------------

``make spares-handoff`` wrote the tops' LEF and Liberty views at SS, FF and TT, each in a session of its own on the
1.2 slices' views (the slices' own were written before the tops ran), and compared every level's views with those of
its start (``spares/compare_views.py``: every pin shape of the abstract, every Liberty table of every arc):

============================= ========================= ================================ =======================
Level, against                LEF                       Liberty, largest difference      Outside the scan ports
============================= ========================= ================================ =======================
``pca_slice``, 1.0            identical, byte for byte  0.39 ps (SS, ``peak_data[22]``)  0.39 ps
``pca_slice_reduced``, 1.0    identical, byte for byte  0.36 ps (SS, ``scan_out[18]``)   0.31 ps
``kernite_pca``, 1.1          identical, byte for byte  0.35 ps (SS, ``scan_out[25]``)   0.20 ps
``kernite_pca_reduced``, 1.1  identical, byte for byte  0.36 ps (SS, ``scan_out[102]``)  0.24 ps
============================= ========================= ================================ =======================

Pin capacitances moved by at most 0.073 fF. Each Liberty view's cell area grew by the spares' area (223 um2 at a top),
which the timing does not use. No table was added or lost.

Rehearsal of a metal-only change
--------------------------------

``make spares-rehearsal`` copies the base slice's 1.2 database into a tree of its own (``build/rehearsal``) and
makes one metal-only change there with ``spares/rehearsal.tcl``. It picks the two-pin functional net with at least
50 ps of setup slack, off the clock network, whose driver and load both lie within 10 um of a spare ``BUFx4`` and
whose detour through it is shortest::

    rehearsal: lanes\[0\].u_lane/_3329_ from lanes\[0\].u_lane/_7167_/Y to lanes\[0\].u_lane/_7168_/B,
      setup slack 509.1 ps, hold slack 92.4 ps, through spare_c12_buf0 (0.9 um of detour)
    rehearsal: spare_c12_buf0/A on lanes\[0\].u_lane/_3329_, spare_c12_buf0/Y drives lanes\[0\].u_lane/_7168_/B
      on spare_c12_buf0_y, spare_c12_tie keeps 31 inputs

The procedure:

1. Lift dont_touch from the buffer and its tie net (the database refuses a new connection on either), move the
   buffer's input from the tie net to the net, give the load a new net (``spare_c12_buf0_y``) driven by the buffer's
   output, and set dont_touch again. No cell is added, moved or resized, and the fill stays.
2. Remove the wires of the net and of the tie net, and route those two and the new net with every other net held
   (``spares/spares.tcl``, steps route, check and mend, with the three nets listed in ``spares_route_nets.txt``). One
   mending round routed one of them again beside two neighbours, which did not move.
3. Stream the GDS and sign off with ``spares/pca_slice_rehearsal.toml``, whose ``[frozen]`` table starts from the 1.2
   base slice and keeps ``base_layers``, logic, pins, pin order and outline, with no exception.

Verdict: every check that judges the design passed, 29 of them: ``frozen`` with 0 changes in ``base_layers`` and in
logic (the spare buffer reads as an added buffer, which logic allows), 0 cells added, removed, resized or moved and 4
nets rerouted; ``equiv`` against release 1.0's synthesis; ``routing``, ``drc`` and ``lvs``; setup +11.0 ps and hold
+6.4 ps, as the 1.2 slice. The first run said SIGNOFF FAIL on ``record`` alone, because the scratch configuration had
no row in ``runs/signoff.csv``. Run again with ``--record``, it says SIGNOFF PASS (29 passed), and its figures are
the rows of ``pca_slice_rehearsal`` in that file. So ``base_layers`` and ``equiv`` can judge such a change.
The rehearsal is not a release, and its database is not a hand-off view.

Release 1.1 findings
--------------------

Sign-off holds nets with a non-default rule to the LEF's spacing, not to the rule's. Release 1.1's base ECO routed
one such net again: ``clknet_0_u_pruning_unit.gen_history_cell[0].gen_history[1].history_clk``, the root of a gated
history clock, whose rule ``CTS_NDR_64`` doubles the LEF spacing on every layer. ``spares/ndr_spacing.tcl`` measured
the edge-to-edge spacing of each of its wires and patches to the nearest shape of any other net on the same layer
(wires, patches, vias and special wires; cell pins and obstructions are not measured), on both 1.1 tops:

======= ================= ============================= ================================
Layer   Rule / LEF (um)   Base 1.1 top: smallest, below  Reduced 1.1 top: smallest, below
                          the rule                       the rule
======= ================= ============================= ================================
M2      0.036 / 0.018     0.018, 1 of 12 segments       0.018, 2 of 10 segments
M3      0.036 / 0.018     0.052, 0                      0.052, 0
M4      0.048 / 0.024     0.061, 0                      0.061, 0
M5      0.048 / 0.024     0.072, 0                      0.072, 0
M6      0.064 / 0.032     0.096, 0                      0.085, 0
M7      0.064 / 0.032     0.160, 0                      0.096, 0
======= ================= ============================= ================================

No shape is below the LEF's spacing. On the base top one 36 nm M2 stub of the root sits 0.018 um from a wire of
``_14834_``, half the rule. The reduced ECO did not route this net; its release 1.0 wire has two M2 segments at
0.018 um (``_06667_``, and a patch 0.027 um from the VDD rail). Release 1.0's base top had three M2 segments of the
same net below the rule, so the 1.1 reroute left one of them. The rule is met on M3 to M7 at both tops. Release 1.2
routes no clock net again: every clock net in a mending marker was held.

Not done, and weaknesses
------------------------

* A cluster whose grid point falls on a bank is split across it. The site rules leave the bank's sides, and each cell
  takes the nearest usable site on either side, so clusters ``c12`` and ``c13`` of the base slice spread over about
  50 um, with tie wires crossing the bank on upper metal, and ``c08`` and ``c09`` of the reduced slice over about
  50 um too. Every register is still within 30 um of a cluster, but a change that needs two cells of such a cluster
  has them far apart. Placing each cell nearest the cluster's first cell, rather than its grid point, would keep a
  cluster whole; it was not tried.
* The site rule reads wires that cross a footprint, not wire ends beside it. The end-of-line keep-out that this
  missed on the base slice is mended by rule now, which routes the neighbour again, but a later change cannot rely
  on every spare's surroundings being clear of such wire ends.
* ``drc`` runs the deck on a sample of windows (42 of the base slice's 208), so it did not read every cluster; the
  routing check reads the whole die.
* ``make eco`` (release 1.1) ran as one call at the end of this run, at c7ae822, and passed: the 1.1 ECO stages were up
  to date, both 1.1 tops said SIGNOFF PASS (31 checks each, ``kernite_pca_eco`` and ``kernite_pca_reduced_eco``),
  release 1.0's base slice was signed off again on the way (29 checks, SIGNOFF PASS; its log no longer ended in its
  verdict), the project's checks passed on both 1.1 tops and the 40 release 1.0 stamps were unchanged. A first
  attempt a few minutes earlier found release 1.0's base slice GDS (``build/pca_slice/final.gds``) missing and
  streamed it again from release 1.0's unchanged DEF; it was then stopped, and a second started beside it collided
  with it in the sign-off folders, so both were stopped before the clean call. The GDS was there when r22's
  sign-off read it; what removed it during this run was not found. The new file holds the same layout: a
  record-by-record comparison with a copy of release 1.0's GDS from an earlier build folder differs only in the 97
  date records (``BGNLIB``, ``BGNSTR``). No stage stamp covers the GDS.
* ``spares/spares.tcl`` repeats the hold and release procedures of release 1.1's ECO script, because
  ``eco/release_1_1.tcl`` is an input of release 1.1's ECO stamps and stays as it is.
* The top's two control mutants that survive on releases 1.0 and 1.1 (97, 101) survive on both 1.2 tops too;
  ``mutants`` passes at every level.
* A probe of the project's flat timing check found that in shift mode it timed no register behind a clock gate. With
  the kit's SEQ views read as they are, OpenSTA passes no clock through an ``ICGx1`` whose SE is held at 1, so 23,496
  register clock pins had no clock and 48,870 of 57,622 endpoints were untimed, and the check still passed, since it
  only asked for a positive worst slack. Sign-off's own timer reads the views without that arc condition, and so
  does the check from 82a30cf, which also fails when any register clock pin sees no clock
  (``check-flat-timing-broken`` reads the views unedited in shift mode and must fail). With every register timed,
  the base outline's shift hold at SS is +21.9 ps, not the +30.4 ps of r16 and r18; at FF it stays +6.3 ps, and
  func mode is unchanged. The reduced outline's shift figures do not change (+27.1 and +6.0 ps). Run again with the new check on
  release 1.1's ECO tops (``make -C build/eco check-flat-timing``), the base top's shift hold at SS is +22.1 ps where
  r22 read +30.9 ps, and the reduced top's stays +25.6 ps; every other figure of r22 is unchanged.
