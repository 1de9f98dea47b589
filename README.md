# Kernite-PCA

Kernite-PCA is the PRS Doppler-search coherent accumulator of the modem. For every symbol, each of four slices
rotates the 64 delay-domain taps of its cell by the phase of each Doppler and Doppler-rate hypothesis and adds them
to that hypothesis's sums. At the end of a coherent window each slice reports the best tap of every hypothesis, and
the top keeps the best hypotheses and refills the rest from a candidate table. It is built in ASAP7 at 1.06 GHz as
four hardened slices (`pca_slice`) under a top (`kernite_pca`).

![kernite_pca routed, run r16](runs/kernite_pca_final.png)

The base outline is **signed off**: the slice (`pca_slice`) says SIGNOFF PASS (runs/r12, again in runs/r14) and the
top (`kernite_pca`) says SIGNOFF PASS (runs/r16), with setup +54.8 ps, hold +6.3 ps, no slew over its limit and an
IR drop of 1.19% against 1.8%. The project's own checks pass on the same databases, flat timing across both levels
included. Both levels were built again from an empty build folder at 12 threads (runs/r18) and came out with the same
figures, SIGNOFF PASS at both levels and every check passing; `signoff run --release` passes at both levels.

The reduced outline, which gives the northern 4.383 um to the RF front-end block, **signs off at both levels**: the
reduced slice says SIGNOFF PASS (runs/r17) and the reduced top says SIGNOFF PASS after the closing pass at the end of
its ECO (runs/r20), with setup +13.8 ps, hold +6.0 ps, port skew 36.1 ps against 47.15 ps, clock slew 55.6 ps against
60 ps and no moved pin at either level. The project's checks pass on the reduced outline too, its hand-off views
build, and `signoff run --release` passes at both reduced levels (runs/r20).

**Release 1.0** is the design and flow of commit 8d98278: both outlines pass sign-off at every level, with the release
bars, and the frozen pins check finds no moved pin. No input of a flow stage has changed since. Every level of both
outlines was built in one build folder that began empty, by `make signoff` and `make signoff-reduced` at 12 threads,
and signs off there with the same figures (runs/r18, runs/r21); the make targets ran in three calls across commits
2082f4d to 8d98278, not in one call at one commit. In r21 the make's own flat-timing check failed at the fast corner,
because a release run started beside it had emptied the sign-off folder that it reads; run again on its own in the
same build, it passed.

**Release 1.1** takes a control packet's K from HYPS + 1 to 31 as HYPS, where release 1.0 dropped the packet with
its window length (doc/interface.rst, Configuration registers). It is a functional ECO on the signed-off top of each
outline (eco/, runs/r22): the next-state cones of the 14 window length and K registers are copied from the
synthesised patched RTL, 78 cells are added and 39 (38 in the reduced outline) removed beside those registers, and
only the nets whose pins changed or whose wires crossed a new cell are routed (169 and 160), with every other wire
held. Mending rounds then route again the routed nets that the router's own checker, with every net released, finds
in a corner-spacing or end-of-line violation with a neighbour (four rounds on the base top, the last for one pair of
release 1.0 nets that sign-off named; two on the reduced top): 176 and 161 nets are routed in all. The clock tree,
the placement of every other cell, the pins and the slices are release 1.0's. **Release 1.1 signs off at both
outlines**: both ECO tops say SIGNOFF PASS in their own configurations, with the frozen check clean and the ECO's
goals met, and again with the release bars (runs/r22, commit f328b30). The project's checks pass on both ECO tops,
the new cases fail on release 1.0's netlists and pass on release 1.1's, and the hand-off views build. Release 1.0 stays buildable from
the same checkout: `make signoff` and `make signoff-reduced` build it, and no input of a release 1.0 stage has
changed (`make check-release-1.0-stamps`). `make eco` ran as one call in r23 and passed.

![release 1.1 ECO area of the base top: new cells red, wires that the ECO routed blue, run r22](runs/kernite_pca_eco.png)

**Release 1.2** adds spare cells for metal-only changes at all four levels (spares/, runs/r23), as an ECO on the
signed-off databases: release 1.0's slices and release 1.1's tops. A cluster is 14 LVT cells (2 INVx2, 1 BUFx4,
2 NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI22x1, 1 XOR2x1, 2 SDFHx1 scan flops, 1 ICGx1 clock gate and the TIELOx1 that
ties every input), with open outputs and dont_touch. A slice holds 20 clusters on a grid and a top 28 along its
spine, each cell on a fill site that no M1 or M2 signal wire crosses, under no clock wire and under no net with less
than 15 ps of slack. Only the tie nets are routed, with every other net held, and mending rounds route a tie net, or a
neighbour that meets a spare cell, again. No placed cell moves, and no function changes. **Release 1.2 signs off at all four levels**: each says
SIGNOFF PASS in its own configuration, with the frozen check clean apart from the listed spares and the goals met,
and again with the release bars; the project's checks pass on all four databases, every spare is tied and ready, no
endpoint lost more than 5.6 ps (none under 30 ps of slack more than 0.9 ps), the views match their starts' (LEF byte
for byte, Liberty within 0.4 ps), and no stamp of releases 1.0 and 1.1 changed (runs/r23, commits 475eaf7 to a1da1b1). A rehearsal
routed one net through a spare buffer in metal alone and signed it off with the base layers frozen.

![release 1.2 base slice: spare cells red, tie wires blue, banks orange, run r23](runs/pca_slice_spares.png)

