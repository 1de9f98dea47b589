r29: release 1.4, the reduced top on the base's global placement
================================================================

r28 left the reduced 1.4 top with a detailed route that did not converge: 455 violations after ten iterations, more
than half of them below slice 1 at the east end of its spine-stage fence, where the reduced top's own global placement
had packed the result formatter's output buffer and the peak ranker tighter than the base's (51% of the area against
43% after placement). Lowering its placement density to 0.50 made it worse, and keep-outs could not be made there
without breaking the legalizer or the spare grid.

The two outlines have the same pins, macros, fences, spine, chains and synthesized netlist, and the reduced core ends
only 4.32 um lower (y 208.17 against 212.49 um), in the channels beside the slices. The base's placement is the one
whose detailed route completed. The reduced top therefore takes it. Every stage ran in ``build/mend`` at 12 threads
(the stamps pin it), on 12 cores.

Base placement
--------------

A third session of the reduced top's global placement stage, after its own global placement and its spares
(``flow/lib/base_placement.tcl`` in the tree, from ``mend/release_1_4_flow.patch``; the rule is in
``mend/stages.mk``), reads the base's ``global_place.odb``:

* the timing-driven global placement of each outline adds buffers and sizes cells, so the two netlists differ by
  those. The session removes the reduced placement's own buffers and makes the base's, and stops on any other cell
  that only the reduced placement holds;
