r18: the base outline from an empty build
=========================================

``make signoff SIGNOFF_FLAGS="--release --record"`` ran on a clean clone of commit 2082f4d with an empty build folder
and 12 threads, from 08:30 to 12:40. While the top's ECO ran, the clone was brought to 87593f3, whose changes (the reduced
outline's closing pass, the Makefile's sign-off flags and records) reach no input of a base level: every stage stamp
of both base levels lists the same files, with the same contents, at both commits and at the final one. The tree shared its cores with the reduced
outline's work of r19 throughout.

Stage times (minutes, 12 threads, with other runs beside them):

=========== ====== ====== ===== ====== ===== ====== ===== ===== =====
Level       synth  gplace place tree   groute route  eco   final views
=========== ====== ====== ===== ====== ===== ====== ===== ===== =====
pca_slice   0.2    2      1     3      3     24     25    1     1
kernite_pca 0.2    4      0.5   17     7     68     60    1     -
=========== ====== ====== ===== ====== ===== ====== ===== ===== =====

Sign-off flags
--------------

The sign-off command refuses ``--release`` with ``--record`` in one run ("CI and releases compare figures with the
record; write it in a run of your own"), so both levels' sign-off calls inside the make stopped at once with
``SIGNOFF ERROR``, and the make failed at its verdicts. Each level was then signed off by hand, on the databases of
this build, with the command that the Makefile runs and ``--record`` alone, and the Makefile now takes the two flags
in separate runs (commit 18943a6). ``make checks checks-broken`` ran inside the make.

Results
-------

Every stage repeated the runs that it follows, at the same thread count: the slice's tree, route and ECO those of
r12 (27,983 cells, 408 hold buffers, flow setup +11.0 ps and hold +6.4 ps) and its timing views byte for byte; the
top's route that of r12 (10,265, 2,023, 1,294, 55, 9, 9 and 0 markers), and its ECO that of r16b (729 cells added,
26,280 cells, flow setup +54.7 ps).

::

    SIGNOFF PASS pca_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kernite_pca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``--record`` runs wrote the same figures to runs/signoff.csv as the committed record of r12 (slice) and r16b
(top): the file was unchanged.

======================== ======================== ========================
Figure                   pca_slice                kernite_pca
======================== ======================== ========================
setup, SS                +11.0 ps                 +54.8 ps
hold, FF                 +6.4 ps                  +6.3 ps
worst slew, SS           -                        282.3 ps (limit 320)
clock slew, TT           -                        48.9 ps (limit 60)
port skew, SS            -                        29.9 ps clk_core, 43.4 ps clk_bus
IR drop                  -                        1.19% VDD (8.35 mV), 0.98% VSS
power, TT                39.08 mW                 183.2 mW
cells                    27,983                   26,280
======================== ======================== ========================

The project's checks on the same databases:

============================== ==================================================================================
Check                          Result
============================== ==================================================================================
scan shift                     21 chains of the slice (5,572 flops, longest 266) and the top's, every one shifts
four-state reset               passed (each reset alone, then both)
SLVT share                     slice 0.45%, top 0.08% (limit 25%)
utilization and channels       50.87% (50 to 52%); channels 8.016 um, 10.944 and 11.008 um at the edges
flat timing, func, SS          setup +11.0 ps, hold +21.9 ps
flat timing, func, FF          setup +244.4 ps, hold +6.3 ps
flat timing, shift, SS / FF    hold +30.4 ps / +6.3 ps
checks-broken                  each check rejected its broken copy
============================== ==================================================================================

Release bars
------------

``signoff run --release`` then ran on both levels, the slice first (the top's run reads the slice's own sign-off),
comparing their figures with the record::

    SIGNOFF PASS pca_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kernite_pca: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Reduced slice in the same build
-------------------------------

The reduced slice was built in the same folder from the base slice's final database, beside the top (its first ECO
was stopped by the kernel for memory at 10:19, beside the top's detailed route and a sign-off run, and run again at 13:15 on commit
d58d0df). It repeated r17 exactly (31 setup misses mended in the ECO, 406 cells added, 28,692 cells, setup +2.6 ps,
hold +7.0 ps), the closing pass found nothing to mend, and its three timing views are byte-identical to r17's. The
reduced top was not built in this folder.