**Release 1.3** reports a refused configuration packet in bit 62 of the result header (`R`; doc/interface.rst,
Refused configuration packets), built in metal alone on release 1.2's spares at both tops (metal/, runs/r24). The
slices are release 1.2's. Release 1.2's tops already hold the skid and output registers of bit 62 (carrying 0) and
the port's buffer, so each top uses 16 spares from three clusters: the refusal pulse beside the configuration
parser (two NOR2, two NAND2, an OAI22 and a scan flop), the flag beside the result formatter (two NOR2, an OAI22, two
inverters, a NAND2 and a scan flop) and the new data of the two registers of bit 62 (an inverter, an OAI22 and a
NAND2). metal/plan.py finds every net that the new logic reads by simulating the 1.2 netlist against the RTL's
signals, and checks the planned netlist against the patched RTL's next states before the edit. Each new flop takes
the clock leaf of two consecutive chain flops and goes between them. Only the 42 nets whose pins change are routed
(40) or removed (2), with every other net held and release 1.2's mending rules. **Release 1.3 signs off at both
tops**: each says SIGNOFF PASS in its own configuration with the base layers, pins, pin order, outline, placement,
clock tree and logic frozen apart from the listed exceptions, no cell added and 42 nets routed again (at most 84),
and again with the release bars (31 checks each); equiv passes against the synthesised patched RTL, the new cases fail on release 1.2's netlists and pass
on 1.3's, the project's checks pass on both tops, and no stamp of releases 1.0, 1.1 and 1.2 changed (runs/r24, commits
e68a690 to cf91675). `make metal` ran as one call at cf91675 and passed.

![release 1.3 base top: used spares red, wires routed again blue, banks orange, run r24](runs/kernite_pca_metal.png)

**Release 1.4** mends two faults of the top (mend/, runs/r27). The stream could start window
w+3 while window w's results were still being sent, when cells ran initial or copied sets, and three stores kept
modulo a few windows then aliased; a window's start now also waits until every result of window w-3 has been sent
into the output stage. A table write that waited behind a set load let later beats in, and a core reset lost them
all; the receiver now takes no beat behind a table write until it is in the table (doc/interface.rst, Resets). The
slices are not involved. The new cases `abandon_stall`, `random_stall` and `table_reset` fail on release 1.3's RTL and
pass on 1.4's at 12 and 16 slots, the bench keeps 256 cycles a symbol, and coverage stays at 100%. Both tops are laid
out again from RTL in build/mend on the 1.2 slices, with their spares placed in the run and a setup stage of
threshold swaps on the ECO's extracted wires. The reduced top takes the base's netlist, pins and chains and its
global placement (runs/r29). **Release 1.4 signs off at both tops**: the base top says SIGNOFF PASS with setup
+30.0 ps and hold +1.4 ps (runs/r28, commit 39cba2c), the reduced top with setup +18.6 ps and hold +8.9 ps (runs/r29,
commit da5a495), each also with the release bars; the project's checks and spare reach pass on both, and both
tops' hand-off views are written. Release 1.4 is the released block in both outlines; it was built and signed off at commits 5e91773 to
da5a495 (runs/r27 to runs/r29).

![release 1.4 base top, signed off, run r28](runs/kernite_pca_mend.png)

![release 1.4 reduced top, signed off, run r29](runs/kernite_pca_reduced_mend.png)

**Release 2.0** (work in progress) is the sixteen-hypothesis derivative: `LANES` = 4, eight banks a slice, 35
macros, four updates a cycle per slice and still 256 cycles a symbol, with release 1.1's K rule and release 1.3's
refused flag in its RTL (doc/specification.rst, Release 2.0; doc/interface.rst, Release 2.0 at 16 slots). It is a new
implementation from RTL in one outline, built in build/l4 by l4/tree.sh as levels `pca_slice_l4` and `kernite_pca_l4`,
and it carries release 1.4's mends from its RTL freeze on (its tree applies the 1.4 patches before its own).
The slice synthesises to 33,005 cells and the top to 22,094 (runs/r25). The slice is 134.4 x 175.264 um and the top
585.6 x 244 um (2.40:1), with 6.88 um kept free at both levels' north edge. Spares are designed in: clusters of
release 1.2's make-up are placed after scan stitching on lines derived from the 30 um reach rule (18 in a slice, 65 at
the top). **The derivative slice signs off**: SIGNOFF PASS with setup +9.7 ps, hold +3.4 ps, an IR drop of 0.65%,
51.28 mW and 51.40% utilization, and its project checks and spare reach pass (runs/r26, commit 4ad3921).
The derivative top reached detailed routing on the slice's final views, with setup +1.9 ps at global route, no
overflow and all 127 chains shifting; its detailed route was still clearing its last violations (75 after nine
iterations) when the work stopped, so the top has no GDS or sign-off yet, and the RTL freeze is not declared. An
early sign-off of the placed top then found the released constraints' bus scan ports (18 to 20) on core chains; the
derivative's constraints now name ports 20 to 22, the early run passes, and the top has been built again from its
floorplan to global route with the same figures.

## Targets and results

Figures come from the sign-off command unless marked "flow". Each names its run record under runs/ and the commit
that the run was made from.

