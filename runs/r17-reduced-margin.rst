r17: the reduced outline keeps its north margin
===============================================

r15 laid the reduced top out to detailed routing, which did not converge. This run found the cause, changed the
reduced floorplan of both levels and laid them out again (12 threads, scratch build, commits 7cc3077 to a20c5bd): the
slice to sign-off and the top through detailed routing.

Cause
-----

r15 blamed the 2 um left above the top's last row. Comparing the two outlines' databases showed more. Both tops have
the same core (0.54 to 212.49 um), so the top's own rows did not change. The slices did: the reduced slice kept the
base's 531 rows and lost the strip above them, so the margin between its last row and its north edge fell from
6.48 um to 2.10 um. The slice's abstract blocks M1 to M6 below that margin, and M7 runs north-south, so the margin is
the only path on which the top's wires cross the slices east-west (r14). With a third of it left, the reduced top's
wires went round:

============================== ==================== ====================
Figure                         base (r12)           reduced (r15)
============================== ==================== ====================
placement, legalized HPWL      368,598 um           404,499 um
global route, wire length      469,860 um           521,697 um
global route, nets             26,202               27,190
markers after the first pass   10,265               13,522
markers after the seventh      0                    579
============================== ==================== ====================

The markers of the reduced route were spread over M2 to M6 in every class, not gathered at the north edge, as
expected from a denser route overall.

Fix
---

Each level now keeps its whole north margin (6.383 um) in the reduced outline and gives up 16 rows of its core
instead (flow/lib/config.tcl). The slice's banks stand directly under its margin, so where a macro that stood inside
the base's core reaches above the new rows, the level's own macro plan stands, which follows the rows: the slice's
six banks moved 4.32 um down. Every pin, and the top's slices and memories, keep the base's coordinates, and the
floorplan stage checks them against the base's database. The project's floorplan check (scripts/check_floorplan.tcl)
follows the same rule for the reduced outline: the whole margin kept, whole rows given up, every macro at the base's
x and orientation and at its height or lowered with the rows, and no pin in the 2 um that the base kept beyond the
strip. It passes on both reduced levels and both base levels of this run, and fails on a copy of the reduced slice
with one bank moved 0.96 um.

Slice
-----

The reduced slice was laid out from its floorplan on r12's base databases. Its ECO read -15.6 ps of setup on the
extracted wires (the phase generator's ``operand_rate`` into ``frequency_all``), where the global route had read
+0.5 ps. The slice's ECO now repairs functional setup where it misses, aiming 5 ps above zero, and legalizes the
resized cells with the new ones (flow/lib/eco_setup.tcl, commit 8fa6928). The base slice reads +12.0 ps there, so
nothing runs for it. The ECO's lines::

    eco: 31 functional setup endpoints below 0 ps
    eco: 0 functional setup endpoints below 0 ps after repair
    eco: 5 cells resized by the setup repair, legalized with the new cells
    eco: 406 cells added
    route: 0 violations after the ECO

Sign-off on the reduced slice's configuration::

    SIGNOFF PASS pca_slice_reduced: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` passes (logic, pins and pin order against the base's final database). The lock passes in a run of
``--only lock`` from the project tree.

================================== ==================== ==================== ====================
Figure                             base (r12)           reduced (r12)        reduced (r17)
================================== ==================== ==================== ====================
die                                120 x 150.39 um      120 x 146.007 um     120 x 146.007 um
rows, margin above them            531, 6.48 um         531, 2.10 um         515, 6.42 um
utilization                        50.9%                50.9%                52.8%
setup, SS (sign-off)               +11.0 ps             -                    +2.6 ps
hold, FF (sign-off)                +6.4 ps              +5.9 ps              +7.0 ps
IR drop (sign-off)                 0.16%                -                    0.30%
clock slew, TT (sign-off)          24.1 ps              -                    31.8 ps
power, TT (sign-off)               39.08 mW             39.17 mW             39.17 mW
cells                              27,983               -                    28,692
================================== ==================== ==================== ====================

Top
---

The reduced top was laid out again from its floorplan on the reduced slice's views of this run, with the pins,
memories, slices and scan chains of r12's base top (which the later ECOs of r14 and r16 did not change). Its rows now
end at 208.17 um, 16 rows lower than the base's, and the margin above the slices' last row is 6.45 um again.

============================== ==================== ==================== ====================
Figure                         base (r12)           reduced (r15)        reduced (r17)
============================== ==================== ==================== ====================
placement, legalized HPWL      368,598 um           404,499 um           388,069 um
placement, setup               +83.8 ps             +79.2 ps             +66.1 ps
global route, wire length      469,860 um           521,697 um           493,952 um
global route, overflow         0                    0                    0
global route, setup            +31.9 ps             +16.4 ps             -18.0 ps
global route, hold             -22.9 ps             -2.7 ps              -11.3 ps
============================== ==================== ==================== ====================

The global route's setup misses are the 12 paths from the input ``m_axis_tready`` to the ``m_axis_tdata`` registers
(-18.0 ps). Detailed routing was started on that database, since the ECO repairs functional setup on the extracted
wires, and in r08 it mended -78.0 ps at the same registers. Markers at the end of each pass:

============ ========================================================
Build        Markers
============ ========================================================
base (r12)   10,265; 2,023; 1,294; 55; 9; 9; 0
r15          13,522; 4,139; 3,259; 1,013; 851; 703; 579; 491; 474; 436
r17          11,203; 2,528; 1,918; 134; 47; 34; 15; 15; 0
============ ========================================================

The route closed with no marker after nine passes in 1 h 42 min, against seven passes for the base. Its later passes
ran on one thread for 7 to 13 minutes each, so a small region stayed hard to the end.

The top's ECO ran on this database at commit a20c5bd::

    eco: 62 hold endpoints below 0 ps, 45 slew or capacitance violations, 0 nets with router markers
    eco: 86 load pins beyond 140 um of wire across a slice
    eco: 232 load pins on 175 nets, 532 buffers along routed wires (19 beside a driver) and 6 for groups of loads
    eco: 380 hold endpoints mended with 463 buffers
    eco: 53 slice input pins below 30 ps of hold
    eco: 0 functional setup endpoints below 0 ps after repair
    eco: 1062 cells added

Its detailed route had 11,985, 2,902, 2,166, 143, 12, 11 and 11 markers after its first seven passes when this record
ended, so the reduced top has no GDS or sign-off yet. The ECO mends more hold here than on the base top (380
endpoints against 106), after the global route's -11.3 ps.
