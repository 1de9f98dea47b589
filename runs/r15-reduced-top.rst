r15: the reduced outline's top, to detailed routing
===================================================

The top was laid out in the reduced outline (``make route-kernite_pca_reduced``, 12 threads on eight and later six
cores, commit dd8d4a4 to global routing and 694ea9b for the detailed route) on the reduced slice's views of r12 and
with the pins, macros and scan chains of r12's base top. The base top's ECO changed after that (r14), but not its
pins, macros or chains, so make was told to keep r12's base database (``-o``) rather than lay the reduced top out
again from the start. The build is a scratch build and is not the release.

========================== ============================ ============================
Figure                     base (r12)                   reduced
========================== ============================ ============================
die                        526 x 219.126 um             526 x 214.743 um
pins and macros moved      -                            0 of 926 pins, 0 of 7 macros
placement                  +83.8 ps, 69.6%, 22,285      +79.2 ps, 67.9%, 22,668 cells
slices on the tree         slice 0 behind 5 buffers     slice 0 behind 4, slice 2 behind 1
global route               +31.9 ps, hold -22.9 ps      +16.4 ps, hold -2.7 ps, 26,507 cells
global route overflow      0                            0 (M2 26.3%, M4 17.3%, M6 20.8% used)
========================== ============================ ============================

The detailed route converged far more slowly than the base's. Markers at the end of each pass:

============ ========================================================
Build        Markers
============ ========================================================
base (r12)   7,302; 1,693; 1,074; 43; 9; 9; 0
reduced      10,617; 3,800; 3,011; 996; 848; 692; 579; 491; 474; 436
============ ========================================================

The reduced die keeps only 2 um above the top's last row, where the base kept 6.38 um, and that margin over the
slices is the top's east-west path from the west edge's scan and control pins (r14). The route was still running at
the end of this record, so the reduced top has no ECO, GDS or sign-off yet, and its hand-off views were not built.
A first pass at the cause would compare the congestion map of the north margin between the two outlines.
