r12: both levels from an empty build
====================================

``make signoff`` ran on a clean clone of commit 53f3830 with an empty build folder and 12 threads (``THREADS=12``,
``SIGNOFF_JOBS=8``), on the frozen RTL of f276d97. It took 245 minutes to the end of the sign-off runs. Before the
top's sign-off started, the clone was brought to commit 2781f59, which changes only the pruning unit's code above
16 slots (r13), the test generator, scripts outside the flow and documents. Its synthesised netlists are
byte-identical to those that the run laid out, so the top's sign-off read the RTL of 2781f59.

Stage times at 12 threads (minutes):

=========== ====== ========== ====== ===== ====== ===== ====== ===== =====
Level       place  tree       groute route eco    final views  sign-off
=========== ====== ========== ====== ===== ====== ===== ====== ========
pca_slice   1      3          3      17    21     1     1      25 (-j 4, beside the top's flow)
kernite_pca 7      14         6      59    66     1     -      22 (-j 8)
=========== ====== ========== ====== ===== ====== ===== ====== ========

Slice
-----

The slice came out as in r10 at 8 threads: 27,983 cells, flow setup +11.0 ps and hold +6.4 ps, 408 hold buffers in
the ECO, ten inputs buffered at their pins. Its sign-off says::

    SIGNOFF PASS pca_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +11.0 ps (SS), hold +6.4 ps (FF), drop 0.159%, 39.08 mW and DRC, LVS and electrical passing.

Top
---

======================== ======================== ========================
Figure                   r10 (flow)               r12
======================== ======================== ========================
placement setup          +69.9 ps                 +83.8 ps
``clk_core`` registers   445 to 672 ps            463 to 597 ps (mean 509)
hold buffers, tree       2,702                    2,412
global route setup       -0.3 ps                  +31.9 ps
global route hold        -11.9 ps                 -22.9 ps (4 endpoints)
detailed route           0 markers                0 markers
extracted, before ECO    +28.5 ps, -2.0 ps hold   +53.0 ps, -27.3 ps hold
ECO                      283 hold buffers         121 hold buffers, 43 slew buffers
final, flow              -                        +52.8 ps, hold +9.7 ps
``clk_bus``, final       -                        +274.1 ps
cells, final             -                        25,715
======================== ======================== ========================

The slices hung as the tree step chose: slice 0 behind five delay buffers (+8.6 ps of hold across its edge), slice 1
and 2 on early branch nets (+24.4 ps and +10.0 ps), slice 3 on a leaf net at -37.3 ps, which the hold repair at the
top then mended. The first sign-off of the top found every group passing but ``electrical``:

======================== ======================== ========================
Group                    r08                      r12
======================== ======================== ========================
setup, SS                -119.8 ps                +52.8 ps
hold, FF                 +2.6 ps                  +6.0 ps
clock slew, TT           212.8 ps on 2 pins       48.8 ps (limit 60 ps)
IR drop                  3.22%                    1.19% (8.3 mV, limit 1.8%)
slew, SS                 85 pins, 606 ps          47 pins, 589 ps
DRC, LVS                 pass                     pass
power                    184.6 mW                 183.2 mW
======================== ======================== ========================

Its verdict was::

    SIGNOFF FAIL kernite_pca (not signed off): 23 passed; failed: ir, slack, clocks, levels, record; open: electrical

``ir``, ``slack`` and ``clocks`` failed only because their pending rows matched nothing, and the rows were removed.
``levels`` failed because the slice's sign-off had run before the clone took the RTL of 2781f59, and ``record``
because runs/signoff.csv still held r08's figures of the top.

Both levels were then signed off again with ``--record`` at commit 02c8a90, side by side::

    SIGNOFF PASS pca_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL kernite_pca (not signed off): 26 passed; failed: levels; open: electrical; not applicable: lock,
    frozen, antenna, rebuilt, faults, record

The top's ``levels`` said that no run of the slice's own had judged the slice's GDS. The slice's GDS had been
written again at 19:12 (the ``eco_repair`` attempt below reran the slice's ``final``), and both runs started
together, so the top read the slice's folder while the slice's run had emptied it. A top run after the slice's
finished run is the check that is still owed.

The 47 pins are on two-pin nets of 123 to 137 um, each driven by a ``BUFx2`` that the ECO's ``repair_design`` had put
in the middle of a 260 um net. That repair runs on extracted parasitics, where the nets that it creates have no wire,
so it saw no slew on them. The flow's own extraction of the ECO's database reads the same 47 pins, with the same
figures, as sign-off.

Project checks
--------------

On the same databases ``make checks`` passed scan shift through all 105 chains (27,486 flops), the four-state reset
runs, the SLVT share (0.45% and 0.24%), the slice's utilization (50.87%) and the channels (8.016 um between slices,
10.944 and 11.008 um at the edges). Flat timing first stopped before it timed anything: it counted nine instances
named ``u_slice_*``, because the tree step names the slices' clock delay buffers after them. It now counts instances
of ``pca_slice``, and skips registers whose clock arrival is infinite under case analysis, which had stopped the shift
sessions. Run again on the sign-off netlists and SPEF:

============ ====================== ======================================================
Corner       Mode                   Result
============ ====================== ======================================================
SS           func                   setup +11.0 ps; hold -80.9 ps, 4 endpoints
FF           func                   setup +244.3 ps; hold -52.0 ps, 3 endpoints
SS           shift                  setup +893.0 ps; hold +29.7 ps
FF           shift                  setup +915.8 ps; hold +6.0 ps
============ ====================== ======================================================

Every failing path starts at a ``scan_in`` port and ends at the scan input of a chain head in slice 3, which hangs on
a late leaf net of the top's tree (its registers reach 643 ps at SS against a port reference of 424 ps). In ``func``
the scan enable is held at 0, so the miss cannot corrupt a captured value, but the check fails and is listed as open.
The hold from the slices' peak registers into the spine stages, which failed by up to 49 ps in r08, no longer shows.
The clock insertion that the flat sessions note is given in the integration notes.

``make checks-broken`` then passed: each check rejected its broken copy (a cut chain link, the reset of
``m_axis_tvalid`` removed, two fifths of the cells swapped to SLVT, a slice moved 10 um east, a core clock period of
700 ps).

Slew repair on the routed top
-----------------------------

A scripted stage after the ECO (commit 4d9e562) read the ECO's database with its wires extracted in a session of their
own, put buffers at most 45 um apart on the net of each of the 47 pins (114 ``BUFx4``), legalized only the new cells,
kept every other net's routing and routed the changed nets. Its detailed route stopped 21 seconds into its third pass
with ``DRT-1231`` (no access point) on ``u_pruning_unit.gen_history_cell[3].gen_history[2].slots[50]_reg/SE`` and
``u_pruning_unit.u_peak_ranker.gen_store[6].list[45]_reg/D``, pins of nets that it had not touched, after 607 and 322
markers in its first two passes. The stage was taken out of the flow again (commit 53a667f), so the databases of this
record are the ECO's. The slew miss stays in signoff/pending.

Reduced slice
-------------

The reduced slice was rebuilt beside the top's flow (commit 986d921, 12 threads on three cores, from the slice's
final database of this run). Its core, rows, macros and placement are those of the base, and it came out with the
base's figures: 27,983 cells, setup +11.0 ps, hold +6.4 ps. Its sign-off says::

    SIGNOFF PASS pca_slice_reduced: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``frozen`` (logic, pins and pin order against the base's final database), ``equiv``, ``rtl``, DRC and LVS
passing, a die of 17,521 um2 and a utilization of 50.87%. The later commits add the ``eco_repair`` stage ahead of
``final``, which leaves a database without slew misses unchanged, so a make at a later commit runs the reduced
slice's last stages again. The reduced top needs the base top's final database and was not built in r12.
