r21: the reduced outline from an empty build
=============================================

r18's build folder began empty at commit 2082f4d; ``make signoff`` built and signed off the base outline there (r18),
and the reduced slice was built there up to its views while the clone moved to d58d0df (its ECO ran again when the
closing pass came in, and repeated r17). This run pulled the clone to 8d98278, which changes no flow input of those
stages, and ran the reduced outline's make target in the same build folder, at 12 threads::

    make signoff-reduced SIGNOFF_FLAGS=--record

Every stage of the reduced top ran from its floorplan, from the base's signed-off netlist:

============== ======== =============================================================================
Stage          Minutes  Result
============== ======== =============================================================================
floorplan      0.3      926 pins and 7 macros at the base's coordinates; every pin and macro matches
power          3
global_place   9
place          0.7
cts            17
groute         6
route          95       11,203, 2,528, 1,918, 134, 47, 34, 15, 15 and 0 markers, as in r17
eco            67       1,062 cells added, 26,920 cells; 11,985 markers down to 0 in eight passes,
                        as in r19; setup +8.4 ps, hold +7.5 ps (flow)
closing        1        the same 7 edits as r20, byte for byte
closing_route  37       473, 365, 365, 9, 3, 3 and 0 markers, as in r20; setup +13.8 ps, hold +6.0 ps
final          0.8      26,924 cells
============== ======== =============================================================================

Its final netlist and DEF are identical to r20's byte for byte, and its SPEF differs only in the date in its header.
The detailed route waited about 10 minutes after global route while the closing route of r20 finished (one detailed route
of the top at a time, for memory).

Sign-off, inside the make::

    pca_slice_reduced: SIGNOFF PASS pca_slice_reduced: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    kernite_pca_reduced: SIGNOFF PASS kernite_pca_reduced: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

with every figure as in r20; the record that it wrote to runs/signoff.csv is the same as r20's, line for line. Only
the changes counted against the base's database differ (cells removed 2,846 against 2,281, nets rerouted 29,921
against 29,316), since r20's scratch build held an older base top than r18's.

The project's checks ran next in the same make. Scan shift (21 and 105 chains, longest 266), the four-state reset,
SLVT share (0.31%, 0.09%), utilization (52.77%) and channels passed, and flat timing passed in both modes at the slow
corner (setup +2.6 ps, hold +27.1 ps). At the fast corner it failed::

    flat_timing: build/signoff/pca_slice_reduced/parasitics/FF.spef is missing
    flat_timing: FAILED

because the reduced slice's release run (below) had been started by hand in the same build while the make was still
in its checks, and a sign-off run empties its folder first. The check failed as it must on a missing file, and the
make ended in an error.

After the slice's release run had written its folder again, ``make check-flat-timing OUTLINE=reduced`` ran on its own
in the same build and passed in both modes at both corners::

    ok    slow func setup: worst slack 2.6 ps, total 0.0 ps, 0 of 57623 endpoints failing
    ok    slow func hold: worst slack 27.1 ps, total 0.0 ps, 0 of 57623 endpoints failing
    ok    fast func hold: worst slack 6.0 ps, total 0.0 ps, 0 of 57623 endpoints failing
    ok    slow shift hold: worst slack 27.1 ps, total 0.0 ps, 0 of 57622 endpoints failing
    ok    fast shift hold: worst slack 6.0 ps, total 0.0 ps, 0 of 57622 endpoints failing

Release bars
------------

``signoff run --release`` on the same build, the slice first::

    SIGNOFF PASS pca_slice_reduced: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kernite_pca_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults

with ``record`` passing (16 and 17 items).

So every level of both outlines has been built in one build folder that began empty, by the two make targets that
the README names, and signs off there. The make targets ran in three calls across commits 2082f4d to 8d98278 (the
base outline, the reduced slice, the reduced top), not in one call at one commit; each stage's stamp holds the
contents of its inputs at 8d98278.
