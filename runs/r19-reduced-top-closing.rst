r19: the reduced top's ECO, its sign-off and the closing pass
=============================================================

r17 laid the reduced top out to a routed database with no marker, and its ECO was cut short. This run finished the
ECO in the same scratch build (12 threads, commit e29cee5, the inputs of r17), signed the reduced top off, and added
a closing pass for what sign-off found (commits 87593f3 to 7a1aa2a).

ECO
---

The ECO ran again from the routed database and repeated r17's lines, then routed with no marker::

    eco: 380 hold endpoints mended with 463 buffers
    eco: 53 hold endpoints mended with 61 buffers
    eco: 0 functional setup endpoints below 0 ps after repair
    eco: 1062 cells added
    route: 0 violations after the ECO
    timing: eco clk_core setup wns 8.4 ps tns 0.0 ps (0 failing)
    timing: eco clk_core hold wns 7.5 ps tns 0.0 ps (0 failing)

Its route had 11,985, 2,902, 2,166, 143, 12, 11, 11 and 0 markers after its eight passes; the ECO took 86 minutes
beside the release run of r18.

First sign-off
--------------

::

    SIGNOFF FAIL kernite_pca_reduced (not signed off): 27 passed; failed: clocks, electrical

    fail slew/func/SS: 1 pins over; worst wire3852/A 0.3313 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.049077 ns (at most 0.04715), m_axis_tdata[8]_reg/CLK at 0.4821,
         mean 0.433; 21 of 125 port registers over
    fail slew/func/TT: 73.378 ps (at most 60), u_spine_stage_3/top_tap_credit_reg/CLK; 1 of 5198 pins over

Everything else passed: setup +11.9 ps (SS), hold +7.5 ps (FF), frozen logic, pins and pin order, equivalence, DRC,
LVS, IR drop and 183.96 mW. The three items have one cause each:

- Port skew. The 64 ``m_axis_tdata`` registers hang on ten leaf buffers side by side near the west edge. Four of
  them (``clkbuf_leaf_84`` to ``87``) are driven from ``clknet_4_4__leaf_clk_core_regs``, whose driver is 28 ps later
  than that of ``clknet_4_13__leaf_clk_core_regs``, which drives the other six, 2 um away. Their 21 registers sit
  49 ps after the port reference. The base top passed with 29.9 ps (r16).
- Clock slew. ``top_tap_credit_reg`` of spine stage 3 hangs on a trunk net that a ``BUFx16f`` drives over 115 um
  (17.9 fF of wire) to a leaf buffer beside it; the tree builder put the register on the trunk.
- Data slew. ``place15356``, a ``BUFx3`` from placement, drives 131 um along the slice's north margin to
  ``wire3852``. The ECO had mended slew on the wires routed before it and then routed the block again, so this pin,
  which the flow's own extraction reads at the same 331.3 ps, was not seen by the ECO.

Closing pass
------------

flow/lib/closing.tcl ends the reduced outline's ECO stage. Its find step reads the ECO's database with extracted
wires and writes edits by name; its route step applies them to the database as read and routes only the nets whose
pins changed. The aims are 4.5% of the period for port skew, 55 ps of clock slew at SS (the pin read 75.8 ps at SS
against 73.4 ps at TT) and 310 ps of data slew at SS. It finds, on this database::

    closing: clk_core, 126 port registers, skew 49.7 ps (aim 42.4 ps)
    closing: clkbuf_leaf_87_clk_core_regs (7 port registers +44.5 ps off the mean) moved from
             clknet_4_4__leaf_clk_core_regs to clknet_4_13__leaf_clk_core_regs, -28.0 ps
    closing: (the same for clkbuf_leaf_84, 85 and 86)
    closing: clk_bus, 577 port registers, skew 14.1 ps (aim 45.8 ps)
    closing: 2 register clock pins over 55 ps at SS
    closing: result_peak_metric[13]_reg/CLK to be buffered on clknet_leaf_143_clk_core_regs
             (the nearest move changed its arrival by -47.0 ps)
    closing: u_spine_stage_3/top_tap_credit_reg/CLK to be buffered on net17908
             (the nearest move changed its arrival by +45.3 ps)
    closing: 2 data load pins over 310 ps at SS

