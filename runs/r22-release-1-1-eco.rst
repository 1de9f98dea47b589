r22: release 1.1, K above HYPS taken as HYPS, as an ECO on both outlines' signed-off tops
=========================================================================================

Release 1.1 takes a control packet with K from ``HYPS + 1`` to 31 with K = ``HYPS`` (Kernite-PCA specification,
Releases). This run made the change as an ECO on the signed-off top of each outline, ran sign-off on both in their own
configurations and ran the project's checks on them. It ran in a copy of the build folder of r18 and r21 (release
1.0, commit 8d98278), at 12 threads, from commits bd6abc3 to f328b30. The final base ECO database comes from
f328b30 and the reduced one from 797fcf4, which added the mending rounds below; f328b30's script made the reduced top
again, byte for byte in its database, DEF and netlist. The first sign-off, on the databases of b6876ae without the
mending rounds, is kept at the end of the section on sign-off; runs/runs.rst lists it as r22 and the final ECO as
r22b. ``eco/release_1_0_stamps.sh`` recomputed every one of the 40 stage stamps of release 1.0 from the checkout
before and after the ECO, and again after the runs of f328b30, and found none changed.

Plan
----

``eco/plan_cones.py`` read each outline's final netlist and the patched top synthesised in ``build/eco`` by the
released flow (19,931 cells), and traced the next-state cones of the 14 registers (``keep_count[4:0]_reg`` and
``u_config_parser.window_length[8:0]_reg``) back to registers. Each register's cone has 19 source registers: commit,
type, payload bits 8:0 and 20:16, the core reset and its own output. The plan was written before the ECO ran::

    register                                             old cone   new cone  new cone sources
    keep_count[0]_reg                                          31         22  19 registers
    ...
    u_config_parser.window_length[8]_reg                       33         20  19 registers

    old cones: 63 cells, 32 sources; new cones: 78 cells, 32 sources
    cells to add: 78 (1 AND2x2, 2 AND3x1, 2 AND4x1, 1 AND5x1, 2 AO21x1, 1 AOI211x1, 1 AOI21x1, 28 BUFx2,
                      14 INVx1, 8 NAND2x1, 1 NOR2x1, 11 OA211x2, 3 OA21x2, 1 OAI21x1, 1 OAI22x1, 1 OR5x1)
    cells to remove: 39 (1 AND2x2, 2 AND3x1, 2 AND4x1, 11 AO21x1, 1 AOI211x1, 11 AOI21x1, 2 BUFx2, 1 NOR2x1,
                         3 OA21x2, 2 OAI21x1, 1 OAI22x1, 2 OR4x1)
    old cone cells kept, as other logic reads them: 24
    nets to route: 78 new, 53 kept nets whose pins change (32 sources that gain loads); 131 in all

That is the base outline. The reduced top's cones hold fewer repair buffers (58 cells, 20 of them kept), so its plan
removes 38 cells and routes 127 nets. Each ECO configuration bounds ``cells_added`` at 156 and ``nets_rerouted`` at
twice its plan's nets (262 and 254), and lists the removed cells under ``[frozen] except``.

This is the second plan. The first left out the 28 synthesis buffers of the new cones (50 cells to add, 103 and 99
nets), on the view that the routed top's repair had sized those loads already. It had not: without them sign-off
found 22 pins over the slew limit on the base top, all at inputs of new cells (0.360 ns against 0.32 ns at
``eco11_cell_43/A2``). The runs below that used the first plan say so.

The new cases on release 1.0
----------------------------

The patched bench reads the cases that the patched generator writes in ``build/eco/tests/cases``. Appended to
``malformed``: a K = 0 packet with a new length (dropped, the windows keep N = 2 and K = 3), then (3, 13), (3, 2),
(5, 16) and (2, 31). Appended to ``config``: (6, 31) at symbol 1 of a window and (3, 13) between the cells of a
window's first symbol, each taking effect at the next window start. ``signoff run eco/cases_on_1_0.toml --only
gatesim`` ran them on release 1.0's synthesised and final netlists, and ``eco/cases_on_1_0.py`` read its report::

    fail final/test=malformed: ... BENCH FAIL test=malformed seed=1 errors=491
    fail final/test=config: ... BENCH FAIL test=config seed=1 errors=1172
    fail final/test=pruning: ... BENCH FAIL test=pruning seed=1 errors=75
    cases_on_1_0: passed