| Target | Specification | Base outline | Reduced outline |
| --- | --- | --- | --- |
| Core clock, SS | 943 ps | slice +11.0 ps (r12, 53f3830), top +54.8 ps (r16, c9f0837) | slice +2.6 ps (r17, 8fa6928), top +13.8 ps (r20, 8d98278) |
| Bus clock, SS | 1017.25 ps | top +277.4 ps, flow (r16, c9f0837) | top +256.1 ps, flow (r20, 8d98278) |
| Hold, FF | 8 ps uncertainty | slice +6.4 ps (r12), top +6.3 ps (r16) | slice +7.0 ps (r17), top +6.0 ps (r20) |
| Flat timing | both modes, SS and FF | func setup +11.0 ps (SS), hold +21.9 ps (SS) and +6.3 ps (FF) (r16, c9f0837); shift hold +21.9 ps (SS) and +6.3 ps (FF) with the check of 82a30cf, which times the registers behind clock gates (r23) | func setup +2.6 ps (SS), hold +27.1 ps (SS) and +6.0 ps (FF); shift hold +27.1 ps (SS) and +6.0 ps (FF) (r20, 8d98278) |
| Throughput | 256 cycles a symbol | 256 (`workload`), 256 at a window length of 2 (`prune_stall`), at LANES 3, 4 and 5 (r13, 2781f59) | the same netlist; the sign-off bench reads 256 and 256 (r20) |
| Slice size | about 26,000 cells | 25,403 synthesised, 27,983 placed and routed (r12, 53f3830) | 28,692 placed and routed (r17, 8fa6928) |
| Top size | about 20,450 cells | 20,066 synthesised, 26,280 placed and routed (r16, c9f0837) | 26,924 placed and routed (r20, 8d98278) |
| Macros | 6 a slice, 3 at the top (LANES = 3) | 27 (r01, 515e8c5) | the same 27, at the base's places or lowered with the rows (r17) |
| Outline | base 526 x 219.126 um; reduced gives up 2% of the height | slice 120 x 150.39 um, top 526 x 219.126 um | slice 120 x 146.007 um (17,521 um2), top 526 x 214.743 um (112,955 um2), 16 rows fewer at each level (r17, r20) |
| Slice utilization | 51% at RTL freeze, at most 56% reduced | 50.87% (r12, 53f3830) | 52.77% (r17, again in r20) |
| Channels between slices | at most 12 um | 8.016 um, and 10.944 / 11.008 um to the west and east edges (r12) | the same, each slice flush with the north edge (r20) |
| Pins of the reduced outline | no pin moved, order kept | - | frozen pins and pin order: 0 changes at both levels (r17 slice, r20 top) |
| SLVT share | at most 25% | slice 0.45%, top 0.08% (r16, c9f0837) | slice 0.31%, top 0.09% (r20, 8d98278) |
| Scan chains | at most 280 flops, one clock | 105 chains shift in simulation of the final netlists, longest 266 (r16) | the same 105 chains shift, longest 266 (r20) |
| Function checks | bench, coverage, mutants | pass at both levels (r12, 2781f59) | pass in each level's sign-off (r17, r20) |
| DRC, LVS | see the specification | both levels pass (r12, 53f3830; top r16) | both levels pass (r17, r20) |
| IR drop | slice 1.2%, top 1.8% | slice 0.159%, top 1.19% (r12; r16) | slice 0.296%, top 0.99% (r17; r20) |
| Slew, capacitance | Liberty and SDC limits, 320 ps at the slices' inputs | none over at either level; worst slew of the top 282.3 ps at SS (r16) | none over at either level; worst slew of the slice 303.1 ps (FF), of the top 305.4 ps (SS) (r17; r20) |
| Clock slew | 60 ps at TT | slice 24.1 ps, top 48.9 ps (r12; r16) | slice 31.8 ps, top 55.6 ps (r17; r20) |
| Port skew, top | 5% of the period: 47.15 ps (clk_core), 50.86 ps (clk_bus) | 29.9 ps, 43.4 ps at SS (r16) | 36.1 ps, 13.3 ps at SS (r20) |
| Power, TT | - | slice 39.08 mW, top 183.2 mW with four slices (r16) | slice 39.17 mW, top 183.96 mW (r17; r20) |
| From an empty build | one `make signoff` | both levels built and signed off, the project checks passed in the make; its sign-off calls were run again by hand after a flag pair that the command refuses (r18, 2082f4d) | `make signoff-reduced` in r18's build folder: both levels built and signed off with r17's and r20's figures, the project checks passed (flat timing after a second run, see above) (r21, 8d98278) |
| Release bars | `signoff run --release` | SIGNOFF PASS at both levels (r18) | SIGNOFF PASS at both levels (r20, again in r21, 8d98278) |

### Release 1.1

Figures of the ECO tops from their sign-off runs and the project's checks (runs/r22; base commit f328b30, reduced
797fcf4, whose script f328b30 repeats on the reduced top byte for byte).

| Target | Specification | Base outline | Reduced outline |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, 4 not applicable | SIGNOFF PASS: 30 checks pass, 4 not applicable |
| Release bars | `signoff run --release` | SIGNOFF PASS: 31 checks pass, the record's 17 figures equal | SIGNOFF PASS: 31 checks pass, the record's 17 figures equal |
| Core clock, SS | 943 ps | +54.8 ps | +13.8 ps |
| Hold, FF | 8 ps uncertainty | +6.3 ps | +6.0 ps |
| Flat timing | both modes, SS and FF | func setup +11.0 ps, hold +22.1 ps (SS) and +6.3 ps (FF); shift hold +22.1 ps and +6.3 ps (with the check of 82a30cf, r23) | func setup +2.6 ps, hold +25.6 ps (SS) and +6.0 ps (FF); shift hold +25.6 ps and +6.0 ps |
| Frozen | pins, pin order, outline, clock tree, placement | 0 changes; 39 removed cells listed | 0 changes; 38 removed cells listed |
| ECO size | at most twice the plan (78 cells; 131 and 127 nets) | 78 cells added, 224 nets rerouted (at most 262) | 78 cells added, 200 nets rerouted (at most 254) |
| Routing, DRC | see the specification | 0 violations; 0 markers in the judged rules | 0 violations; 0 markers in the judged rules |
| Port skew, top | 47.15 ps (clk_core), 50.86 ps (clk_bus) | 30.1 ps, 43.4 ps | 36.1 ps, 13.3 ps |
| Clock slew | 60 ps at TT | 48.9 ps | 55.6 ps |
| IR drop | top 1.8% | 1.19% | 0.99% |
| Scan, reset, SLVT, channels | the project's checks | pass: 105 chains, longest 266; SLVT 0.08% | pass: 105 chains, longest 266; SLVT 0.09% |
| New cases | fail on 1.0, pass on 1.1 | `config`, `malformed`, `pruning` fail on 1.0's netlists, every run passes on 1.1's | the same netlist logic |
| Hand-off views | LEF, Liberty at SS, TT, FF | LEF identical to 1.0's; arcs within 1.6 ps outside scan, `scan_out[3]` 2.7 ps | LEF identical; arcs within 0.9 ps outside scan, `scan_out[3]` 2.2 ps |

