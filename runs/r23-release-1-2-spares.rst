r23: release 1.2, spare cells at every level of both outlines
==============================================================

Release 1.2 adds clusters of spare cells to the four levels (Kernite-PCA specification, Releases) as an ECO on their
signed-off routed databases: release 1.0's final slices and release 1.1's ECO tops. This run placed them, routed
their tie nets, signed off all four levels and ran the project's checks on them, in ``build/spares``, a tree of its
own beside the release 1.0 and 1.1 builds of r18, r21 and r22. Every session of ``spares/spares.tcl`` ran at 7
threads (``SPARES_THREADS``), so that two levels run side by side; the release 1.0 and 1.1 stages keep their 12.
The databases come from ``make spares SIGNOFF_FLAGS=--record`` in one call at commit dcc1ee9 (the mending change of
475eaf7 and the round limit of dcc1ee9 are described below); that call found the release 1.0 and 1.1 databases
built and up to date, and built every 1.2 stage.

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

@TIMING@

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
    @RELEASE_TOPS@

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

@CHECKS@

Hand-off views
--------------

@VIEWS@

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

@MAKE_ECO@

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
* ``make eco`` (release 1.1) has still not run as one call. It would run both release 1.1 sign-offs again (about
  40 minutes on 16 cores), which write the folders that release 1.2's endpoint and power comparisons read, beside
  release 1.2's own runs. Its parts ran in r22 and each passed.
* The two control mutants that survive on release 1.0 and 1.1 (97, 101) are not rerun here: ``mutants`` passes in
  each 1.2 sign-off with the same list.
* A probe of the project's flat timing check found that in shift mode it timed no register behind a clock gate. With
  the kit's SEQ views read as they are, OpenSTA passes no clock through an ``ICGx1`` whose SE is held at 1, so 23,496
  register clock pins had no clock and 48,870 of 57,622 endpoints were untimed, and the check still passed, since it
  only asked for a positive worst slack. Sign-off's own timer reads the views without that arc condition, and so
  does the check from 82a30cf, which also fails when any register clock pin sees no clock
  (``check-flat-timing-broken`` reads the views unedited in shift mode and must fail). With every register timed,
  the base outline's shift hold at SS is +21.9 ps, not the +30.4 ps of r16 and r18; at FF it stays +6.3 ps, and
  func mode is unchanged. The reduced outline's shift figures do not change (+27.1 and +6.0 ps). @FLAT11@
