# Kernite-PCA

Kernite-PCA is the PRS Doppler-search coherent accumulator of the modem. For every symbol, each of four slices
rotates the 64 delay-domain taps of its cell by the phase of each Doppler and Doppler-rate hypothesis and adds them
to that hypothesis's sums. At the end of a coherent window each slice reports the best tap of every hypothesis, and
the top keeps the best hypotheses and refills the rest from a candidate table. It is built in ASAP7 at 1.06 GHz as
four hardened slices (`pca_slice`) under a top (`kernite_pca`).

![kernite_pca placed, run r04](runs/kernite_pca_placed.png)

The design is **not signed off**. Both levels are synthesised, scan-stitched and placed on their floorplans. Clock
trees, routing, GDS and the full `signoff run` come next.

## Targets and results

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock, SS | 943 ps | slice +10.8 ps, top +39.5 ps WNS at placement, ideal clocks | 42b13aa, runs/r04 |
| Bus clock, SS | 1017.25 ps | top -47.8 ps WNS at placement (one endpoint) | 42b13aa, runs/r04 |
| Throughput | 256 cycles a symbol | 256 (`FIGURE symbol_cycles`, run `workload`) | 42b13aa, runs/r03 |
| Slice size | about 26,000 cells | 25,409 cells after synthesis, LANES = 3 | 4d47179, runs/r01 |
| Top size | about 12,000 cells | 20,014 cells after synthesis | 42b13aa, runs/r04 |
| Macros | 8 a slice, 3 at the top (LANES = 4) | 6 a slice, 3 at the top (LANES = 3): 27 | runs/r01 |
| SLVT share | at most 25% | slice 0.1%, top 0.4% at placement | runs/r04 |
| Partition utilization | 51% at RTL freeze | 51.1% placed, outline 120 x 143.64 um | runs/r04 |
| Scan chains | at most 280 flops, one clock | slice 21 (266 max), top 18 + 3 bus (256 max) | runs/r04 |
| Function checks | lock, design, bench, coverage, mutants | pass at both levels | runs/r03 |
| Hold, IR drop, DRC, LVS, channels | see the specification | not run yet | |

## Closed and open

Closed: the interface and design specifications, the reference model, the full RTL at both levels, the testbench
(12 runs, all passing), LANES and the chain counts from the first synthesis, constraints for `func` and `shift` at
both levels, and placement on designed floorplans with timing within 5% of the period.

Open:
- clock trees, hold repair, routing, GDS, the hand-off views and the whole `signoff run` at both levels;
- the one `clk_bus` miss at the top's placement (runs/r04);
- LANES = 5 fails the bench (runs/r01), so design review R10 is shown for 3 and 4 only;
- the locked planned sizes are twice the specification's estimates (signoff/pending);
- the top is 67% over its cell estimate, mostly the pruning unit's set history and ranks.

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
steps. `make check-floorplan` places both levels; `make place-LEVEL` and the other stage targets are in the
Makefile. Build outputs go to build/.

Tools that the project needs, all from the machine's image: `signoff` (the project's sign-off command), OpenROAD
and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. The layout pictures are drawn by scripts/dump_layout.tcl and
scripts/render_layout.py.