* every cell takes the base's size;
* every signal net of the base is rebuilt from its pins in the reduced top (a net with a port keeps the port's net,
  any other its driver's, unless an earlier net took that one) and is then compared with the base's, pin for pin;
* every cell takes the base's location; a cell that reaches outside the reduced core goes to the nearest location
  inside it;
* taps, spares and macros stay where the reduced floorplan and spare stage put them.

============================ ==========================================================================
Session                      Result (reduced top)
============================ ==========================================================================
cells                        1,446 buffers of the reduced placement removed, 1,462 of the base made,
                             477 cells resized to the base's size
nets                         22,707 pins moved onto the base's nets, 1,361 nets made, 1,275 emptied and
                             removed; every signal net matches the base
locations                    21,653 cells at the base's global placement, 1 of them moved inside the
                             reduced core
============================ ==========================================================================

Seen to fail, in a scratch folder: with the connection pass left out and one pin of the base moved to another net
(the scan input of ``config_payload[23]_reg``, from ``_00000_`` to ``_00001_``, in a copy of the base's database),
the session names both nets and stops with "2 nets differ from" the copy.

A first version moved the cells alone, kept the reduced netlist and put its own buffers at the mean of their
connections. Its placement stage found 919 slew violations (the base's found 48), inserted 2,765 buffers and left
clk_bus at -479.8 ps on ``fe_out[267]``; it was stopped before its clock tree. A second one removed the reduced
placement's buffers with the resizer's ``remove_buffers`` on a list that did not resolve (STA-0349), which then took
out all 3,158 buffers of the design; its placement stage inserted 4,503 buffers. Neither is in the tree.

Stages
------

================ =================================================== ===================================================
Stage            Reduced top (r29)                                   Base top (r27)
================ =================================================== ===================================================
placement        23,245 cells; clk_core +81.8 ps, clk_bus +367.9 ps  23,245 cells; clk_core +81.8 ps, clk_bus +367.9 ps
clock tree       26,900 cells; clk_core +32.8 / +3.9 ps, clk_bus     27,129 cells; clk_core +12.4 / +4.8 ps, clk_bus
                 +252.7 / +6.7 ps; utilization 69.7%                 +252.7 / +6.7 ps; utilization 70.2%
global route     clk_core +16.2 ps, hold -15.0 ps on 3 endpoints     clk_core -13.3 ps, hold -11.9 ps on 2 (left to
                 (left to the ECO); clk_bus +248.6 / +10.0 ps;       the ECO); clk_bus +259.5 / +9.9 ps; 0 overflow
                 0 overflow, 12.06% of tracks; 27,056 cells
================ =================================================== ===================================================

The two tops are the same up to placement and differ from the clock tree on; each is timed and built on its own
outline's 1.2 slice views.

The global-route usage maps (``l4/congestion_map.tcl`` on each ``groute.odb``, drawn by ``l4/congestion_picture.py``
as ``runs/kernite_pca_reduced_mend_r29_groute_usage.png``; the base's is ``runs/kernite_pca_mend_groute_usage.png``)
compare so:

=================================== ============== ================= =================
Global route                        Base (r27)     Reduced, own      Reduced, base's
                                                   placement (r28)   placement (r29)
=================================== ============== ================= =================
gcells at 70% or more               277            170               62
busiest gcell, horizontal           92.4%          92.4%             82.6%
busiest gcell, vertical             82.3%          91.5%             86.9%
busiest gcell in x 200 to 220 um,   92.4%          91.5% V (r28)     86.9%
y 40 to 70 um
=================================== ============== ================= =================

Spare reach (``l4/spare_reach.tcl``) on the placed database: 0 registers beyond 30.0 um of a spare of some kind, the
largest distance 28.92 um (aoi, oai, xor, gate).

Detailed route
--------------

The detailed route (``build/kernite_pca_reduced/route.log`` in the tree) started from that global route with no
overflow and setup met, and reached 0 violations after iteration 6, in 48 minutes for the stage at 12 threads (the
detailed route itself 46.7 minutes). Violations after each iteration:

=============== ====== ===== ===== ===== ===== ===== ===== =====
Iteration       0      1     2     3     4     5     6     7
=============== ====== ===== ===== ===== ===== ===== ===== =====
reduced (r29)   11,431 2,407 1,690 86    15    15    0
base (r27)      11,401 2,374 1,879 95    11    7     7     0
reduced (r28)   14,435 4,801 3,778 1,422 1,086 910   712   602
=============== ====== ===== ===== ===== ===== ===== ===== =====

ECO and closing pass
--------------------

The ECO (``flow/lib/eco.tcl`` with the top's edits) found 22 hold endpoints below 0 ps and 39 slew or capacitance
violations on the extracted wires, put in 547 buffers along routed wires for 188 load pins, mended 358 hold
endpoints with 398 buffers and 67 slice input pins with 81, and added 1,026 cells; its route ended with 0
violations. Its figures (flow): clk_core setup +9.5 ps, hold +6.9 ps; clk_bus +273.0 / +8.5 ps; 28,082 cells,
utilization 69.9%.

The closing pass (``flow/lib/closing.tcl``) measured port skew 19.3 ps for clk_core (aim 42.4 ps) and 15.7 ps for
clk_bus (aim 45.8 ps), no register clock pin over 55 ps at TT and 3 data load pins over 310 ps at SS (``wire1574/A``
351.0 ps, ``wire1391/A`` 320.0 ps, ``u_spine_stage_3/slice_tap_data[7]_reg/D`` 312.9 ps), and buffered each along its
wire (5 buffers, 8 nets routed again). Its incremental detailed route then stopped with DRT-1231 at
``u_pruning_unit.u_peak_ranker.gen_metric[8].metric[7]_reg/D``, a net that it had not touched. Two faults of the
released pass followed:

* it stripped the backslashes from the router's pin name before looking the instance up, while the database holds the
  name with them, so it failed with "no instance for" the pin instead of removing the net's wires. The look-up was
  mended, and the whole ECO ran again (the pass's file is among the ECO's stamp inputs) to the same figures;
* with that net's wires removed, the route stopped on ``u_pruning_unit.gen_history_cell[2].gen_history[1].slots[67]_reg/SI``;
  with those removed too, the third route ended with 700 markers that stayed at 700 through its last iterations, and
  the stage failed (``build/kernite_pca_reduced/closing_route_failed_r29.log`` in the tree).

The pass was then changed to remove every signal wire after a first stop and route the block again along the kept
guides, as the top's ECO routes. Run so, its incremental route stopped at the same D pin, and the route along the
guides that followed in the same session ended with 349 markers, which stayed at 349 through its last iterations
(301 metal spacing, 33 shorts, 15 end-of-line keep-out; 259 on M2, 199 of them against VDD or VSS). The ECO's own
route of this kind, on the same database less the pass's 5 buffers, ended with 0 in 43 minutes, in a session
without an earlier detailed route. The pass now removes every signal wire and routes the block along the guides at
once, with no incremental route before it. In the 1.4 tree the reduced top's ECO and its closing pass became two
stages, each with its own stamp. The ECO's database of the run above was kept as the first stage's product: the new
stamp hashes the same files as the old one without the closing pass's, and none of them changed in content since that
ECO ran.

In that form the pass ran from the kept ECO database (``build/kernite_pca_reduced/closing.log`` and
``closing_route.log`` in the tree). It found the same 3 data load pins and wrote the same 3 edits, and its route
along the guides reached 0 violations after iteration 6, in 49.6 minutes for the stage at 12 threads:

=============== ====== ===== ===== ===== ===== ===== ===== =====
Iteration       0      1     2     3     4     5     6     7
=============== ====== ===== ===== ===== ===== ===== ===== =====
closing (r29)   11,654 2,514 1,874 94    12    12    0
ECO (r29)       11,804 2,404 1,783 98    7     5     5     0
=============== ====== ===== ===== ===== ===== ===== ===== =====

After the pass (flow): clk_core setup +18.6 ps, hold +6.9 ps; clk_bus +273.1 / +8.3 ps; utilization 69.9%. Setup
rose 9.1 ps over the ECO's figure; hold stayed. Whether the 349 markers of the fallback's run came from the failed
incremental route earlier in that session is still not shown; the form that ran here never routes twice in one
session.

Final stage and GDS
-------------------

The setup stage (``flow/lib/setup_swap.tcl``) found 0 functional setup endpoints below 10 ps and wrote 0 swaps. The
final stage applied 0 swaps and holds 28,087 cells and 7 macros, with the closing pass's figures
(``build/kernite_pca_reduced/final.log``); the GDS is 111,327,374 bytes (``gds.log``). Spare reach on the final
database: 0 registers beyond 30.0 um of a spare of some kind, the largest distance 28.92 um (aoi, oai, xor, gate),
the same as on the placed database. The LEF and the slow, fast and typical Liberty views were written in one session
each (``flow/lib/views.tcl``, ``build/kernite_pca_reduced/views`` in the tree).

.. image:: kernite_pca_reduced_mend.png
   :alt: release 1.4 reduced top, final database of r29

Sign-off
--------

``signoff run signoff/kernite_pca_reduced_mend.toml -j 8 --record`` on the final database and GDS (commit 1b0316c's
configuration, figures in ``runs/signoff.csv`` at da5a495). A first run on the configuration before it failed
``frozen`` ("frozen.except names that match no change: spare_*"): on the base's global placement the reduced top's
spare clusters are the base's under the same names, so the exception was removed, and ``--only frozen`` then passed 3
of 3 items. Excerpt of the recorded run (``build/signoff/kernite_pca_reduced_mend/report.json``)::

    PASS  frozen       3 of 3 items passed         logic, pins, pin_order: 0 changes against the base's final.odb
    PASS  slack        36 of 36 items passed       setup/func/SS 0.018635 ns, core_reset_p1_reg/QN to
                                                   u_spine_stage_3/u_peak_gate.u_icg/ENA
                                                   hold/func/FF 0.008892 ns, u_pruning_unit.u_peak_ranker.slot_rank[41]_reg/QN
                                                   to u_pruning_unit.u_peak_ranker.gen_store[2].list[41]_reg/D
    PASS  clocks       16 of 16 items passed       slew/func/TT 53.218 ps (at most 60); port_skew/func/SS clk_core
                                                   0.019749 ns (at most 0.04715), clk_bus 0.014767 ns (at most 0.050863)
    PASS  ir           2 of 2 items passed         drop/VDD 0.96243 %, drop/VSS 0.98886 % (at most 1.8)
    PASS  routing      6 of 6 items passed         0 of 28240 signal nets open, 0 violations, 0 shorts
    PASS  drc          3 of 3 items passed         the deck on 234 of the die's 1166 windows
    PASS  goals        4 of 4 items passed         die_area_um2 1.1295e+05, bench_symbol_cycles 256
    figures: power_mw=183.87 setup_slack_ns=0.018635 hold_slack_ns=0.008892 synth_cells=19998
    SIGNOFF PASS kernite_pca_reduced_mend: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run signoff/kernite_pca_reduced_mend.toml -j 8 --release --out build/signoff/kernite_pca_reduced_mend_release``,
after the recorded run, on the same files::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS kernite_pca_reduced_mend: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks (``make -C build/mend checks OUTLINE=reduced``, after the recorded run) pass on the reduced
slice and top: 21 and 105 chains shift (longest 266), the reset check, SLVT 0.31% (slice) and 0.09% (top), the
slice's utilization 53.02% against 56%, channels of 8.016 um between the slices, and flat timing in both modes at
the slow corner (setup +2.6 ps, in the reduced slice's phase generator; hold +21.5 ps) and the fast corner (setup
+243.6 ps; hold +6.7 ps, inside slice 2).
