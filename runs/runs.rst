Runs
====

Placement figures are at the slow corner with ideal clocks, later stages with the built tree (setup at SS, hold at
FF). Figures marked "sign-off" come from the sign-off command, the others from the flow's own reports. Each run that
decided something has its record beside this table.

===== ============== ============ ================ ============== ======== ======= ========== ===== ===================================
Run   Level          Stage        clk_core WNS     TNS            Hold     Overfl. DRC        Util. Cells placed, die area
===== ============== ============ ================ ============== ======== ======= ========== ===== ===================================
r02   pca_slice      placement    -61.6 ps         -2,617 ps      -        -       -          61.5% 32,265, 18,720 um2 (LANES 4)
r02   pca_slice      placement    +10.1 ps         0              -        -       -          61.7% 33,034, 18,720 um2 (LANES 4)
r02   kernite_pca    placement    -0.6 ps          -0.6 ps        -        -       -          72.4% 23,591, 115,194 um2 (LANES 4)
r04   pca_slice      placement    +10.8 ps         0              -        -       -          51.1% 25,356, 17,237 um2
r04   kernite_pca    placement    +39.5 ps         0              -        -       -          66.7% 21,347, 115,194 um2
r05   pca_slice      sign-off     +13.1 ps         0              +7.5 ps  0       10,495     51.2% 28,813, 18,047 um2 (sign-off)
r07   pca_slice      sign-off     +12.1 ps         0              +7.0 ps  0       0          51.5% 29,437, 18,047 um2 (sign-off)
r06   kernite_pca    global route -73.4 ps         -6,361 ps      -2.5 ps  0       -          69.9% 24,571, 115,260 um2
r06   kernite_pca    routed       +107.7 ps        0              -32 ps   0       0 (router) 69.9% 24,571, 115,260 um2
r08   pca_slice      sign-off     +13.9 ps         0              +6.6 ps  0       0          51.3% 28,910, 18,047 um2 (sign-off)
r08   kernite_pca    global route -5.9 ps          -17.0 ps       -31 ps   0       -          70.1% 26,725, 115,260 um2
r08   kernite_pca    sign-off     -119.8 ps        -1,965 ps      +2.6 ps  0       0          70.2% 27,394, 115,260 um2 (sign-off)
r09   kernite_pca    placement    +108.6 ps        0              -        -       -          69.6% 22,258, 115,260 um2
r09   kernite_pca    global route -9.8 ps          -51.3 ps       -19 ps   0       -          70.0% 25,564, 115,260 um2
r10   pca_slice      sign-off     +11.0 ps         0              +6.4 ps  0       0          50.9% 27,983, 18,047 um2 (sign-off)
r10   kernite_pca    global route -0.3 ps          -0.5 ps        -12 ps   0       -          70.0% 25,798, 115,260 um2
r10   kernite_pca    routed       +28.5 ps         0              -2.0 ps  0       0 (router) 70.0% 25,798, 115,260 um2 (flow extraction)
r11   pca_slice      sign-off     +15.3 ps         0              +5.9 ps  0       0          51.3% 28,912, 17,521 um2 (reduced)
r11   kernite_pca    placement    +5.6 ps          0              -        -       -          68.0% 23,353, 112,955 um2 (reduced)
r12   pca_slice      sign-off     +11.0 ps         0              +6.4 ps  0       0          50.9% 27,983, 18,047 um2 (sign-off)
r12   kernite_pca    global route +31.9 ps         0              -23 ps   0       -          70.0% 25,551, 115,260 um2
r12   kernite_pca    sign-off     +52.8 ps         0              +6.0 ps  0       0          70.0% 25,715, 115,260 um2 (sign-off)
r12   pca_slice      sign-off     +11.0 ps         0              +6.4 ps  0       0          50.9% 27,983, 17,521 um2 (reduced)
r14   pca_slice      sign-off     +11.0 ps         0              +6.4 ps  0       0          50.9% 27,983, 18,047 um2 (sign-off)
r14   kernite_pca    sign-off     +54.6 ps         0              +6.1 ps  0       0          70.1% 26,083, 115,260 um2 (sign-off, r14a)
r14   kernite_pca    sign-off     +52.8 ps         0              +6.5 ps  0       0          70.1% 26,190, 115,260 um2 (sign-off, r14b)
r15   kernite_pca    placement    +79.2 ps         0              -        -       -          67.9% 22,668, 112,955 um2 (reduced)
r15   kernite_pca    global route +16.4 ps         0              -2.7 ps  0       -          68.2% 26,507, 112,955 um2 (reduced)
r16   kernite_pca    sign-off     +58.8 ps         0              +5.4 ps  0       0          70.1% 26,203, 115,260 um2 (sign-off, r16a)
r16   kernite_pca    sign-off     +54.8 ps         0              +6.3 ps  0       0          70.1% 26,280, 115,260 um2 (sign-off, r16b)
r17   pca_slice      sign-off     +2.6 ps          0              +7.0 ps  0       0          52.8% 28,692, 17,521 um2 (reduced)
r17   kernite_pca    placement    +66.1 ps         0              -        -       -          69.2% 22,308, 112,955 um2 (reduced)
r17   kernite_pca    global route -18.0 ps         -154.2 ps      -11 ps   0       -          69.5% 25,858, 112,955 um2 (reduced)
r18   pca_slice      sign-off     +11.0 ps         0              +6.4 ps  0       0          50.9% 27,983, 18,047 um2 (sign-off)
r18   kernite_pca    sign-off     +54.8 ps         0              +6.3 ps  0       0          70.1% 26,280, 115,260 um2 (sign-off)
r19   kernite_pca    sign-off     +11.9 ps         0              +7.5 ps  0       0          69.7% 26,920, 112,955 um2 (sign-off, reduced, ECO)
r19   kernite_pca    routed       +13.8 ps         0              -9.1 ps  0       0 (router) 69.7% 26,925, 112,955 um2 (reduced, closing)
r20   kernite_pca    sign-off     +13.8 ps         0              +6.0 ps  0       0          69.7% 26,924, 112,955 um2 (sign-off, reduced, closing)
r21   pca_slice      sign-off     +2.6 ps          0              +7.0 ps  0       0          52.8% 28,692, 17,521 um2 (sign-off, reduced, from empty)
r21   kernite_pca    sign-off     +13.8 ps         0              +6.0 ps  0       0          69.7% 26,924, 112,955 um2 (sign-off, reduced, from empty)
r22   kernite_pca    ECO 1.1      +54.7 ps         0              +8.2 ps  0       0          70.1% 26,319, 115,260 um2 (flow, 78 cells added)
r22   kernite_pca    sign-off     +54.8 ps         0              +6.0 ps  0       36, 26     70.1% 26,319, 115,260 um2 (sign-off, release 1.1)
r22   kernite_pca    ECO 1.1      +13.8 ps         0              +6.0 ps  0       0          69.7% 26,964, 112,955 um2 (flow, reduced)
r22   kernite_pca    sign-off     +13.8 ps         0              +6.0 ps  0       13, 8      69.7% 26,964, 112,955 um2 (sign-off, reduced, 1.1)
r22b  kernite_pca    ECO 1.1      +54.7 ps         0              +8.3 ps  0       0          70.1% 26,319, 115,260 um2 (flow, mending rounds)
r22b  kernite_pca    sign-off     +54.8 ps         0              +6.3 ps  0       0, 0       70.1% 26,319, 115,260 um2 (sign-off, release 1.1)
r22b  kernite_pca    ECO 1.1      +13.8 ps         0              +6.0 ps  0       0          69.7% 26,964, 112,955 um2 (flow, reduced, mending rounds)
r22b  kernite_pca    sign-off     +13.8 ps         0              +6.0 ps  0       0, 0       69.7% 26,964, 112,955 um2 (sign-off, reduced, 1.1)
r23   pca_slice      spares 1.2   +11.0 ps         0              +6.4 ps  0       0, 0       51.1% 28,263, 18,047 um2 (sign-off, 280 spares)
r23   pca_slice      spares 1.2   +2.6 ps          0              +7.0 ps  0       0, 0       53.0% 28,972, 17,521 um2 (sign-off, reduced)
r23   kernite_pca    spares 1.2   +54.8 ps         0              +6.3 ps  0       0, 0       70.2% 26,711, 115,260 um2 (sign-off, 392 spares)
r23   kernite_pca    spares 1.2   +13.6 ps         0              +6.0 ps  0       0, 0       69.7% 27,356, 112,955 um2 (sign-off, reduced)
r24   kernite_pca    metal 1.3    +54.8 ps         0              +6.3 ps  0       0, 0       70.2% 26,711, 115,260 um2 (sign-off, 16 spares used)
r24   kernite_pca    metal 1.3    +13.7 ps         0              +6.0 ps  0       0, 0       69.7% 27,356, 112,955 um2 (sign-off, reduced)
r25   pca_slice_l4   placement    +4.6 ps          0              -        -       -          49.6% 33,383, 23,555 um2 (2.0, spares)
r25   pca_slice_l4   global route -32.7 ps         -442.3 ps      +9.6 ps  0       -          51.0% 36,260, 23,555 um2 (2.0, first run)
r25   pca_slice_l4   global route -1.0 ps          -1.5 ps        +10.0 ps 0       -          51.2% 36,537, 23,555 um2 (2.0, spares)
r25   kernite_pca_l4 placement    +98.5 ps         0              -        -       -          72.3% 24,863, 142,886 um2 (2.0, early slice views)
r25   kernite_pca_l4 global route +8.8 ps          0              -41.1 ps 0       -          72.6% 28,610, 142,886 um2 (2.0, early slice views)
r26   pca_slice_l4   sign-off     +9.7 ps          0              +3.4 ps  0       0          51.4% 37,094, 23,555 um2 (sign-off, 2.0)
r26   kernite_pca_l4 placement    +52.1 ps         0              -        -       -          72.4% 25,665, 142,886 um2 (2.0)
r26   kernite_pca_l4 global route +1.9 ps          0              -53.2 ps 0       -          72.7% 29,234, 142,886 um2 (2.0)
r26   kernite_pca_l4 routing      -                -              -        -       75, router 72.7% after 9 iterations, not finished (2.0)
r26   kernite_pca_l4 global route +0.5 ps          0              -52.9 ps 0       -          72.7% 29,237, 142,886 um2 (2.0, scan ports corrected)
r27   kernite_pca    placement    +81.8 ps         0              -        -       -          69.8% 23,245, 115,260 um2 (1.4, spares)
r27   kernite_pca    global route -13.3 ps         -18.7 ps       -11.9 ps 0       -          70.2% 27,286, 115,260 um2 (1.4)
r27   kernite_pca    routed       -36.6 ps         -135.7 ps      +7.6 ps  0       0 (router) 70.4% 28,212, 115,260 um2 (1.4, after ECO, flow)
r27   kernite_pca    sign-off     -36.6 ps         -135.7 ps      +1.4 ps  0       0 (router) 70.4% 28,212, 115,260 um2 (sign-off, 1.4, physical checks only)
r27   kernite_pca    placement    +85.3 ps         0              -        -       -          -     23,242, 112,955 um2 (1.4, reduced)
r28   kernite_pca    final        +30.0 ps         0              +7.6 ps  0       0 (router) 70.4% 28,212, 115,260 um2 (1.4, 94 setup swaps, flow)
r28   kernite_pca    sign-off     +30.0 ps         0              +1.4 ps  0       0          70.4% 28,212, 115,260 um2 (sign-off, 1.4)
r28   kernite_pca    global route -22.6 ps         -53.0 ps       -34.6 ps 0       -          69.7% 26,978, 112,955 um2 (1.4, reduced)
r28   kernite_pca    routing      -                -              -        -       455        -     router, after 10 iterations, stopped (1.4, reduced)
r29   kernite_pca    placement    +81.8 ps         0              -        -       -          -     23,245, 112,955 um2 (1.4, reduced, base's placement)
r29   kernite_pca    global route +16.2 ps         0              -15.0 ps 0       -          69.7% 27,056, 112,955 um2 (1.4, reduced, base's placement)
r29   kernite_pca    routing      -                -              -        -       0 (router) 69.7% 27,056, 112,955 um2 (1.4, reduced, after 7 iterations)
r29   kernite_pca    routed       +9.5 ps          0              +6.9 ps  0       0 (router) 69.9% 28,082, 112,955 um2 (1.4, reduced, after ECO, before closing, flow)
r29   kernite_pca    final        +18.6 ps         0              +6.9 ps  0       0 (router) 69.9% 28,087, 112,955 um2 (1.4, reduced, after closing, 0 setup swaps, flow)
r29   kernite_pca    sign-off     +18.6 ps         0              +8.9 ps  0       0          69.9% 28,087, 112,955 um2 (sign-off, 1.4, reduced)
===== ============== ============ ================ ============== ======== ======= ========== ===== ===================================

r04's top also misses ``clk_bus`` by 47.8 ps on one endpoint, and r06's by 116.7 ps on 270 (stage-2 registers out of
their fence). r05's DRC count is the deck's markers in rules that stock blocks do not break; its router check found
19,877 markers, all from patches lost before the database was written. r01 is the LANES sizing, r03 the function
checks and r13 the LANES 5 rate. r06's routed figures came from an extraction that annotated the two corners
inconsistently (r08). r12's top fails sign-off only in ``electrical`` (47 pins over their slew limit), r14's on 3 pins (348 ps at worst).
r15's reduced top was still in detailed routing at the end of its record. r16b is the first run in which the top
says SIGNOFF PASS, and r17's reduced slice is signed off with its rows given up. r18 is the base outline from an empty
build. r19's first reduced top fails sign-off in ``clocks`` and ``electrical`` only; its closing pass mends both and
makes a hold miss of its own. r20 is the reduced top after the corrected closing pass, the first reduced top that says
SIGNOFF PASS. r21 is the reduced outline from r18's empty build folder, which repeats r17 and r20. r22 is release 1.1, an
ECO on both outlines' tops; its DRC column gives the routing check's violations and the deck's markers, which kept it
from sign-off. r22b is the same ECO with its mending rounds, at f328b30: both ECO tops say SIGNOFF PASS. r23 is release 1.2, spare cells at all four levels of both outlines:
every level says SIGNOFF PASS, and again with the release bars; the reduced top's detailed route was stopped. r24 is release 1.3, the configuration-refused flag
built in metal on the spares of both tops: both say SIGNOFF PASS with the base layers frozen, and again with the release
bars. r25 is release 2.0, the derivative at four lanes, to global route; its top rows ran on slice views written from
the slice's clock tree database and are estimates. r26 is release 2.0's first full pass: the slice signs off, and the
top's detailed route had not finished when the run stopped. r27 is release 1.4, the base top laid out again from the
mended RTL with its spares placed in the run; it misses setup in the set selector after its ECO. r28 is release 1.4's
setup stage of threshold swaps on the ECO's extracted wires and the sign-off of the new tops; the base top says
SIGNOFF PASS, and again with the release bars; the reduced top's detailed route was stopped. r29 lays the reduced 1.4
top out again on the base's global placement: it routes to 0 violations after 7 iterations and passes its ECO; its
closing route stopped on pins without an access point and was changed, and in its new form it routes to 0. The
reduced 1.4 top then says SIGNOFF PASS, and again with the release bars.