The flow's count of port registers (126) and its skew (49.7 ps) agree with sign-off's (125, 49.1 ps) once the skew
counts from the mean arrival at all the clock's registers, as the SDC's port reference does. A clock pin moves to
another net only if that changes its arrival by 10 ps or less; otherwise it gets a ``BUFx4`` of its own. On the
reduced slice the pass finds nothing (port skew 39.1 ps, no clock pin over 55 ps, worst data slew 303.1 ps) and
leaves its database unchanged.

Two attempts at the route failed before the pass took its final form:

- Edits and route in one session, after extraction: the first pass of the detailed route read 422,446 markers at
  a fifth of the die and was stopped. The same route from a fresh session of the ECO's database read 125 markers at
  the same point. Extraction alters the routed wires held in memory, so the pass now runs in two sessions.
- A first aim of 300 ps for data slew found nine scan-enable pins of the reduced slice at 300.4 to 303.1 ps, which
  sign-off reads at up to 298.2 ps. The aim became 310 ps, so that the signed-off slice is left alone.

Route and result
----------------

The route step (commit 7a1aa2a) moved the four leaf buffers, put a ``BUFx4`` at each of the two clock pins and three
``BUFx12f`` along the two data wires, and routed the 11 changed nets. The detailed router still passes over the
whole die: its markers were 490, 365, 365, 7, 5, 5 and 0 after seven passes (57 minutes beside the sign-off runs
of r18), against 11,985 after the first pass of the ECO's full route. On the new wires::

    closing: after, clk_core port skew 37.2 ps
    closing: after, clk_bus port skew 13.9 ps
    closing: after, 0 register clock pins over 55 ps at SS
    timing: closing clk_core setup wns 13.8 ps tns 0.0 ps (0 failing)
    timing: closing clk_core hold wns -9.1 ps tns -9.1 ps (1 failing)

Sign-off on this database (stopped in ``drc`` to free the cores for r18's release runs) agreed::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.009149 ns (at least 0), u_result_formatter.buffer[469]_reg/QN to
               result_peak_metric[13]_reg/D; 1 of 10857 endpoints miss

with every other group that it reached passing (frozen, equiv, lvs, ir, routing, mutants and 19 more); ``drc``,
``goals`` and ``levels`` did not run. The three items are mended, but the pass made a hold miss of its own: ``result_peak_metric[13]_reg``, whose clock
pin read 67.1 ps at SS, got a ``BUFx4`` 76 um from its leaf buffer, and its clock now arrives 44 ps later through
that buffer at FF. At TT the same pin reads under 60 ps (sign-off named only ``top_tap_credit_reg``), so it never
needed a buffer: at SS its slew is 12% above TT, where the trunk-fed pin's is 3%.

The pass was corrected (commit 54af438): the find step loads the typical corner and
reads clock slew there, a pin over 55 ps moves only to a net within 10 ps of its arrival, and only a pin over the
limit of 60 ps gets a buffer. Its find step on the same ECO database:

::

    closing: clk_core, 126 port registers, skew 49.7 ps (aim 42.4 ps)
    closing: (the same four leaf buffers moved, -28.0 ps)
    closing: 2 register clock pins over 55 ps at TT
    closing: u_spine_stage_3/top_tap_credit_reg/CLK (73.4 ps) to be buffered on net17908
             (the nearest move changed its arrival by +45.3 ps)
    closing: result_peak_metric[13]_reg/CLK (55.5 ps) left, within the limit, with no move of 10 ps or less
    closing: 2 data load pins over 310 ps at SS
    closing: 8 items beyond an aim, 7 edits written

It reads the trunk-fed pin at 73.4 ps at TT, as sign-off does. The corrected pass has not been routed yet, so the
reduced top has no database without the hold miss and no SIGNOFF PASS.

runs/kernite_pca_reduced_final.png shows the reduced top's database after this closing pass (the first version).
