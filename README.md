# Kernite-PCA

Kernite-PCA is the PRS Doppler-search coherent accumulator of the modem. For every symbol, each of four slices
rotates the 64 delay-domain taps of its cell by the phase of each Doppler and Doppler-rate hypothesis and adds them
to that hypothesis's sums. At the end of a coherent window each slice reports the best tap of every hypothesis, and
the top keeps the best hypotheses and refills the rest from a candidate table. It is built in ASAP7 at 1.06 GHz as
four hardened slices (`pca_slice`) under a top (`kernite_pca`).

![kernite_pca routed, run r08](runs/kernite_pca_final.png)

The design is **not signed off**. The last whole sign-off of the top (`kernite_pca`, runs/r08) fails setup at SS
(-119.8 ps), slew on 85 long-net pins, two `clk_bus` clock pins and the static IR drop (3.22% against 1.8%), which stay
in signoff/pending with those figures. The build of runs/r10 mends their causes but was not signed off: its routed
top reads +28.5 ps of setup and -2.0 ps of hold on the flow's extraction before the ECO (r08: -78.0 ps), the new grid
reads 0.95% and 1.01% of drop on r08's layout, and the top's clock reaches its registers at 445 to 672 ps (r08: 649
to 818 ps). The slice (`pca_slice`), rebuilt in r10 with its banks' clocks and scan-in pins mended, says SIGNOFF PASS
(setup +11.0 ps, hold +6.4 ps). Flat timing found hold misses at the slice edge in r08 (up to -49 ps), which the top's flow now
covers with a 58 ps margin; it has not run on r10. The reduced outline's slice signs off (runs/r11); its top is
placed only.

## Targets and results

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock, SS | 943 ps | slice +11.0 ps (sign-off, f727bfb, runs/r10); top -119.8 ps on 49 endpoints (sign-off, signoff/pending, runs/r08), +28.5 ps on the flow's extraction of the routed top before its ECO (runs/r10, not signed off) | runs/r10, runs/r08 |
| Bus clock, SS | 1017.25 ps | top met (sign-off; flow +54.7 ps) | runs/r08 |
| Hold | 8 ps uncertainty, slow and fast | slice +6.4 ps (sign-off, runs/r10), top +2.6 ps (sign-off, both modes, runs/r08); flat: -49.0 ps from slice to spine stage, and input-port paths (runs/r08) | runs/r08 |
| Throughput | 256 cycles a symbol | 256 (`workload`), 256 at a window length of 2 (`prune_stall`) | 5425610, bench |
| Slice size | about 26,000 cells | 25,403 synthesised, 27,983 placed and routed | runs/r10 |
| Top size | about 12,000 cells | 20,450 synthesised, 27,394 placed and routed | runs/r08 |
| Macros | 8 a slice, 3 at the top (LANES = 4) | 6 a slice, 3 at the top (LANES = 3): 27 | runs/r01 |
| SLVT share | at most 25% | slice 0.47%, top 0.55% | runs/r08 |
| Partition utilization | 51% at RTL freeze | 51.26% (sign-off), slice 120 x 150.39 um, top 526 x 219.126 um | runs/r08 |
| Reduced outline | strip of 4.383 um given up, utilization at most 56%, no moved pin | slice 120 x 146.007 um, 51.3%, 0 of 133 pins moved, sign-off passes; top 526 x 214.743 um placed, 0 of 926 pins moved, not routed | runs/r11 |
| Channels between slices | at most 12 um | 8.016 um, and 10.944 / 11.008 um to the west and east edges | runs/r08 |
| Scan chains | at most 280 flops, one clock | slice 21 (266 max), top 21 of its own; shift simulation through all 105 chains of the final top passes | runs/r08 |
| Function checks | bench, coverage, mutants | 12 runs pass, coverage and mutants pass at both levels | runs/r08 |
| DRC, LVS | see the specification | both levels pass | runs/r08 |
| IR drop | slice 1.2%, top 1.8% | slice 0.178%; top 3.22% with each slice's 39.17 mW (signoff/pending) | runs/r08 |
| Slew, capacitance | Liberty and SDC limits | slice: none over; top: 85 pins over 320 ps (signoff/pending) | runs/r08 |
| Power | - | slice 39.17 mW, top 184.6 mW with four slices | runs/r08 |

## Closed and open

Closed: the specifications, the reference model, the RTL of both levels, the testbench (12 runs, all passing), the
flow from synthesis to GDS with an ECO stage, the 51% slice outline, the slice's sign-off, and the project's own
checks (scan shift, four-state reset, SLVT share, utilization and channels, flat timing), each with a target that
must see it fail on a broken copy.

Open (each is listed in signoff/pending or in the run records):
- the top's setup miss in the formatter's beat multiplexer (the RTL fix, a registered head select, is in commit
  36880b8 and passes the bench, coverage and mutants, but has not been laid out), its long-net slews, two bus
  clock pins and its IR drop (signoff/pending, runs/r08);
- flat timing across both levels fails hold where the level run passes: from the slices' peak registers into the
  spine stages by up to 49 ps (47 endpoints at SS, 108 at FF), and on input-port paths by up to 99 ps, the latter
  because the flat session takes its port reference from a mean over all registers, the slices' included
  (runs/r08);
- the top's clock tree reaches its registers at 644 ps at SS and spreads them over 170 ps, which cost 2,698 hold
  buffers at the tree stage (runs/r08);
- one slice bank is clocked at 412 ps against a target of 256 ps (runs/r08);
- LANES = 5 fails the bench (runs/r01), so design review R10 is shown for 3 and 4 only;
- the locked planned sizes are twice the specification's estimates (signoff/pending);
- the top is 70% over its cell estimate, mostly the pruning unit's set history and ranks.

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
which pins 12 threads (the release run of runs/r12 used them). Build outputs go to build/.

The reduced outline, which gives the northern strip to the RF front-end block, is built by `make signoff-reduced`.
It lays out each level again as `LEVEL_reduced` (build/LEVEL_reduced, the same stage targets) from the base build's
signed-off netlist, with the pins, macros and scan chains of the base's final database, then runs the sign-off
command on signoff/pca_slice_reduced.toml and signoff/kernite_pca_reduced.toml and the project's checks with
`OUTLINE=reduced`. `make views-reduced` writes the reduced slice's LEF and Liberty views.

Tools that the project needs, all from the machine's image: `signoff` (the project's sign-off command), OpenROAD
and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. The layout pictures are drawn by scripts/dump_layout.tcl and
scripts/render_layout.py.
