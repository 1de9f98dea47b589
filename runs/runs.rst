Runs
====

Placement figures are at the slow corner with ideal clocks. Overflow and DRC come with routing, which no run has
reached yet. Each run that decided something has its record beside this table.

===== ============ ============ ================ ============== ======= ======= ========== ===== ===================================
Run   Level        Stage        clk_core WNS     TNS            Hold    Overfl. DRC        Util. Cells placed, die area
===== ============ ============ ================ ============== ======= ======= ========== ===== ===================================
r02   pca_slice    placement    -61.6 ps         -2,617 ps      -       -       -          61.5% 32,265, 18,720 um2 (LANES 4)
r02   pca_slice    placement    +10.1 ps         0              -       -       -          61.7% 33,034, 18,720 um2 (LANES 4)
r02   kernite_pca  placement    -0.6 ps          -0.6 ps        -       -       -          72.4% 23,591, 115,194 um2 (LANES 4)
r04   pca_slice    placement    +10.8 ps         0              -       -       -          51.1% 25,356, 17,237 um2
r04   kernite_pca  placement    +39.5 ps         0              -       -       -          66.7% 21,347, 115,194 um2
===== ============ ============ ================ ============== ======= ======= ========== ===== ===================================

r04's top also misses ``clk_bus`` by 47.8 ps on one endpoint. r01 is the LANES sizing and r03 the function checks.
