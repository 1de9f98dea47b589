r08: both levels built by make, the slice signed off
=====================================================

Both levels were built by ``make`` in the main build at 8 threads: the slice from its floorplan stage on (synthesis
unchanged), with the flow files of commit f791e42, then the top from synthesis on the slice's new views. The
changes since r06 and r07 that the runs below measure:

* The formatter sends a beat into its output stage whenever the stage's skid entry is empty, so ``m_axis_tready``
  loads only the output registers and the skid flag (commit 5425610).
* Fences are bound to groups, and the top is placed once, its fenced cells moved into their fences and held, and
  placed again around them (commit cd98a1a). No placer had seen the fences before: r06's stage-2 bus registers stood
  450 to 510 um west of their column, and every spine-stage register lay outside its fence.
* Extracted parasitics are written as SPEF and read once for each corner, in the ECO, the final reports and the
  slice's views, and the ECO repairs slew and capacitance on the extracted wires (commit f791e42).

Per-corner extraction
---------------------

With two corners loaded, ``extract_parasitics`` annotated them inconsistently. On r06's routed top it read 311 hold
endpoints below 0 ps at the fast corner (worst -32.3 ps) and 34 at the slow corner (worst -52.2 ps); the same
extraction written as SPEF and read for each corner read 5 (worst -5.8 ps) and none. r06's ECO would have added
1,609 buffers on the first reading. On r07's slice the per-corner reading gives sign-off's figures: 338.43 ps at
``output1919/A`` and +6.98 ps of fast hold (sign-off: 338 ps and +7.0 ps).

The slice's timing views were written in one-corner sessions, but with the plain extraction too. Their clock-tree
arcs now read 165 to 314 ps at SS and 113 to 211 ps at FF, against 102 to 244 ps and 60 to 137 ps before; sign-off
measures a mean arrival of 273 ps at SS and 160 ps at FF. r06's top was balanced against the short figures.

Slice
-----

Synthesis, floorplan, power and placement were unchanged from r07 (their content stamps matched; the floorplan and
global placement stages ran again on changed scripts and wrote the same databases). The clock tree, global route and
detailed route ran again on changed scripts; the clock-tree and routed databases are byte for byte those of r07, the
global-route database is not, and its figures are the same.

::

    cts     28,227 cells  setup +0.6 ps  hold +10.0 ps   banks 248 to 278 ps, one at 412 ps, registers 320 ps
    groute  28,456 cells  setup +0.1 ps  hold +9.3 ps    no overflow
    route   0 violations, 25 minutes
    eco     extracted for each corner: setup +14.3 ps, hold +0.3 ps, one slew miss (output1919/A) mended by
            repair_design with one buffer; 442 endpoints below the 12 ps margin mended with 453 buffers
            (r07: 981 buffers, read on the inconsistent extraction); block routed again, 0 violations
    final   28,910 cells, setup +13.9 ps, hold +5.5 ps (flow extraction)

``signoff run signoff/pca_slice.toml -j 4 --record`` on this build: **SIGNOFF PASS**, 27 groups passed, 7 not
applicable. runs/signoff.csv recorded.

============================== ====================================================
Figure                         Value (sign-off)
============================== ====================================================
outline, core                  120 x 150.39 um, 118.908 x 143.37 um
utilization                    51.26% (cells, taps and macros over the core)
cells                          25,403 synthesised, 28,910 placed and routed
setup, SS                      +13.9 ps (func)
hold                           +6.6 ps
clock                          mean arrival 273 ps SS, 201 ps TT, 160 ps FF; skew 93 ps; slew 43 ps
port skew                      24.6 ps (func, SS), within 47.15 ps
slew, capacitance              no pin over its limit
wire length                    142,113 um, no router marker
DRC                            no marker in a rule that stock blocks keep (25,853 in 13 stock rules, not judged)
LVS, equivalence, RTL          pass
gate-level runs                24 of 24
power, IR drop                 39.17 mW; 0.178% (1.24 mV) against 1.2%
mutants                        pass; control survivors 94, 95, 100, 107, traced in r03
============================== ====================================================

The first attempt of this sign-off run read a GDS left from r05, because ``make views`` builds the slice's views
but not its GDS (LVS: 313,780 shapes missing); it was stopped, the GDS streamed with ``make
build/pca_slice/final.gds``, and the run started again. ``make signoff`` builds both.