The three runs fail from every start on both netlists, and the other nine pass. ``pruning`` fails because its (2, 16)
packet of release 1.0 is now taken. On a sign-off report where every run passes (release 1.0's own cases on release
1.0), the script fails, as it must (``cases_on_1_0: FAILED``).

ECO
---

``eco/release_1_1.tcl`` ran on each outline's release 1.0 top in a chain of sessions that ``make eco-kernite_pca``
and ``make eco-kernite_pca_reduced`` start. The edit session copied the cones and removed what they left dead,
placed each new cell from the middle of the registers that it feeds and of its inputs' drivers (no start cell
moved), and removed the wires of the nets whose pins changed. The route session held every other signal net as
special wires, routed, and released the held nets. Then came the mending rounds: a check session read the routed
nets' area with every net released, by the router's own checker, and listed the routed nets of each marker between
two nets and the neighbours that those markers named; a mend session routed those nets again, with the other routed
nets and every neighbour named so far kept as routed nets and every other net held; and the next check read the
area again. The fill session filled and wrote the final views, and the report session timed the final database.
The route of the base top::

    eco: 38 nets over a new cell routed again, 26951 nets held while the router runs
    route: 0 markers after detailed route 1, 0 nets in those on routed nets, 0 of them held
    eco: 169 nets routed, held nets released
    mend: 176 markers in the routed area (154.6 x 49.0 um) after round 0: 4 on one routed net, left; 22 routed nets and 30 neighbours in those between nets
    mend: round 1 routed 22 nets again and changed 4 of their neighbours, 0 router markers, none on a routed net
    mend: 158 markers in the routed area (158.8 x 49.0 um) after round 1: 4 on one routed net, left; 8 routed nets and 12 neighbours in those between nets
    mend: round 2 routed 8 nets again and changed 3 of their neighbours, 0 router markers, none on a routed net
    mend: 213 markers in the routed area (187.6 x 49.0 um) after round 2: 7 on one routed net, left; 3 routed nets and 3 neighbours in those between nets
    mend: round 3 routed 3 nets again and changed 1 of their neighbours, 0 router markers, none on a routed net
    mend: 210 markers in the routed area (187.6 x 49.0 um) after round 3: 7 on one routed net, left; 0 routed nets and 0 neighbours in those between nets
    mend: _12674_ routed again, with net16604 kept routed, as eco/routing_marks.txt names
    mend: round 4 routed 1 nets again and changed 1 of their neighbours, 0 router markers, none on a routed net
    mend: 209 markers in the routed area (187.6 x 49.0 um) after round 4: 7 on one routed net, left; 0 routed nets and 0 neighbours in those between nets
    mend: clean after round 4
    eco: 176 nets routed in all

The checker's other markers in the area name no routed net, or one routed net alone: they lie in release 1.0's
routing or on a single net's own shapes, where the router reads none, and sign-off's routing check, which reads the
layout afresh, lists none of them (below).

================================= ======================== ========================
                                  base                     reduced
================================= ======================== ========================
cells added / removed / resized   78 / 39 / 0              78 / 38 / 0
nets routed by the ECO's route    131 changed, 38 over     127 changed, 33 over
                                  a new cell: 169          a new cell: 160
router markers by pass (route)    342, 23, 11, 5, 5, 0     285, 23, 8, 4, 4, 0
mending rounds                    4 (22, 8, 3 nets routed  2 (8, 1 nets routed
                                  again; 30, 12, 3         again; 10, 1 neighbours
                                  neighbours named; then   named)
                                  ``_12674_`` of
                                  eco/routing_marks.txt)
neighbours that the router moved  7 (4, 3, 1, 1 by round;  1
                                  some twice)
nets routed in all                176                      161
nets rerouted (sign-off)          224                      200
route session                     228 s (detailed route    187 s (1 min 55 s,
                                  2 min 20 s, 9.3 GB)      8.6 GB)
check / mend sessions             50-74 s / 216-237 s      50-65 s / 198-216 s
                                  (a check reached 28 GB)
whole ECO, edit to report         25 min                   14 min
================================= ======================== ========================

Each neighbour that the router moved in a mending round is counted among the nets routed.

The route was the hard part, and these versions came before the one above:

* With the whole routing free, as the closing pass of r20 routes, the router read 432 markers on the reduced top in
  its first pass, most of them in routing that the ECO did not touch, and mended them by ripping up neighbours: 0
  markers after seven passes (32 minutes, 24.9 GB), and sign-off said SIGNOFF FAIL on one goal alone,
  ``nets_rerouted`` 489 against 198. On the base top it stopped twice on pins without an access point (DRT-1231, on
  ``u_pruning_unit...slots[50]_reg/SE`` and ``...list[45]_reg/D``), and once that was handled, it kept 351 markers
  through all 64 passes, 340 of them M2 and M1 spacing between gated clock roots and the supply rails.
