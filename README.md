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

The reduced outline is **not signed off**. Its slice says SIGNOFF PASS with every pin unmoved (runs/r17). Its top
routes, and its first sign-off failed only on the skew of 21 port registers (49.1 ps against 47.2 ps), one register's
clock slew and one data pin's slew (runs/r19). A closing pass at the end of the reduced outline's ECO mends all three,
but its first version made a hold miss of 9.1 ps of its own; the corrected pass is written and its edits found, and
its route, the reduced top's sign-off and release 1.0 are still to come.

## Targets and results

Figures come from the sign-off command unless marked "flow". Each names its run record under runs/ and the commit
that the run was made from.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, SS | 943 ps | slice +11.0 ps, top +54.8 ps | r12, 53f3830 (slice); r16, c9f0837 (top) |
| Bus clock, SS | 1017.25 ps | top +277.4 ps (flow) | r16, c9f0837 |
| Hold, FF | 8 ps uncertainty | slice +6.4 ps, top +6.3 ps | r12, 53f3830 (slice); r16, c9f0837 (top) |
| Flat timing | both modes, SS and FF | passes with the top's wires stitched into the slices: func setup +11.0 ps (SS), hold +21.9 ps (SS) and +6.3 ps (FF); shift hold +30.4 ps (SS) and +6.3 ps (FF) | r16, c9f0837 |
| Throughput | 256 cycles a symbol | 256 (`workload`), 256 at a window length of 2 (`prune_stall`), at LANES 3, 4 and 5 | r13, 2781f59 |
| Slice size | about 26,000 cells | 25,403 synthesised, 27,983 placed and routed | r12, 53f3830 |
| Top size | about 20,450 cells | 20,066 synthesised, 26,280 placed and routed | r16, c9f0837 |
| Macros | 6 a slice, 3 at the top (LANES = 3) | 27 | r01, 515e8c5 |
| SLVT share | at most 25% | slice 0.45%, top 0.08% | r16, c9f0837 |
| Slice utilization | 51% at RTL freeze | 50.87%, slice 120 x 150.39 um, top 526 x 219.126 um | r12, 53f3830 |
| Channels between slices | at most 12 um | 8.016 um, and 10.944 / 11.008 um to the west and east edges | r12, 53f3830 |
| Scan chains | at most 280 flops, one clock | 105 chains shift in simulation of the final netlists, longest 266 | r16, c9f0837 |
| Function checks | bench, coverage, mutants | pass at both levels | r12, 2781f59 |
| DRC, LVS | see the specification | both levels pass | r12, 53f3830 |
| IR drop | slice 1.2%, top 1.8% | slice 0.159%, top 1.19% | r12, 53f3830 (slice); r16, c9f0837 (top) |
| Slew, capacitance | Liberty and SDC limits, 320 ps at the slices' inputs | none over at either level; worst slew of the top 282.3 ps at SS | r12, 53f3830 (slice); r16, c9f0837 (top) |
| Clock slew | 60 ps at TT | slice 24.1 ps, top 48.9 ps | r12, 53f3830 (slice); r16, c9f0837 (top) |
| Power, TT | - | slice 39.08 mW, top 183.2 mW with four slices | r16, c9f0837 |
| Base outline from an empty build | one `make signoff` | both levels built and the project checks passed in the make; its sign-off calls stopped on a flag pair that the command refuses and were run again by hand on the same databases: SIGNOFF PASS at both levels with the figures above, and with `--release` | r18, 2082f4d |
| Reduced outline, slice | strip given up, no moved pin, at most 56% | 120 x 146.007 um, 16 rows fewer, 52.77%, setup +2.6 ps, hold +7.0 ps, frozen pins and pin order pass, SIGNOFF PASS | r17, 8fa6928 |
| Reduced outline, top | the same | 526 x 214.743 um, 16 rows fewer, no moved pin (frozen pins pass), setup +11.9 ps, hold +7.5 ps; fails port skew (49.1 ps), clock slew (73.4 ps) and data slew (331 ps at one pin); not signed off | r19, e29cee5 |
| Reduced top, closing pass | the same | sign-off's clocks and electrical pass (port skew 37.2 ps in the flow), hold -9.1 ps at one register that the pass buffered needlessly; the corrected pass is not routed yet | r19, 7a1aa2a (54af438 corrected) |

## Closed and open

Closed: the specifications, the reference model, the RTL of both levels, the testbench, the flow from synthesis to
GDS with an ECO stage, sign-off of both levels of the base outline with the project's checks on the same databases,
again from an empty build with the release bars passing at both levels (runs/r18), and the reduced slice's sign-off.

Open:
- the reduced outline's top: routed and through its ECO, but its closing pass (runs/r19) is still to be routed in
  its corrected form and signed off, and so the reduced outline's hand-off views, its checks and release 1.0;
- the reduced outline from an empty build: the reduced slice ran in r18's build and repeated r17, the reduced top
  did not;
- at LANES = 5 the top exceeds its planned size and the slice's chains their length (runs/r13).

## Documents

- doc/specification.rst: the plan, floorplan, clocking and the derived sizes and margins
- doc/interface.rst: ports, packets, registers, resets and contention outcomes, the contract for verification
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and the runs that cover them
- runs/: the run table and the records of the runs that decided something

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's function checks at
both levels, the flow of `pca_slice` through global placement, the floorplan and scan check (and its run on a
deliberately broken copy), and `signoff run --early` at both levels, and ends with a count of passed and failed
steps. `make signoff` builds both levels to GDS and runs the sign-off command on each and the project's own checks
(`make checks checks-broken`, scripts/checks.mk); it takes hours. The stage targets (`synth-`, `floorplan-`,
`place-`, `cts-`, `groute-`, `route-`, `eco-`, `final-LEVEL`, `views`, `bumps`, `pictures`) are in the Makefile,
which pins 12 threads (the release run of runs/r12 used them). Build outputs go to build/. The release run is
`make signoff signoff-reduced SIGNOFF_FLAGS=--record`, which adds each level's figures to runs/signoff.csv, and then
`signoff run signoff/LEVEL.toml --release` on each level, which applies the release bars (nothing may be open) and
compares its figures with that record.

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