The project's own checks on this final slice (``make check-scan-pca_slice check-slvt-pca_slice
check-utilization-pca_slice check-reset-unknowns`` and their broken-input targets) pass: 21 chains shift, 5,572
flops, longest 266; SLVT 0.47% of 28,910 cells; utilization 51.26%; every control output known after each reset.
Each check rejects its broken copy.

.. image:: pca_slice_final.png
   :width: 300

Blue is standard cells (fill and decap left out), orange the six banks in their columns, red the south-edge pins,
cross-hatched the strip that the northern neighbour takes in the reduced outline.

Open on the slice: one bank of lane 0 is still clocked at 412 ps against a target of 256 ps, because the early-clock
step tries only four nets near it; hold repair and the ECO cover its inputs.

Top
---

``make final-kernite_pca`` from synthesis on the slice's views. Synthesis gives 20,450 cells (20,316 before the skid
entry). The ECO ran three times. The first, which repaired slew and hold only, was stopped once its extraction read
-78.0 ps of setup that it would not repair; the level's ECO script then gained a setup repair. The second stopped in
its legalization (DPL-0033): the setup repair had resized a cell that the ECO holds in place, which then overlapped
its neighbour. The script now legalizes the resized cells with the new ones, and the third run is the one below.

::

    place   23,237 cells  clk_core +28.3 ps  clk_bus +84.1 ps (r06: -1.0 and +3.1 ps, stage-2 registers out
            of their fence)
    cts     26,722 cells  clk_core setup +1.3 ps, hold +5.0 ps; clk_bus +65.4 ps, +5.4 ps; 2,698 hold buffers
            registers: clk_core mean 713 ps (649 to 818 ps), clk_bus 409 ps (374 to 438 ps); memories 641 to
            662 ps against a target of 649 ps
    groute  26,725 cells  clk_core setup -5.9 ps (5), hold -31.0 ps (33); clk_bus -1.5 ps (1), -14.7 ps (2);
            no overflow, 11.9% of the routing resources used
    route   0 violations, 53 minutes
    eco     extracted for each corner: clk_core setup -78.0 ps (38), hold -43.1 ps (16); clk_bus hold -18.9 ps
            (45); 143 slew or capacitance misses, 14 left after repair_design; 427 endpoints below the 10 ps
            margin mended with 629 buffers; setup repair in functional mode on 10 endpoints (5 cells resized);
            669 cells added, block routed again, 0 violations, 64 minutes in all
    final   27,394 cells, clk_core setup -119.8 ps (49), hold +3.0 ps; clk_bus +54.7 ps, +9.9 ps

``signoff run signoff/kernite_pca.toml -j 10 --record``: **SIGNOFF FAIL**, 23 groups passed, six failed. runs/signoff.csv
recorded.

============================== ====================================================
Figure                         Value (sign-off)
============================== ====================================================
outline, utilization           526 x 219.126 um, 70.16% with the slices as macros
cells                          20,450 synthesised, 27,394 placed and routed
setup, SS                      -119.8 ps on 49 of 10,722 endpoints (functional mode)
hold                           +2.6 ps, both modes
clock insertion                clk_core 644 / 491 / 406 ps, clk_bus 341 / 277 / 241 ps (SS / TT / FF);
                               skew 157 ps; port skew within 5% of the period on both clocks
wire length                    440,184 um, no router marker
DRC                            no marker in a rule that stock blocks keep (208,367 in 16 stock rules, not judged;
                               234 of 1,166 windows)
LVS, equivalence, RTL          pass (RTL: 2 of 16,377 compare points rest on 20,000 random cycles)
levels                         pass: the slice's own run says PASS on the same GDS and RTL
gate-level runs, bench         24 of 24; 12 runs, coverage pass
power, IR drop                 184.6 mW with each slice at 39.17 mW; 2.95% on VDD, 3.22% on VSS against 1.8%
mutants                        pass; control survivors 97 and 101, traced in r03
============================== ====================================================

The misses::

    structure   unread_input: s_axis_tdata[50] to [55] and [60] to [62]
    crossings   unlisted/func: scan_in into the slices' scan_in pins (84), read as asynchronous in functional mode
    slack       setup/func/SS: -119.8 ps, send_cell[1]_reg/QN to m_axis_tdata[20]_reg/D; 49 endpoints
    electrical  slew: 85 pins over 320 ps at SS, worst wire4186/A 606 ps (84 to 89 at each corner)
    clocks      slew/TT: 212.8 ps against 60 ps at u_bus_pipeline/fe_out[0]_reg/CLK, 2 pins
    ir          2.95% on VDD and 3.22% on VSS, at slice 3