### Release 1.2

Figures of the 1.2 levels from their sign-off runs and the project's checks (runs/r23; the databases and `--record` runs from one `make spares` call started at 475eaf7, the checks, comparisons and views at 5d93b27 and a1da1b1). The slices are
judged against release 1.0's slices, the tops against release 1.1's ECO tops, each top with its own outline's 1.2
slice.

| Target | Specification | Base outline | Reduced outline |
| --- | --- | --- | --- |
| Sign-off, slice | SIGNOFF PASS, and with `--release` | SIGNOFF PASS: 29 checks pass; `--release` 30 | SIGNOFF PASS: 29 checks pass; `--release` 30 |
| Sign-off, top | SIGNOFF PASS, and with `--release` | SIGNOFF PASS: 30 checks pass; `--release` 31 | SIGNOFF PASS: 30 checks pass; `--release` 31 |
| Core clock, SS | 943 ps | slice +11.0 ps, top +54.8 ps, as the start | slice +2.6 ps as the start, top +13.6 ps (+13.8 ps in 1.1) |
| Hold, FF | 8 ps uncertainty | slice +6.4 ps, top +6.3 ps | slice +7.0 ps, top +6.0 ps |
| Flat timing | both modes, SS and FF | func setup +11.0 ps, hold +22.1 ps (SS) and +6.3 ps (FF); shift hold +22.1 ps and +6.3 ps | func setup +2.6 ps, hold +25.6 ps (SS) and +6.0 ps (FF); shift hold +25.6 ps and +6.0 ps |
| Endpoint slack against the start | every endpoint, SS and FF, both modes | worst change -3.8 ps (slice, at 209.6 ps of slack), -1.7 ps (top); under 30 ps at most -0.41 ps | worst change -5.6 ps (slice, at 581.3 ps), -1.3 ps (top); under 30 ps at most -0.86 ps |
| Frozen | pins, pin order, outline, clock tree, placement, logic | 0 changes at both levels; `spare_*` covers 60 + 40 changes (slice), 84 + 56 (top) | the same |
| Spares | about 1% of the cells | slice 280 (20 clusters, 1.0%), top 392 (28 clusters, 1.5%) | the same |
| ECO size | at most twice the plan | slice 280 cells, 21 nets (at most 560, 40); top 392 cells, 34 nets (784, 56) | slice 280, 21; top 392, 28 |
| Reach | every register within 30 um of a cluster | slice 26.0 um at most; top 33.7 um, 76 registers beyond 30 um (listed in r23) | slice 24.4 um; top 31.8 um, 25 beyond |
| Readiness | inputs on the cluster's tie, outputs open, dont_touch | pass at both levels; fails on a copy with one input moved | pass at both levels |
| SLVT, utilization, channels, scan, reset | the project's checks | pass; slice utilization 51.12% (band 50 to 52%) | pass; slice utilization 53.02% (at most 56%) |
| Power, TT | against the start | slice 39.080 mW, leakage +0.0004 mW; top 183.215 mW, leakage +0.0005 mW | slice 39.175 mW, leakage +0.0004 mW; top 183.969 mW, leakage +0.0005 mW |
| Hand-off views | against the start | LEF identical at both levels; Liberty within 0.39 ps (slice), 0.35 ps (top) | LEF identical; Liberty within 0.36 ps at both levels |
| Metal-only rehearsal | `base_layers` and logic frozen | one net through a spare BUFx4 of the base slice: SIGNOFF PASS, base layers 0 changes (not a release) | - |
| Releases 1.0 and 1.1 | stamps unchanged | 43 stamps (40 of 1.0, 3 of 1.1), none changed | |

### Release 1.3

Figures of the 1.3 tops from their sign-off runs and the project's scripts (runs/r24; the databases and `--record`
runs from one `make metal` call started at e68a690). Each top is judged against its 1.2 top, with its own outline's
1.2 slice.