* With every other signal net held as special wires, in the session that had read the database, the router crashed
  at the end of its last pass (``double free or corruption``) on both tops. Dropping the pin access points that
  release 1.0's router had stored in the database ended the crash.
* From a DEF of the edited top the router ran clean too, but a database read from DEF has no kept modules, so the
  flow's timer found no parasitics for their nets (STA-1650) and read hold at -32.0 ps where sign-off read +5.8 ps.
* With the new cells placed at their registers alone, two cells of the base top stood beside
  ``keep_count[4]_reg``, 40 um from their sources, and sign-off found 41 pins over the slew limit (0.412 ns against
  0.32 ns at ``eco11_cell_49/B``). They now start between their registers and their inputs' drivers.

The router checks a new wire against a held one without the corner and end-of-line rules, and sign-off's routing
check finds those. On the first held-net databases (commit 818c8e9) it counted 35 violations on the base top and 12
on the reduced one, and on those of b6876ae 36 and 13 (below), corner spacing and end-of-line rules on M2 to M5,
each between a routed net and a held neighbour, for example ``_00048_`` (a source net of the cones) and
``_09379_``, corner spacing on M2 at 100.109, 35.001 um. The mending rounds above came out of these trials:

* A second route in the route session, over the true wires of the held nets within 0.1 um of a routed wire (1,477
  nets on the reduced top), stopped on the router's guide checks (DRT-0218 on 895 nets, "pin not covered by
  guide"). The router reads the design once a session: in the session of the first route it still had those nets
  as special.
* For the same reason a check in the session of a route reads the held nets as special: the router's checker found
  4 markers in the base top's area there, and 176 in a session of its own. A route in the session of a check sees
  no net held: it began to route the whole top (27,161 nets, 20 GB, 365 markers at a fifth of its first pass) and
  was stopped. Hence a check session and a mend session in each round.
* Routing again both nets of each marker, with every other net held, left 53, 43 and 41 nets in such markers after
  three rounds on the base top: each rerouted neighbour met other held wires.
* Keeping as routed nets, besides the named neighbours, every net with a wire within 0.2 um of a wire to route
  (2,215 nets on the base top) let the router move 84 of them in one round, against the goal of at most 262
  rerouted nets; 15 routed nets were still in markers after it.
* With only the named neighbours kept routed, and the routed nets of earlier rounds held, a neighbour that the
  router moved met a held routed net: the base top went 22, 9, 7. Keeping every routed net as a routed net too gave
  the rounds above.
* A check session of one top beside the route of the other ran out of memory: the check had reached 28 GB when the
  kernel stopped it. The ECOs of the two tops run one after the other.

Timing
------

Flow figures of the report session, on extracted parasitics, against release 1.0's final stage:

============================ ================ ================ ================ ================
Figure (ps)                  base 1.0         base 1.1         reduced 1.0      reduced 1.1
============================ ================ ================ ================ ================
clk_core setup, SS           +54.7            +54.7            +13.8            +13.8
clk_core hold, FF            +8.4             +8.3             +6.0             +6.0
clk_bus setup, SS            +277.4           +277.8           +256.1           +255.9
clk_bus hold, FF             +9.9             +9.9             +9.4             +9.3
============================ ================ ================ ================ ================

Sign-off reads the same setup within 0.1 ps, and on the base top 2 ps less hold (+6.3 ps), as it did on release 1.0
(r16: +8.4 ps in the flow, +6.3 ps at sign-off); on the reduced top it reads the same +6.0 ps.

Sign-off
--------

