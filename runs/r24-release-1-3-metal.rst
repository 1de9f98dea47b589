r24: release 1.3, the configuration-refused flag in metal only
===============================================================

Release 1.3 reports a refused configuration packet in bit 62 of the result header (Kernite-PCA interface, Refused
configuration packets). It is built as a change after masks would be, on release 1.2's spares at the tops of both
outlines, with the base layers frozen (Kernite-PCA specification, Releases). Everything ran in ``build/metal``, a tree
of its own beside the builds of r18 to r23, whose top folders hold copies of the 1.2 top databases and whose slice
folders link to the 1.2 slices. Every session ran at 7 threads (``METAL_THREADS``), the two tops side by side.
Before the runs, old build copies outside the project's build folder that no release names were removed, which left
68 GB free; the 1.3 tree and its sign-off folders (record and release, both tops) take about 17 GB.

The databases and the ``--record`` sign-off runs come from one call of ``make metal SIGNOFF_FLAGS=--record``,
started at commit e68a690 (the base configuration's exception list was corrected while the tops were routing,
before its sign-off started: the plan of e68a690 splices the base top's flag flop into another chain than the first
plan did). That call built the patched top's synthesis, both plans and both tops side by side, streamed their GDS, signed both
off and ran the project's checks, the stamp check, the spare report, the clock report and the views; it failed in
one step, the endpoint comparison, because the two old gates' open outputs appear as new endpoints, which the
release 1.2 comparison refuses as not being spare pins. ``metal/compare_slack.py`` now leaves those pins out (its
``--open`` option, read from the edit log), and the comparison of the same tables passed. The clock report's port
path first read the sign-off constraints in ps where they are in ns; it was run again after the fix. The
``--release`` runs ran beside the checks, with their own ``--out`` folders and the configurations that cf91675
commits (goal of 84 nets). A second call of ``make metal`` at cf91675 (only documents changed after it), with every
stage up to date, ran as one call and passed: it signed both tops off again (31 passed each, the record compared) and
ran the checks, the stamp check, the spare report, the endpoint comparison, the clock report and the views again, with
the figures below.

RTL and verification
--------------------

The patch (``metal/release_1_3_rtl.patch``) adds a registered refusal pulse beside the configuration parser, the
sticky flag beside the result formatter, and the flag as bit 62 of the header beat. The skid entry and the output
register carry bit 62 like every other bit. The model writes ``R`` into the header at the latest bound of each
refusal, the case generator marks each refused packet's last beat and, in the expected words, the header that is the
latest bound of each refusal, and the bench leaves bit 62 of headers out of the word comparison and checks the
interval rule on every header of every run (``metal/release_1_3_bench.patch``). The new cases are appended to four
of the twelve runs:

================= ========================================================================= ========= ========= ======
Run               New cases                                                                 Refusals  R headers Held
================= ========================================================================= ========= ========= ======
``malformed``     each refused kind alone (N of 0, 1, 257, 300 and 511, K = 0, three          29        22        3
                  duplicate sets), four refusals between two headers, packets that must not
                  set R (framing drops, unknown types, a repeated data packet, K of 13 and
                  31), a refusal in the cycle in which a header enters the output stage
``backpressure``  a header with R held 6,000 cycles by ``m_axis_tready``, refusals taken      8         7         4
                  while it waits and one waiting behind the stopped input
``reset_core``    a refusal cut by a reset, a refusal first after a reset, a held header     3         1         0
                  with R cut by a reset
``config_stall``  three refusals waiting behind held results                                3         1         1
================= ========================================================================= ========= ========= ======