| Target | Specification | Base outline | Reduced outline |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, and with `--release` | SIGNOFF PASS: 30 checks pass; `--release` 31 | SIGNOFF PASS: 30 checks pass; `--release` 31 |
| Core clock, SS | 943 ps | +54.8 ps, as 1.2 | +13.7 ps (+13.6 ps in 1.2) |
| Hold, FF | 8 ps uncertainty | +6.3 ps, as 1.2 | +6.0 ps (5.95 against 5.97 ps in 1.2) |
| Flat timing | both modes, SS and FF | func setup +11.0 ps, hold +22.1 ps (SS) and +6.3 ps (FF); shift hold +22.1 ps and +6.3 ps | func setup +2.6 ps, hold +25.0 ps (SS) and +6.0 ps (FF); shift hold +25.0 ps and +6.0 ps |
| Endpoint slack against 1.2 | every endpoint, SS and FF, both modes | worst change -85.0 ps (SS, the skid bit's data pin, 476.9 ps left), -2.9 ps (FF); under 30 ps at most -2.2 ps | worst change -83.4 ps (SS, a spliced flop's scan input, 719.9 ps left), -5.7 ps (FF, `scan_out[4]`); under 30 ps at most -24.8 ps (the output bit's data pin, 54.6 to 29.8 ps), then -2.4 ps |
| Port path of bit 62 | `m_axis_tready` to the output register, port budget | +113.4 ps at SS (+106.5 in 1.2), hold +50.2 ps at FF | +29.8 ps at SS (+54.6 in 1.2), hold +46.1 ps at FF |
| Frozen | base layers, pins, pin order, outline, placement, clock tree, logic | 0 changes; the used spares, the two registers of bit 62 and two chain flops listed | the same |
| Change size | no cell added; nets at most twice the plan | 0 cells added, 42 nets (at most 84) | 0 cells added, 42 nets |
| Clock nets routed again | TT slew at most 55 ps, skew, rule spacing | two leaves: 19.0 and 18.6 ps (19.1, 15.3 ps in 1.2), sink skew 1.5 and 1.9 ps; no non-default rule on either | two leaves: 15.3 and 17.3 ps (19.8, 16.0 ps), skew 1.1 and 1.4 ps; no non-default rule |
| Clock slew, port skew, IR | 60 ps, 47.15 ps, 1.8% | 48.9 ps, as 1.2; IR 1.19% | 55.6 ps, as 1.2; IR 0.99% |
| Scan | at most 280 flops a chain | 105 chains shift; chains 3 and 4 one flop longer (258, 257) | chains 2 and 4 one flop longer (257, 257) |
| SLVT, utilization, channels, reset | the project's checks | pass | pass |
| Spares left | reach against 1.2 | 376 left, readiness passes; cluster reach 33.67 um as 1.2, 77 registers beyond 30 um (76 in 1.2) | 376 left; 31.83 um as 1.2, 25 beyond (25) |
| New cases | fail on 1.2, pass on 1.3 | `reset_core`, `backpressure`, `malformed`, `config_stall` fail on 1.2's netlists on `R missing` alone; every run passes on 1.3 | the same netlist logic |
| Hand-off views | against 1.2 | LEF identical; Liberty within 12.3 ps | LEF identical; Liberty within 5.5 ps outside scan, 29.7 ps on `scan_en` |
| Releases 1.0 to 1.2 | stamps unchanged | 47 stamps (40, 3, 4), the 8 start copies and the 20 released GDS and databases: none changed or missing | |

### Release 1.4

Figures of the mended RTL (runs/r27) and of the new tops (runs/r28 for the base top, runs/r29 for the reduced top). The slices are release 1.2's, built again in
this build folder with their released figures. Sign-off figures are from `signoff run`, the others from the flow.

| Target | Specification | Base outline | Reduced outline |
| --- | --- | --- | --- |
| Sign-off, top | SIGNOFF PASS | `kernite_pca_mend` SIGNOFF PASS, 30 checks, and with the release bars, 31 checks | `kernite_pca_reduced_mend` SIGNOFF PASS, 30 checks, and with the release bars, 31 checks (r29) |
| Slices | release 1.2 | `pca_slice_spares` SIGNOFF PASS again, 30 checks, setup +11.0 ps, hold +6.4 ps, 39.08 mW, as released | `pca_slice_reduced_spares` SIGNOFF PASS again, 30 checks, +2.6 ps, +7.0 ps, 39.175 mW, as released |
| New cases | fail on 1.3, pass on 1.4 | `abandon_stall`, `random_stall`, `table_reset` fail on 1.3's RTL on the bench's comparison, every released run passes (`make mend-cases-on-1.3`); all 16 bench items pass on 1.4 | the same RTL |
| Throughput | 256 cycles a symbol | 256 (`workload`), 256 at N = 2 (`prune_stall`), at sign-off | the same RTL |
| Function | bench, coverage, mutants | coverage 100% of lines and branches; mutants 30 of 30, 18 of 20 in control logic; 32 hand mutants of the new logic, each caught or argued (r27); gate-level 24 of 24 | the same RTL |
| Top size | about 20,450 cells | 20,005 synthesised (19,949 in 1.3), 5,202 flops; 28,212 placed and routed | the base's netlist; 28,087 placed and routed (r29) |
| Spares | every register within 30 um | 53 clusters, 742 cells; every register within 28.92 um of a spare of each kind on the final database | 53 clusters, 742 cells; every register within 28.92 um of a spare of each kind on the placed and the final database (r29) |
| Core clock, SS | 943 ps | +30.0 ps (sign-off), after 94 threshold swaps on the ECO's extracted wires, which read -36.6 ps before them | +18.6 ps (sign-off) after the closing pass; the setup stage found no endpoint below 10 ps and swapped none (r29) |
| Hold, FF | 8 ps uncertainty | +1.4 ps (sign-off), +1.1 ps in flat timing, both at the `scan_in[2]` port path | +8.9 ps (sign-off) in the peak ranker's rank store; +6.7 ps in flat timing, inside slice 2 (r29) |
| Clock slew, port skew, IR | 60 ps, 47.15 ps, 1.8% | 52.0 ps; 31.8 ps clk_core, 12.3 ps clk_bus; IR 0.98% | 53.2 ps; 19.7 ps clk_core, 14.8 ps clk_bus; IR 0.99% (r29) |
| Power, TT | - | 183.44 mW | 183.87 mW (r29) |
| Frozen | pins, pin order, outline against release 1.0; logic, pins, pin order of the reduced top against the 1.4 base | 0 changes | 0 changes against the base's final database, with no exception (r29) |
| Scan, SLVT, channels, flat timing | the project's checks | 105 chains shift, longest 266; SLVT 0.42%; channels 8.016 um; flat timing passes in both modes at SS and FF | 105 chains shift, longest 266; SLVT 0.09%; channels 8.016 um; flat timing passes in both modes at SS (+2.6 ps, in the reduced slice) and FF (r29) |
| Routing, DRC | 0 overflow, 0 violations | 0 overflow at global route (12.0% of tracks); 0 router violations; DRC 0 in 234 sampled windows | 0 overflow at global route (12.06% of tracks); 0 router violations after the route, the ECO and the closing pass; DRC 0 in 234 sampled windows (r29) |
| Die area | at most 115,261 um2; reduced at most 112,955 um2 | 115,260 um2 | 112,955 um2 (r29) |

### Release 2.0 (work in progress)

Figures of the derivative from its first full pass (runs/r25, runs/r26). It has one outline.

| Target | Specification | `pca_slice_l4` | `kernite_pca_l4` |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (r26, 4ad3921) | not yet: in detailed routing, 75 violations after nine iterations (r26) |
| Core clock, SS | 943 ps | +9.7 ps | +1.9 ps at global route, flow |
| Hold, FF | 8 ps uncertainty | +3.4 ps | -53.2 ps at global route on slice 0's peak port, flow; the ECO stage repairs hold on extracted wires |
| Flat timing | both modes, SS and FF | not run: needs the top's sign-off | |
| Throughput | 256 cycles a symbol | 256 (`workload`, `prune_stall`) at 16 slots | the same bench |
| Size | slice 33,000, top 22,100 cells (corrected plan) | 33,005 synthesised, 37,094 placed and routed | 22,094 synthesised, 29,234 after global route |
| Outline | 51% partition utilization | 134.4 x 175.264 um, 51.40% after routing | 585.6 x 244 um (2.40:1), channels 8.016 um |
| North margin | 2% of the top's height plus 2 um | 6.88 um, no pin or macro in it (floorplan check) | 6.88 um, no pin or macro in it (floorplan check, placed) |
| Scan | at most 280 flops a chain | 26 chains shift, longest 279 | 127 chains shift on the globally routed netlists, longest 279 |
| IR drop | slice 1.2%, top 1.8% | 0.65% at 51.28 mW | not run |
| Clock slew, skew, port skew | 60 ps at TT, 47.15 ps | 24.4 ps, skew 75 ps, port skew 35.7 ps | not run |
| SLVT share | at most 25% | 0.18% | 0.09% at global route |
| Spare reach | every register within 30 um | 18 clusters, largest 28.86 um, placed and final | 65 clusters, largest 29.73 um, placed |
| Function | bench, coverage, mutants | bench 12 of 12 runs at 16 slots; mutants 30 of 30, 17 of 20 in control logic | coverage 100% of lines and branches; mutants 29 of 30, 16 of 20 in control logic (r26); with the 1.4 patches 29 of 30, 18 of 20 (r27) |
| Releases 1.0 to 1.3 | stamps unchanged | 49 stamps (40, 3, 4, 2), the 12 start copies and the 24 released GDS and databases: none changed or missing (`make l4-stamps`) | |

## Closed and open

Closed: the specifications, the reference model, the RTL of both levels, the testbench, the flow from synthesis to
GDS with an ECO stage and, for the reduced outline, a closing pass; sign-off of both levels of both outlines with the
project's checks on the same databases; the base outline again from an empty build with the release bars passing at
both levels (runs/r18); the reduced outline from the same build folder and the release bars at its levels (runs/r20,
runs/r21); the hand-off views of both outlines. For release 1.1: the patch, the ECO on both outlines' tops with
their plan and mending rounds, sign-off of both ECO tops with the release bars, the new cases and their failure on release 1.0, the
project's checks on both ECO tops and their hand-off views (runs/r22). For release 1.2: spares at all four levels,
their sign-off with the release bars, the project's checks, the spare lists, reach, readiness, endpoint and power
comparisons, the hand-off views and the metal-only rehearsal (runs/r23). For release 1.3: the RTL and bench patches,
the new cases and their failure on release 1.2, the metal-only change on both tops with its plan, sign-off of both
with the base layers frozen and the release bars, the project's checks, the endpoint, clock-net and port-path
reports, the spares left, the hand-off views and the stamp check of releases 1.0 to 1.2 (runs/r24). For release
1.4: the RTL and bench patches, the new cases and their failure on release 1.3's RTL, the hand mutants of the new
logic (runs/r27), both tops laid out again from RTL, signed off with the release bars, with the project's checks,
spare reach and hand-off views (runs/r28, runs/r29).

Open:
- at LANES = 5 the top exceeds its planned size and the slice's chains their length (runs/r13).
- release 1.2: 76 registers of the base top and 25 of the reduced top lie beyond 30 um of a spare cluster (at most
  33.7 um), and a cluster whose grid point falls on a bank is split across it (runs/r23).
- release 1.0's base slice GDS was found missing in r23 and streamed again by `make eco`: the same layout with new
  date records; two overlapping streams of one level can remove it (runs/r24).
- the flat timing figures in shift mode of r16 to r22 were read before the check timed the registers behind clock
  gates; the corrected figures are in runs/r23.
- release 1.3: the reduced top's output register of bit 62 keeps 29.8 ps of setup at SS, 24.8 ps less than in 1.2;
  DRC ran on sampled windows, which were not shown to cover the edit (runs/r24).
- a released GDS can be deleted by two overlapping streams of one level (`final_partial.gds` with
  `.DELETE_ON_ERROR`); `make metal-stamps` now fails when a released GDS or database is missing, and the rule is
  unchanged (runs/r24).
- `spares/compare_power.py` has no bound on a change in power (runs/r24).
- release 1.4 (runs/r27 to runs/r29): the base top's hold at FF is +1.4 ps at sign-off and +1.1 ps flat, on the `scan_in[2]` input path
  into the receiver's first chain flop. The bench cannot see three mutants of the port hold that only delay
  `s_axis_tready`, since the specification gives no edge at which the port must reopen, and one that slows the symbol
  rate is caught only by the goals check, which CI does not run. The sign-off mutant sample of both 1.4 tops leaves
  mutants 99 (a spine stage's reset of `top_peak_valid`) and 103 (a clock gate's reset term) alive, both in control
  logic that 1.4 did not change and both met in earlier releases (runs/r27, runs/r28). This build folder began empty and holds the 1.0 and
  1.2 slices and release 1.0's base floorplan again, not the 1.0 to 1.3 tops, so `make l4-stamps` and `make
  metal-stamps` fail here on the missing released top databases. `make mend` has not run as one call: the tops were
  built stage by stage in that folder across the commits of runs/r27 to runs/r29, each stage again when its inputs
  changed in content. The closing pass of releases 1.0 to 1.3 (flow/lib/closing.tcl) strips the backslashes from a
  pin name that the router reports before looking it up, so after a DRT-1231 stop it fails with "no instance for"
  that pin; no released reduced top met such a stop, and the released flow is unchanged. The 349 markers of the 1.4
  pass's earlier fallback, a route along the guides after a stopped incremental route in the same session, are not
  explained (runs/r29).
- release 2.0 (work in progress, runs/r25, runs/r26): the top again from its floorplan with the corrected scan port
  constraints, its detailed route, ECO, GDS and sign-off in both modes,
  flat timing across the hierarchy, the top's IR drop, clock and port figures, and spare reach on the final top;
  then the last RTL changes that they call for and the RTL freeze with the outlines' goals. The top's detailed route
  spent 40 and 20 minutes on one thread in iterations 7 and 8 with 84 and 75 violations left. The
  densest pin windows lie beside the bus's stage-1 column at the west edge (430 to 560 pins in 5 x 5 um, about 10%
  above the released top). The top's worst setup at global route is +1.9 ps in the pruning unit's set selector, and
  hold at global route -53.2 ps on slice 0's peak port. The top has 65 spare clusters against the plan's 40. A
  generated case now reaches every K from 17 to 31, but `reset_min`'s resets during a set load fall only in the
  first 130 of its 170 cycles at 16 slots, and the derivative's mutants 13, 94, 103, 110 and 111 (top; all but 13 in
  control logic) and 94, 95 and 103 (slice) survive; with the 1.4 patches the top's survivors are 13, 96 and 105
  (r27).

## Documents

- doc/specification.rst: the plan, floorplan, clocking and the derived sizes and margins
- doc/interface.rst: ports, packets, registers, resets and contention outcomes, the contract for verification
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and the runs that cover them
- runs/: the run table and the records of the runs that decided something
- eco/: the release 1.1 patch, the cone planner, the ECO script and its checks
- spares/: the release 1.2 spare insertion, its reports and comparisons, and the metal-only rehearsal
- metal/: the release 1.3 patches, the planner, the metal-only edit, its reports and the stamp check of releases 1.0
  to 1.2
- mend/: the release 1.4 patches, its tree and stages, the check of the new cases on release 1.3 and make targets
- l4/: the release 2.0 derivative: its tree, RTL and bench patches, per-block flow files, spare stage, reach report,
  congestion map, stamp check of releases 1.0 to 1.3 and make targets

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's function checks at
both levels, the flow of `pca_slice` through global placement, the floorplan and scan check (and its run on a
deliberately broken copy), `signoff run --early` at both levels, the benches of releases 1.1 and 1.3 on their
patched copies, release 1.4's steps and the derivative's steps (below), and ends with a count of passed and failed steps. `make signoff` builds both levels to GDS and runs the sign-off command on each and the project's own checks
(`make checks checks-broken`, scripts/checks.mk); it takes hours. The stage targets (`synth-`, `floorplan-`,
`place-`, `cts-`, `groute-`, `route-`, `eco-`, `final-LEVEL`, `views`, `bumps`, `pictures`) are in the Makefile,
which pins 12 threads (the release run of runs/r12 used them). Build outputs go to build/. The release run is
`make signoff signoff-reduced SIGNOFF_FLAGS=--record`, which adds each level's figures to runs/signoff.csv, and then
`signoff run signoff/LEVEL.toml --release` on each level, which applies the release bars (nothing may be open) and
compares its figures with that record.

Release 1.1 is built by `make eco`. It applies eco/release_1_1.patch to a copy of the checkout in build/eco and
synthesises the patched top there, builds each outline's release 1.0 top where it is missing, runs the ECO on both
(eco/release_1_1.tcl, from the plan that eco/plan_cones.py writes), signs both off with
signoff/kernite_pca_eco.toml and signoff/kernite_pca_reduced_eco.toml from the checkout's root, runs the project's
checks in the copy on both ECO tops, and checks that no release 1.0 stage stamp changed. `make eco-handoff` writes
the LEF and Liberty views of both ECO tops, `make eco-release` applies the release bars, `make eco-cases-on-1.0`
runs the patched cases at gate level on release 1.0's netlists (where the runs with a K above HYPS must fail) and
`make eco-spine-hold` reads flat hold slack at the spine stages' slice-facing registers. `make eco-pictures` draws
each ECO's area into runs/. The two ECOs run one after the other: a check session of the mending rounds reached
28 GB. CI runs the patched bench (`signoff run signoff/kernite_pca_eco.toml --only lock,design,bench`) on the copy
that `make eco-copy` prepares.

Release 1.2 is built by `make spares`, in build/spares, a copy of release 1.1's patched checkout whose level
folders hold copies of their start databases. It builds the start databases where they are missing, inserts the
spares into both slices (spares/spares.tcl, sessions run by spares/sessions.sh at 7 threads), writes their views,
then both tops on their own outline's 1.2 slice, signs off all four with signoff/LEVEL_spares.toml, and runs the
project's checks (`spares-checks`), the spare lists, reach and readiness (`spares-report`), the endpoint and power
comparisons with the start (`spares-slack`, `spares-power`), the hand-off views and their comparison
(`spares-handoff`) and the stamp check of releases 1.0 and 1.1 (`spares-stamps`). `make spares-release` applies the
release bars, and `make spares-rehearsal` makes and signs off the metal-only change of runs/r23 in build/rehearsal.
The router's sessions of a 1.2 top peaked at 7.7 GB, and the make runs the two tops one after the other. The 1.2
tree and its sign-off folders take about 14 GB of disk, and the release runs' folders 9 GB more.

Release 1.3 is built by `make metal`, in build/metal, a copy of release 1.1's patched checkout with
metal/release_1_3_rtl.patch and metal/release_1_3_bench.patch applied, whose top folders hold copies of the 1.2 top
databases and whose slice folders link to the 1.2 slices. It synthesises the patched top there (for equiv), plans
each top's change (metal/plan.py), applies it on the spares (metal/edit.tcl) and routes and mends the changed nets
with spares/spares.tcl (sessions run by metal/sessions.sh at 7 threads, both tops side by side), signs both off with
signoff/kernite_pca_metal.toml and signoff/kernite_pca_reduced_metal.toml, and runs the project's checks in the tree
(`metal-checks`), the stamp check of releases 1.0 to 1.2 with the released GDS and databases (`metal-stamps`), the
spares left, their reach and readiness (`metal-report`), every endpoint's slack against the 1.2 start
(`metal-slack`), the clock nets routed again and the port path of bit 62 (`metal-clocks`) and the hand-off views
against 1.2's (`metal-handoff`). `make metal-release` applies the release bars in folders of their own,
`make metal-cases-on-1.2` runs the 1.3 cases at gate level on release 1.2's netlists, and
`make runs/kernite_pca_metal.png` draws the base top's edit. CI runs the 1.3 bench
(`signoff run signoff/kernite_pca_metal.toml --only lock,design,bench`) on the tree that `make metal-copy` prepares.

Release 1.4 is built by `make mend`, in build/mend, a tree that `make mend-copy` makes with mend/tree.sh from the
checkout: the released RTL, bench, model and flow with eco/release_1_1.patch, the 1.3 patches and
mend/release_1_4_rtl.patch, mend/release_1_4_bench.patch and mend/release_1_4_flow.patch, and links to the 1.2
slices in build/spares. The tree's Makefile is the released one with the stages of mend/stages.mk, which place each
top's spares in the run (l4/spare_cells.tcl), stream the GDS when its inputs change in content (l4/spare_stages.mk)
and add a setup stage of threshold swaps on the ECO's extracted wires (flow/lib/setup_swap.tcl in the tree, applied
by the final stage). The reduced top takes the base's global placement in a third session of its global placement
stage (flow/lib/base_placement.tcl), and its ECO and closing pass are two stages; the 1.4 closing pass routes the
whole block again along its guides, as the top's ECO does. `make mend` builds release 1.0's floorplan of the base top (the frozen start of its pins and
outline), both 1.2 slices where they are missing, the base top and the reduced top, which takes the base's netlist
and the pins, macros, chains and global placement of the base's databases (`mend-final-LEVEL`, 12 threads), signs both off with signoff/kernite_pca_mend.toml and signoff/kernite_pca_reduced_mend.toml
(`mend-signoff-LEVEL`), and runs the project's checks in the tree (`mend-checks`), the spare reach and readiness
(`mend-spare-reach`) and the hand-off views (`mend-handoff`). `make mend-release` applies the release bars,
`make mend-cases-on-1.3` runs the 1.4 bench on release 1.3's RTL, where each new case must fail and every released
run pass, and `make mend-pictures` draws both tops. CI runs the 1.4 bench with coverage and mutants, the new cases on
1.3 and `signoff run --early` on the mended top's synthesis. Release 1.4's tops need none of the ECO and metal
scripts of releases 1.1 and 1.3 (eco/release_1_1.tcl and its planner, metal/plan.py and metal/edit.tcl) or the
tops' part of release 1.2's spares; they stay in eco/, spares/ and metal/ as the release records, and ran as one
call each at f328b30 (`make eco`), a1da1b1 (`make spares`) and cf91675 (`make metal`). Release 1.4 reads their
patches and the 1.2 slices.

Every sign-off target (`signoff`, `signoff-reduced`, `eco-signoff-LEVEL`, `spares-signoff-LEVEL`, `metal-signoff-LEVEL`,
`mend-signoff-LEVEL`, `l4-signoff-LEVEL` and the release targets) fails unless each of its runs ends in SIGNOFF PASS,
and the ECO, 1.4 and 2.0 top targets first sign their slice off unless the slice's last run passed.

Release 2.0 is built in build/l4, a tree that `make l4-copy` makes with l4/tree.sh from the checkout: the released
RTL, bench, model and flow, eco/release_1_1.patch, metal/release_1_3_rtl.patch, metal/release_1_3_bench.patch, the
two 1.4 patches and l4/release_2_0_rtl.patch and l4/release_2_0_bench.patch, the level names `pca_slice_l4` and `kernite_pca_l4`, and
the derivative's own per-block files (l4/flow, l4/constraints). The tree's Makefile is the released one with the
stages of l4/stages.mk: the spares' two sessions after global placement and after the clock tree, and the GDS
through a temporary file of its own. `make l4-final-pca_slice_l4` (8 threads), `make l4-views` and
`make l4-final-kernite_pca_l4` (12 threads) build the levels, `make l4-signoff-LEVEL` signs one off from the
checkout's root, `make l4-checks` runs the project's checks in the tree, `make l4-spare-reach` the spare reach and
readiness on the placed and final databases, `make l4-pictures` draws both levels, `make l4-bumps` writes the top's
feed points, and `make l4-stamps` checks that no stamp of releases 1.0 to 1.3 changed and that every released GDS
and database is there. CI runs the derivative's bench with coverage and mutants, its slice through global
placement and `signoff run --early` at both levels.

The reduced outline, which gives the northern strip to the RF front-end block, is built by `make signoff-reduced`.
It lays out each level again as `LEVEL_reduced` (build/LEVEL_reduced, the same stage targets) from the base build's
signed-off netlist, with the pins and scan chains of the base's final database. Each level keeps its north margin
and gives up 16 rows, so the slice's banks follow its rows down and every other macro keeps its place. Its ECO stage
ends with a closing pass (flow/lib/closing.tcl) that mends port skew, clock slew and data slew below sign-off's
limits and routes only the nets that it changes (runs/r19). It then runs the sign-off command on
signoff/pca_slice_reduced.toml and signoff/kernite_pca_reduced.toml and the project's checks with `OUTLINE=reduced`. `make views-reduced` writes the reduced slice's LEF and Liberty views.

Tools that the project needs, all from the machine's image: `signoff` (the project's sign-off command), OpenROAD
and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. The layout pictures are drawn by scripts/dump_layout.tcl and
scripts/render_layout.py.