``signoff run signoff/kernite_pca_eco.toml -j 7 --record`` and the same on ``signoff/kernite_pca_reduced_eco.toml``
on the final databases of f328b30 (base) and 797fcf4 (reduced; the script of f328b30 made it again byte for byte,
below)::

    SIGNOFF PASS kernite_pca_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kernite_pca_reduced_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

                 base                                          reduced
    slack        setup +54.8 ps (SS), hold +6.3 ps (FF)        setup +13.8 ps (SS), hold +6.0 ps (FF)
    frozen       pins, pin_order, outline, clock_tree,         the same
                 placement: 0 changes (39 listed removals)     (38 listed removals)
    goals        cells_added 78 (at most 156),                 cells_added 78 (at most 156),
                 nets_rerouted 224 (at most 262)               nets_rerouted 200 (at most 254)
    clocks       port skew 30.1 ps clk_core, 43.4 ps clk_bus;  port skew 36.1 ps clk_core, 13.3 ps clk_bus;
                 clock slew 48.9 ps at TT                      clock slew 55.6 ps at TT
    electrical   0 pins over; worst data slew 282.3 ps (SS)    0 pins over; worst data slew 305.4 ps (SS)
    ir           VDD 1.19 %, VSS 0.98 % (at most 1.8 %)        VDD 0.96 %, VSS 0.99 % (at most 1.8 %)
    lvs          0 shorts, 0 of 27163 nets open                0 shorts, 0 of 27808 nets open
    power        183.21 mW                                     183.97 mW
    routing      0 violations, 0 opens, 0 shorts               0 violations, 0 opens, 0 shorts
    drc          0 markers in judged rules (234 of 1166        the same
                 windows)
    mutants      100 % (30 of 30), control 90 % (18 of 20)     the same

Every other check passed: lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, size,
placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions and levels. The two control
survivors are r03's (97 and 101). Each run wrote its 15 figures to runs/signoff.csv. The four rows of the first
sign-off below were taken off signoff/pending, which is empty again.

Then ``signoff run signoff/kernite_pca_eco.toml -j 7 --release --out build/signoff/kernite_pca_eco_release`` and the
same on the reduced configuration, each in a folder of its own so that the project's checks could read the
``--record`` runs' folders meanwhile::

    SIGNOFF PASS kernite_pca_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kernite_pca_reduced_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each compared its 17 figures with the record (``record`` 17 of 17 passed) and found nothing open. The reduced top's
release run judged the GDS that f328b30's script streamed again from the unchanged DEF.