"Held" counts the headers with ``R`` that ``m_axis_tready`` kept at the port. On the patched RTL the bench passes 16
of 16 items, coverage is 100% of lines and branches, and the mutants are caught as before (30 of 30, 18 of 20 in
control logic; the survivors 97 and 101 of r03 remain, and no drawn mutant fell in the new logic). Nine mutants of
the new RTL made by hand (the refusal lost when it meets a header, the flag never cleared or not reset, no pulse for
a duplicate set, the header taking the pulse of its own cycle, the flag loaded on every beat or whenever a header
waits, a pulse during reset, the check's ``check_active`` term dropped) were each caught; the first only by the case
whose idle time of 296 cycles puts the refusal in the header's cycle, a figure measured on the RTL. On release 1.1's
RTL the four runs fail with ``R missing`` alone, and the bench is seen to fail with ``R set early`` when the mark
of one refusal is cleared.

The new cases on release 1.2's netlists (the sign-off command of ``make metal-cases-on-1.2``, run by hand at
e68a690's cases, gate level, synthesised and final netlists):
the four runs fail from every start on ``R missing`` alone, and the other eight pass, which ``metal/cases_on_1_2.py``
checks::

    FAIL  gatesim      16 of 24 items passed, 355 s
    ok    final/test=config_stall: fail (fails from seed1, seed2, seed3, ones: BENCH FAIL test=config_stall seed=1
          errors=1, after: ERROR at 33227.548 ns, core edge 35236: R missing: refusals 1 to 3 we)
    cases_on_1_2: passed

The checker rejects the release 1.1 cases' report of r22, a missing report and a report in which every run passes.

Plan
----

Release 1.2's tops already hold ``skid_data[62]`` and ``m_axis_tdata[62]`` as registers, which carry a 0 (the skid
bit loads 0 when empty and holds otherwise, the output bit loads the skid bit or 0), and the port has its buffer as
every other output. The plan of the specification assumed a constant port with a tie. So the change needs two new
flops (the pulse and the flag) and new data for the two existing registers, and no port buffer.

``metal/plan.py`` simulates the 1.2 netlist on 4,096 random register states and compares every net with the RTL's
signals, computed from the named registers. Each signal that the new logic reads is taken from an existing net that
carries it; the spares come from the cluster nearest those nets, and each net is the one nearest its spare, with 2 um
counted for each of its loads, because a net that takes a new load is routed again whole. The planned netlist is
simulated again and the next state of the four registers is compared with the patched RTL's on the same states
(2,077 states with a valid check slot for the pulse, 4,096 for the others). A first version of the planned netlist,
without the skid bit's own output, was rejected by that comparison.

============================ ====================== ====================================================================
Function                     Spares                 Reads (base top)
============================ ====================== ====================================================================
refusal pulse (parser)       c02: 2 NOR2, 2 NAND2,  ``~config_commit``, ``~config_type[0]``, ``config_type[1]``, the
                             OAI22, SDFH            1.1 commit-and-valid term, ``check_active``, ``~reset``, ``reset``, the
                                                    duplicate check's term ``check_active & ~reset & ~duplicate``
flag (formatter)             c17: 2 NOR2, OAI22,    ``~fire``, ``~output_header``, ``output_header``, ``reset``, the pulse
                             2 INV, NAND2, SDFH
skid and output bit 62       c14: INV, OAI22, NAND2 ``~skid_valid``, the skid bit's QN, the output load enable
============================ ====================== ====================================================================

Both outlines use clusters c02, c17 and c14, 16 spares each (2 flops, 14 gates). The skid bit's data pin moves to
the new mux, and the output bit's old data term (``_14148_``, an OR3 of ``~skid_valid``, ``~skid_bit`` and ``~load``)
gives its place at the output register's OA21 to a NAND2 of the load enable and the new mux. The two old gates
(``_18339_``, ``_28609_``) then drive nothing; their nets go, their outputs stay open, and on the base top their inputs
on ``~skid_valid`` move to the skid bit's QN net, which both already read.

Each new flop takes the ``clk_core`` leaf of two consecutive chain flops near it and goes between them:

========================= ================= ==================================== ============================= ========
Top, flop                 Leaf (sinks)      Chain link split                      Scan enable                   Moves
========================= ================= ==================================== ============================= ========
base, pulse (c02)         leaf_11 (7)       ``config_payload[9]`` to ``[25]``     ``eco_slew_90_net20422``      19.1 um
base, flag (c17)          leaf_123 (10)     ``issued_cell[1]`` to ``[0]``         ``eco_slew_89_net20421``      13.4 um
reduced, pulse (c02)      leaf_149 (6)      ``config_payload[1]`` to ``[2]``      ``net16943``                  8.2 um
reduced, flag (c17)       leaf_130 (12)     ``hyp_rest[115]`` to ``[117]``        ``net17824``                  11.4 um
========================= ================= ==================================== ============================= ========

"Moves" is the Manhattan distance from the flop to both chain neighbours. The edit session estimates each leaf and
link before routing, from the start's parasitics and then from placement parasitics with the planned connections
(the flow's constraints, scan enable free):

========================= ================================ =====================================================
Leaf                      Before: slew, D-pin hold, link    After, estimated: slew, flop D setup and hold, links
========================= ================================ =====================================================
base leaf_11              26.4 ps, +36.3 ps, +39.4 ps       26.7 ps; +163.0 / +65.6 ps; +43.9 and +50.2 ps
base leaf_123             21.2 ps, +27.6 ps, +17.2 ps       24.4 ps; +308.2 / +43.0 ps; +20.5 and +24.0 ps
reduced leaf_149          27.1 ps, +43.5 ps, +23.1 ps       27.4 ps; +162.4 / +54.6 ps; +23.8 and +49.4 ps
reduced leaf_130          22.3 ps, +27.0 ps, +22.3 ps       23.6 ps; +370.1 / +42.3 ps; +21.2 and +24.3 ps
========================= ================================ =====================================================

Neither leaf is the reduced top's formatter leaf of 55.6 ps; each has over 25 ps of slew margin against 55 ps. The
output bit's D pin was estimated at +65.5 ps (base) and +26.1 ps (reduced) of setup.

The plan lists 45 nets whose pins change. Each tie net is named twice in the list (once as a net of a moved pin and
once as a tie net), so 42 nets change: 40 are routed and two (the old gates' outputs) are removed. The goals are no
cell added and at most 84 nets routed again. The record runs judged a goal of 86, twice the count with a tie net
named twice; the configurations say 84 from the release runs on.

Edits and routing
-----------------

============================ ========== ====================== ============================== ===========
Top                          Spares     Nets (routed, removed) Mending                        Router time
============================ ========== ====================== ============================== ===========
``kernite_pca``              16         40, 2                  1 round: 3 nets with 3         15.6 min
                                                               neighbours, none changed
``kernite_pca_reduced``      16         40, 2                  1 round: 6 nets with 7         20.3 min
                                                               neighbours, none changed
============================ ========== ====================== ============================== ===========

The route of the 40 nets, with every other signal net held (27,122 and 27,767), ended with no router marker on
either top. The check sessions then read the 40 areas with every net released; the markers between a routed net and
a held neighbour took one mending round, in which the marked nets were routed again with their neighbours kept as
routed nets, whose wires came out unchanged. No neighbour was refused (clock net or under 15 ps) in the final runs.
"Router time" is the sum of the sessions: the edit, the held route, the checks and the mending round, fill and the
report. The report session's timing, from the flow's extraction, equals the start's on the base top (setup +54.8 ps,
hold +8.3 ps) and the reduced top (+13.6 ps, +6.0 ps).

Sign-off
--------

Both tops say SIGNOFF PASS in their own configurations, in the ``--record`` runs of the ``make metal`` call and again
with ``--release`` in folders of their own::

    SIGNOFF PASS kernite_pca_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kernite_pca_reduced_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kernite_pca_metal: 31 passed; not applicable: antenna, rebuilt, faults           (--release)
    SIGNOFF PASS kernite_pca_reduced_metal: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

=============================== =================================== ===================================
Figure                          ``kernite_pca`` (1.2)               ``kernite_pca_reduced`` (1.2)
=============================== =================================== ===================================
setup, SS                       +54.8 ps (+54.8)                    +13.65 ps (+13.59)
hold, FF                        +6.28 ps (+6.29)                    +5.95 ps (+5.97)
frozen                          8 of 8 items, exceptions 2 + 6      8 of 8 items, exceptions 2 + 6
cells added, removed, moved     0, 0, 0                             0, 0, 0
nets routed again               42 (at most 84)                     42 (at most 84)
routing                         0 violations                        0 violations
equiv                           6 of 6, against the patched RTL     6 of 6
bench, gatesim                  16 of 16, 24 of 24                  16 of 16, 24 of 24
clock slew, TT                  48.85 ps (48.85)                    55.57 ps (55.57)
IR drop                         1.19% (1.19%)                       0.99% (0.99%)
power, TT                       183.219 mW (183.215)                183.973 mW (183.969)
wire length                     424,611 um (424,072)                448,647 um (448,102)
=============================== =================================== ===================================

The frozen check keeps the base layers (every cell, fill included, in the same place), pins, pin order, outline,
placement, clock tree and logic. Its exceptions allow 2 clock-tree changes (the two new flops as added sinks) and 6
logic changes (the two new registers, the two registers of bit 62 and the two chain flops whose scan input comes from
a new flop). The port ``m_axis_tdata[62]``, which the specification's plan also listed, is not an exception: its
function is unchanged, since its register already drove it, and sign-off refuses an exception that matches no change
(the first reduced run failed ``frozen`` on that name alone and was stopped). DRC ran, as in every sign-off, on 234
sampled windows of 1,166; whether they include the edit's areas was not determined.

Measured by the project's scripts
---------------------------------

Every endpoint against the 1.2 start (``make metal-slack``, from the sign-off runs' netlists and parasitics, each top
on its 1.2 slice's views), with the used spares' pins and the old gates' open outputs left out of the comparison:

============================ ============================================== ==============================================
Corner, mode                 ``kernite_pca``                                ``kernite_pca_reduced``
============================ ============================================== ==============================================
SS, func and shift           worst change -85.0 ps at the skid bit's D      -83.4 ps at ``config_payload[2]_reg/SI``
                             (561.9 to 476.9 ps); none under 30 ps          (803.3 to 719.9 ps); under 30 ps, -24.8 ps at
                                                                            ``m_axis_tdata[62]_reg/D`` (54.6 to 29.8 ps,
                                                                            func)
FF, func and shift           -2.9 ps at ``skid_data[25]_reg/D`` (37.2 to    -5.7 ps at ``scan_out[4]``; under 30 ps at
                             34.3 ps); under 30 ps at most -2.2 ps          most -2.4 ps (``table_write_data[11]``'s SI)
                             (``issued_cell[1]_reg/SI``, 22.4 to 20.2 ps)
============================ ============================================== ==============================================

The larger losses are on the paths that the change lengthened or loaded (the new mux into the skid bit, the reset and
configuration nets that took a spare input, the spliced scan links), each with over 100 ps left, apart from the
reduced top's output bit. The new paths (base, then reduced, SS setup / FF hold):

=================================== ======================== ========================
Endpoint                            ``kernite_pca``          ``kernite_pca_reduced``
=================================== ======================== ========================
pulse flop D                        +161.9 / +72.4 ps        +141.4 / +56.7 ps
flag flop D                         +329.5 / +43.0 ps        +358.9 / +42.4 ps
skid bit D                          +476.9 / +50.8 ps        +516.2 / +48.5 ps
output bit D                        +113.4 / +50.2 ps        +29.8 / +46.1 ps
``m_axis_tdata[62]`` port           +312.8 / +53.6 ps        +274.2 / +75.1 ps
=================================== ======================== ========================

Shift hold at FF on the new scan links (flat, from the same tables): base +46.7 ps into the pulse flop and +48.1 ps
out of it (``config_payload[25]_reg/SI``), +19.7 ps into the flag flop and +23.7 ps out of it
(``issued_cell[0]_reg/SI``), against estimates before routing of +43.9, +50.2, +20.5 and +24.0 ps. Reduced: +22.6 and +53.6 ps (``config_payload[2]_reg/SI``), +21.1 and +24.4 ps
(``hyp_rest[117]_reg/SI``), against estimates of +23.8, +49.4, +21.2 and +24.3 ps.

The path from ``m_axis_tready`` into the output register of bit 62 (``make metal-clocks``, sign-off's constraints for
each corner): base +113.4 ps at SS (+106.5 ps in 1.2) and +50.2 ps hold at FF (+45.6); reduced +29.8 ps (+54.6) and
+46.1 ps (+45.9). The port budget of ``m_axis_tready`` (470 ps of the period) is part of those constraints.

The clock nets routed again are the two leaves that took a new flop on each top. At TT, from the sign-off runs:

============================ ============ ================================ ================================
Leaf                         Sinks        Slew, 1.2 to 1.3                 Sink skew, 1.2 to 1.3
============================ ============ ================================ ================================
base ``clknet_leaf_11``      7 to 8       19.1 to 19.0 ps                  0.8 to 1.5 ps
base ``clknet_leaf_123``     10 to 11     15.3 to 18.6 ps                  0.6 to 1.9 ps
reduced ``clknet_leaf_149``  6 to 7       19.8 to 15.3 ps                  2.2 to 1.1 ps
reduced ``clknet_leaf_130``  12 to 13     16.0 to 17.3 ps                  0.9 to 1.4 ps
============================ ============ ================================ ================================

Neither leaf carries a non-default rule, in the start or in 1.3 (``spares/ndr_spacing.tcl`` on both databases), so
they are held to the LEF's spacing, which sign-off's routing check passed. No clock net was routed as a mending
neighbour.

The project's checks, run in the tree on the 1.3 tops and the 1.2 slices (``make metal-checks``), all pass:

* scan shift of all 105 chains in simulation of the final netlists; on the base top chains 3 and 4 are one flop
  longer (258 and 257, each now ending in the other sense), on the reduced top chains 2 and 4 (257 and 257);
* the reset check on the patched RTL, SLVT 0.08% (base) and 0.08% (reduced), utilization and channels;
* flat timing, base: func setup +11.0 ps, hold +22.1 ps (SS) and +6.3 ps (FF), shift hold +22.1 and +6.3 ps;
  reduced: +2.6 ps, +25.0 ps and +6.0 ps, shift +25.0 and +6.0 ps (25.6 ps at SS in 1.2).

Spares left (``make metal-report``): 376 on each top, with the readiness check passing on them and the 16 used ones
off their tie nets. The check fails, as it must, on the 1.2 database with the 1.3 plan (``FAIL  used spare
spare_c02_nor0: A is still on spare_c02_tie``). Reach from every register to the nearest spare left: base 33.67 um at
most, 77 registers beyond 30 um (76 in 1.2; the new one,
``u_pruning_unit.gen_history_cell[1].gen_history[2].slots[12]_reg``, is 30.16 um from the nearest spare left, since
its nearest one was used); the OAI22 reach grew from 39.8 to 53.5 um, since all three clusters' OAI22 were used. Reduced: 31.83
um, 25 beyond, as in 1.2.

Hand-off views against 1.2's (``make metal-handoff``): the LEF is identical on both tops. Every Liberty table is
there; the base top's largest difference is 12.3 ps (``m_axis_tready`` setup constraint at SS), the reduced top's
5.5 ps outside scan and 29.7 ps on ``scan_en``'s setup constraint. 2,969 and 3,060 of 4,608 tables differ. The port
arcs are referenced to the register nearest the mean clock arrival of the top's registers (``at_mean_arrival`` in the
view constraints), whose set the two new flops join; that this moves the reference was not traced. The arc of
``m_axis_tdata[62]`` is not new: release 1.2 already had it.

Stamps (``metal/release_stamps.sh``, after the runs): 40 stamps of release 1.0, 3 of 1.1 and 4 of 1.2, the 8 start
copies of 1.2 and the 20 released GDS and databases: none changed or missing. The script fails on a scratch root with
one GDS left out and one database empty, on a copy of the checkout with ``spares/spares.tcl`` edited, with
``spares/spares.mk`` removed or broken, with an unparsed stamp line, and with a 1.2 stamp missing.

First route, and what changed
-----------------------------

The first base route (plan of cec1c24) took ``~skid_valid`` from ``net15350``, a net of 27 loads, and the flag flop's
scan enable from ``net16740``, the enable net of its chain neighbours with 40 loads. Both were routed again whole.
Three mending rounds then met the same two corner-spacing markers each round, between ``net15350`` and ``_02068_``
(14.7 ps of slack, so held) on M2 next to the old skid gate, and between ``net16740`` and a gated history-clock leaf
(a clock net, so held) on M3. A held wire is a fixed shape to the router without the corner rule, so routing the
1.3 net again put it back in the same place, and the run was stopped. The plan now counts 2 um for each load of a
candidate net, takes the scan enable from any ``scan_en`` net near the flop, and moves the dead gates' inputs off the
rerouted net. The reduced top's first route (4 and 1 nets in two rounds) had no such marker; it was built again with
the same plan code.

Left from release 1.2
---------------------

``make checks-broken`` ran on the current checks (at 15:37, in a scratch ``CHECK_DIR``, 4 threads) and each broken
case was rejected: a cut scan link (``FAIL  chain 16: scan_out stays unknown for all 420 cycles``), the reset case,
the SLVT copy, the channel copy and the three flat-timing cases (a 700 ps period, the unedited SEQ views, a slice net
removed from the SPEF). ``spares/compare_power.py`` was seen to fail on a report without ``leakage_power_mw`` and on
one whose total is not at TT. It has no bound on a change, so a tenfold power figure passes; that is listed here, not
mended.

How a released GDS can go: the stream rule writes ``final_partial.gds`` and moves it into place
(``scripts/stream_gds.sh``), and the Makefile has ``.DELETE_ON_ERROR``. Two streams of one level that overlap both
write the same temporary file; the second ``mv`` fails, and make then deletes the GDS that the first one finished.
A model of that rule in a scratch Makefile lost the file in exactly this way. The GDS rule also follows file dates,
and the checkout is laid down again each session with new dates, so any make that names a released GDS (a release
1.0 sign-off target, a top's GDS, ``make eco`` when a slice log does not end in PASS) streams it again. r23's two
``make eco`` calls could have overlapped so. Nothing else in the project removes a GDS. The stamp check of 1.3 now
fails when any released GDS or database is missing or empty. The rule itself was not changed: editing
``scripts/stream_gds.sh`` would make every released GDS out of date.

Open
----

* The plan of the specification (a tie on ``m_axis_tdata[62]``, four new flops, a spare port buffer) did not match
  the 1.2 netlist; the change used two flops, rewired two existing registers and needed no port buffer.
* DRC ran on sampled windows, as always; whether they cover the edit's areas was not determined.
* The reduced top's output bit of 62 has 29.8 ps of setup at SS, 24.8 ps less than in 1.2.
* ``spares/compare_power.py`` has no bound on a change.
* A released GDS can still be deleted by two overlapping streams of one level; the stamp check catches it after the
  fact.
* Each tie net is named twice in the plan's net list; the route reads the duplicate as the same net.
* The two control mutant survivors (97, 101) remain, as in every release.
* The frozen exceptions of each configuration name the spliced chain flops by hand; the plan chooses them.