* The interface ignores header bits 55:50 and 62:60 and no payload uses them, so synthesis removes their pin
  registers; they are now listed under ``[[allow]]``. The scan inputs into the slices carry nothing in functional
  mode (scan_en 0 inside each slice); they are listed as a ``[[crossing]]`` of scheme ``other``, which sign-off
  prints as not verified. Both groups were run again alone on the same database, with the result below.
* Setup: the formatter picks the head of one of 16 peak buffers for each beat. The decoded select drives 118 loads
  through one buffer and reads 211 ps of wire on the extracted layout, against -5.9 ps for the whole path at global
  route. The ECO's setup repair closed the path on nets that it had just made and that had no extracted wires yet,
  and the reroute opened it again (-78.0 ps before the ECO, -119.8 ps after). The fix is a registered head
  selection in the formatter, a top RTL change made after this run (commit 36880b8) and not yet laid out.
* Slew: long top-level nets route on M2 and M3 and read far slower extracted than estimated. The ECO mended 129 of
  143 before its reroute; the reroute made new ones. A second repair round or layer limits on long nets is open.
* Clock slew: the ``clk_bus`` tree hangs ``fe_out[0]_reg`` and twelve leaf buffers on one branch net 113 um east of
  its driver, along the fenced stage-2 column.
* IR drop: this is design review R13, now measured. Each slice draws its own run's 39.17 mW through the top's M7 to
  M9 grid from the 50 um bump array. In sign-off's voltage map (ir/VDD.voltage.csv, worst node in each 50 um
  square) the drop is 16.5 to 20.7 mV at the node that stands for each slice and about 3 to 9 mV everywhere else,
  so the path into each slice, more than the mesh or the bumps, is where to look first.

All four are in signoff/pending with their figures.

The project's own checks on the final top: ``check-scan-kernite_pca`` shifts all 105 chains (84 in the slices, 21 of
the top's own, 27,470 flops, longest 266) with the slice's netlist in each instance; ``check-slvt-kernite_pca``
reads 0.55% SLVT; ``check-channels-kernite_pca`` reads 8.016 um between slices and 10.944 and 11.008 um to the edges,
and rejects a copy with one slice moved 10 um east.

Flat timing (``make check-flat-timing``: both levels' final netlists from the sign-off runs, each level's SPEF, one
corner and mode a session) fails:

============ ============================== ==============================
Corner, mode Setup                          Hold
============ ============================== ==============================
slow, func   -119.8 ps, 49 endpoints        -99.4 ps, 189 endpoints
slow, shift  +900.2 ps                      -37.2 ps, 13 endpoints
fast, func   +236.7 ps                      -72.3 ps, 257 endpoints
fast, shift  +920.6 ps                      -31.9 ps, 127 endpoints
============ ============================== ==============================

The setup figure equals sign-off's. The worst hold paths that the reports show run from input ports (``scan_in``
into the top's scan inputs at the slow corner, ``m_axis_tready`` into the output registers at the fast corner),
which the level run passes: the SDC counts port delays from
the mean clock arrival at the registers, and in the flat session that mean takes in the slices' 22,000 registers as
well as the top's. The check's reference is therefore not the level's for port paths.

A separate query in the same flat sessions (functional mode, not a committed check) counted the hold misses whose
startpoint is not a port: 47 at the slow corner (worst -49.0 ps) and 108 at the fast corner (worst -39.5 ps), the
worst from a slice's ``peak_data`` register into ``top_peak_data`` of its spine stage. These cross the slice edge,
and the level run, which times the slice by its Liberty view, reads +2.6 ps for them. Both clock paths are long (the
slice's tree of about 270 ps behind the top's branch, the spine stage behind the top's delay chain), and flat timing
derates each of them by 5% where the view carries one clock-to-output figure. This is the first real
cross-hierarchy miss: the top's hold repair must see it, with a margin on the slice-facing registers or the views'
arcs derated as flat timing does. The check first failed on every session because it
looked for SPEF files named after the flow's corners (slow, fast) where sign-off writes SS and FF; it now maps them.

.. image:: kernite_pca_final.png
   :width: 700

Orange is the four slices and the three memories, blue the top's standard cells (fill and decap left out), red the
west- and east-edge pins, cross-hatched the strip that the northern neighbour takes in the reduced outline.
