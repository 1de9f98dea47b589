r20: the reduced top signs off after the corrected closing pass
===============================================================

r19 left the reduced top with its ECO done and a corrected closing pass whose edits were found but not routed. This
run routed them, signed the reduced top off, ran the project's checks on the reduced outline and built its hand-off
views, in r19's scratch build at 12 threads. The ECO's database is r19's (commit e29cee5); since then only
flow/lib/closing.tcl and the Makefile have changed among the flow's inputs, so its stage stamp was written again for
commit 8d98278 without running it. Everything after the ECO ran at commit 8d98278.

Closing pass
------------

The route step read the edits that the corrected find step (commit 54af438, r19) wrote for this database::

    closing_connect clkbuf_leaf_87_clk_core_regs A clknet_4_13__leaf_clk_core_regs
    closing_connect clkbuf_leaf_86_clk_core_regs A clknet_4_13__leaf_clk_core_regs
    closing_connect clkbuf_leaf_84_clk_core_regs A clknet_4_13__leaf_clk_core_regs
    closing_connect clkbuf_leaf_85_clk_core_regs A clknet_4_13__leaf_clk_core_regs
    closing_clock_buffer u_spine_stage_3/top_tap_credit_reg CLK 0
    closing_route_buffers wire3852 A
    closing_route_buffers wire1398 A

and ended::

    closing: 7 edits applied, 9 nets routed again
    route: 0 violations after the closing pass
    timing: closing clk_core setup wns 13.8 ps tns 0.0 ps (0 failing)
    timing: closing clk_core hold wns 6.0 ps tns 0.0 ps (0 failing)
    timing: closing clk_bus setup wns 256.1 ps tns 0.0 ps (0 failing)
    timing: closing clk_bus hold wns 9.4 ps tns 0.0 ps (0 failing)
    closing: after, clk_core port skew 37.2 ps
    closing: after, clk_bus port skew 13.9 ps

The detailed router read 473, 365, 365, 9, 3, 3 and 0 markers after its seven passes (47 minutes, 24.3 GB at its
peak). ``result_peak_metric[13]_reg`` keeps its leaf net this time, and the hold miss of r19's first version is gone:
+6.0 ps at FF in the flow.

Sign-off
--------

``signoff run signoff/kernite_pca_reduced.toml -j 3 --record`` on the final database (26,924 cells)::

    SIGNOFF PASS kernite_pca_reduced: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

    slack      setup +13.8 ps (func, SS), hold +6.0 ps (func, FF)
    clocks     port_skew/func/SS/clk_core 0.036141 ns (at most 0.04715), m_axis_tdata[8]_reg/CLK at 0.4684,
               mean 0.4323; 0 of 125 port registers over
               port_skew/func/SS/clk_bus 0.01325 ns (at most 0.050863)
               slew/func/TT 55.567 ps (at most 60), result_peak_metric[13]_reg/CLK; 0 of 5198 pins over
    electrical slew/func/SS 0 pins over; worst u_spine_stage_2/slice_hyp_data[15]_reg/D 0.3054 ns (at most 0.32)
    frozen     logic 0 changes; pins 0 changes; pin_order 0 changes
    goals      die_area_um2 1.1295e+05 (at most 1.1296e+05)
    ir         drop/VDD 0.96229 %, drop/VSS 0.98857 % (at most 1.8)
    drc        0 violations; lvs 0 shorts, 0 of 27768 nets open
    levels     pca_slice build/signoff/pca_slice_reduced/report.json says PASS
    power      183.96 mW

Every group that runs passed, among them equiv, rtl, bench, coverage, gatesim and mutants (the two control mutants
of the top that r03 traced survive here too). Its figures went to runs/signoff.csv (15 rows for
``kernite_pca_reduced``). The worst clock pin, ``result_peak_metric[13]_reg/CLK``, is the one that r19's first pass
buffered needlessly: 55.6 ps at TT against 60 ps, left alone by the corrected pass as it should be.

The levels check read the reduced slice's sign-off folder of r17's build (SIGNOFF PASS, the same database).

Project checks
--------------

``make checks OUTLINE=reduced`` on the same databases passed:

- scan shift: 21 chains of the slice (longest 266) and 105 chains of the top with the slice's netlist in each
  instance (27,486 flops, longest 266);
- four-state reset: every control output known after each reset alone and after both;
- SLVT share: slice 0.31% (90 of 28,692), top 0.09% (23 of 26,924), against 25%;
- utilization: 52.77% against 56%; channels 10.944 / 8.016 / 8.016 / 8.016 / 11.008 um against 12 um, and each
  slice flush with the north edge;
- flat timing, with the top's wires stitched into the slices (133 nets at each slice edge)::

      ok    slow func setup: worst slack 2.6 ps, total 0.0 ps, 0 of 57623 endpoints failing
      ok    slow func hold: worst slack 27.1 ps, total 0.0 ps, 0 of 57623 endpoints failing
      ok    fast func hold: worst slack 6.0 ps, total 0.0 ps, 0 of 57623 endpoints failing
      ok    slow shift hold: worst slack 27.1 ps, total 0.0 ps, 0 of 57622 endpoints failing
      ok    fast shift hold: worst slack 6.0 ps, total 0.0 ps, 0 of 57622 endpoints failing

  with clk_core reaching the top's registers at 419.6 to 564.9 ps at SS (256.7 to 353.4 ps at FF) and the slices'
  at 439.7 to 656.1 ps (261.9 to 430.6 ps at FF).

Hand-off views
--------------

``make handoff-reduced`` built the reduced top's LEF and its Liberty views at SS, FF and TT, each corner in a session
of its own, beside the reduced slice's views, both GDS, netlists and SPEF. runs/kernite_pca_reduced_final.png is the
routed reduced top of this run.

Release bars
------------

After the recorded run, ``signoff run --release`` ran on each reduced level of the same build, the slice first, each
applying the release bars and comparing its figures with the record in runs/signoff.csv::

    SIGNOFF PASS pca_slice_reduced: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kernite_pca_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults

with ``record`` passing (16 and 17 items) and ``levels`` reading the slice's release run.