On the first ``--record`` run of the reduced top the rows still stood, and its routing check failed only for that
("nothing fails under the pending row kernite_pca_reduced_eco:routing: remove the row"); the run was stopped there.
On the first run of the base top (the databases of 797fcf4) routing failed on one violation, corner spacing on M3
at 136.791, 33.293 um, between ``_12674_`` and ``net16604``: two nets that release 1.0 routed and the ECO left as
they were (their wires equal release 1.0's shape for shape). The ECO's checker first read that marker in its check
after round 2, not in those after the route and round 1; its check after round 3 read 28 markers between two
untouched nets in the area. Sign-off's routing check names that one alone. It is listed in
``eco/routing_marks.txt``, and the base ECO's last round routes ``_12674_`` again with ``net16604`` kept routed
(f328b30). That run was stopped too, and no figures of the stopped runs are kept in runs/signoff.csv.

First sign-off, on the databases of b6876ae (route without the mending rounds)::

    SIGNOFF FAIL kernite_pca_eco (not signed off): 28 passed; failed: routing, drc
    SIGNOFF FAIL kernite_pca_reduced_eco (not signed off): 28 passed; failed: routing, drc

                 base                                          reduced
    goals        nets_rerouted 207 (at most 262)               nets_rerouted 198 (at most 254)
    routing      36 violations (Corner_Spacing M2 6, M3 21,    13 (Corner_Spacing M2 1, M3 7, M4 1,
                 M4 2; Lef58EolKeepOut M2 3, M5 3;             Lef58EolKeepOut M3 3;
                 Lef58SpacingEndOfLine M2 1)                   Lef58SpacingEndOfLine M3 1)
    drc          M2.S.6 6, M3.S.6 20 (corner to corner, 20 nm) M2.S.6 1, M3.S.6 7

Every violation that its routing check listed joined a net that the ECO routed to one that it held, by a comparison
of the final DEF with release 1.0's: 36 of 36 on the base top and 13 of 13 on the reduced top, all inside x 45 to
152 um and y 17 to 49 um, and the deck's corner-to-corner markers lay at the same places. Every other check passed
as above (setup +54.8 and +13.8 ps, hold +6.0 ps on both). The four rows stood in signoff/pending until the runs
above.

The project's checks
--------------------

``make eco-checks``'s recipe (``make -C build/eco checks`` for each outline) ran the released checks in the patched
copy, on both final ECO tops with the released slices, after their ``--record`` runs. All passed:

========================== ============================================ ============================================
Check                      base                                         reduced
========================== ============================================ ============================================
scan shift                 105 chains of the top, 21 of the slice,      the same chains, longest 266
                           longest 266
reset (four-state, RTL)    every control output known after each reset  the same
SLVT share                 slice 0.45%, top 0.08%                       slice 0.31%, top 0.09%
utilization, channels      slice 50.87%; channels 8.016, 10.944,        slice 52.77%; the same channels
                           11.008 um
flat timing, func          setup +11.0 ps (SS), hold +22.1 ps (SS),     setup +2.6 ps (SS), hold +25.6 ps (SS),
                           +6.3 ps (FF)                                 +6.0 ps (FF)
flat timing, shift         hold +30.9 ps (SS), +6.3 ps (FF)             hold +25.6 ps (SS), +6.0 ps (FF)
========================== ============================================ ============================================

The reset check ran on the patched RTL of the copy. ``eco/release_1_0_stamps.sh`` recomputed the 40 stage stamps of
release 1.0 after the ECO and found none changed; on a copy whose ``flow/lib/route.tcl`` had one more blank line it
failed, naming the four route stamps, as it must.

Slice-facing spine registers
----------------------------

The flow asks for 58 ps of hold at the spine stages' registers that capture from a slice, where sign-off asks for
8 ps. ``make eco-spine-hold`` read flat hold slack at those 164 registers on both ECO tops, with the released slices'
netlists and parasitics::

    base     SS  worst +119.2 ps at u_spine_stage_2/top_peak_data[16]_reg
             FF  worst +63.9 ps at u_spine_stage_1/top_peak_data[33]_reg
    reduced  SS  worst +128.7 ps at u_spine_stage_1/top_tap_credit_reg
             FF  worst +61.8 ps at u_spine_stage_2/top_peak_valid_reg
    none below 50 ps on either top

No slice-facing register comes within 50 ps of a hold miss at either corner.

Hand-off views
--------------

The recipe of ``make eco-handoff`` wrote the LEF and the Liberty views at SS, FF and TT of both final ECO tops (run
by hand, without make's prerequisites, while the sign-off runs read the copy). Against release 1.0's views of the
same outline:

* both LEF abstracts are identical to release 1.0's, byte for byte;
* all 2,758 timing tables are present at each corner. Outside the scan ports the largest difference is 1.53 ps (the
  setup of ``s_axis_tdata[32]`` at SS, base) and 0.92 ps on the reduced top (the delay of ``s_axis_tready`` at SS).
  ``scan_out[3]`` moves by up to 2.68 ps (base, TT) and 2.18 ps (reduced, SS), because its chain ends at
  ``keep_count[2]_reg`` (net ``_01086_``), whose output the new cones now load.

The comparison was a one-off script over the Liberty tables and is not part of the project.

Not done and noticed
--------------------

* The mending rounds rest on the router's checker, which reads far more markers in the area than sign-off's routing
  check: 209 on the base top after the last round and 226 on the reduced top, of which 7 and 19 lie on one routed
  net alone and the rest in release 1.0's routing. Sign-off named one of those, between two untouched nets, and the
  ECO routes it again by name (``eco/routing_marks.txt``); the others sign-off does not list. A later ECO on these
  tops may meet another such marker in the same way.
* The reduced top's final database, DEF and netlist of f328b30 are byte for byte those of 797fcf4, which its
  ``--record`` run signed off; its GDS was streamed again from that DEF and its bytes differ. The ``--release`` run of
  the reduced top judged the new GDS.
* The runs of the first plan, of the earlier routes and of the mending trials above are not kept; their logs were
  read while they ran.
* The two control mutants of the top (97, 101) survive on both ECO tops as on release 1.0, traced in r03.
* ``equiv`` proves every register of both ECO tops against the patched synthesis. ``rtl`` leaves two compare points
  to its random runs (``u_pruning_unit.u_set_selector.keep_count[4]`` and ``emitted[7]``), the same two as in
  release 1.0's sign-off runs.
* The ECO's routing retry for pins without an access point and its fill and write steps repeat flow/lib/closing.tcl
  and flow/lib/final.tcl, which are inputs of release 1.0 stages and stay as they are.
* Sign-off's routing check notes that nets with a non-default rule were held to the LEF's spacing, not to that
  rule's. Among the nets that the ECO routed are clock nets: on the base top two leaf nets of ``clk_core``, whose
  wires crossed a new cell on M1 or M2, and the root net of one gated history clock
  (``clknet_0_u_pruning_unit.gen_history_cell[0].gen_history[1].history_clk``), which carries the tree's
  non-default rule and which the router moved as a named neighbour in a mending round; on the reduced top three
  leaf nets of ``clk_core``. The router routes under each net's rule, and sign-off's clock checks pass on both
  tops; the double spacing of that root is not judged by sign-off.
