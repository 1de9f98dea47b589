r09: the top to global route with the registered head select
==============================================================

``make groute-kernite_pca`` at 8 threads with the RTL of commit 36880b8 (the formatter's head entry picked by a
one-hot register) on the slice views of r08, in a scratch build outside the main one. It stops at global route; the
top has not been routed in detail with this RTL.

======================== ======================== ========================
Figure                   r08 (RTL of 5425610)     r09 (RTL of 36880b8)
======================== ======================== ========================
synthesis                20,450 cells             20,073 cells
placement                23,237 cells             22,258 cells
placement clk_core, SS   +28.3 ps                 +108.6 ps
placement clk_bus, SS    +84.1 ps                 +378.7 ps
clock tree               26,722 cells             25,552 cells
clock tree clk_core      +1.3 ps, hold +5.0 ps    +16.5 ps, hold +4.9 ps
core registers' clock    649 to 818 ps            627 to 819 ps
bus registers' clock     374 to 438 ps            397 to 403 ps
global route             26,725 cells             25,564 cells
global route clk_core    -5.9 ps (5)              -9.8 ps (12)
global route clk_bus     -1.5 ps (1)              +223.9 ps
global route hold        -31.0 ps, -14.7 ps       -18.9 ps, -14.7 ps
overflow                 none                     none
======================== ======================== ========================

Placement figures are at the slow corner with ideal clocks, the later ones with the built tree. At placement the
worst core path is ``send_cell[1]_reg`` to ``m_axis_tdata[41]``, the candidate field of the result beat, which the
pruning unit looks up by cell and entry. At global route it is the pruning unit's set history
(``u_set_selector.member_index[0]_reg`` to ``gen_history[1].slots[67]``, -9.8 ps), which r08's extraction had read
at -21.0 ps. r08 showed that this top loses 60 to 100 ps between global route and extraction on long nets, so the
set history is the next path to shorten before the top is routed again. The flow's own ``scan_en`` bound reads
-113.4 ps here; sign-off holds ``scan_en`` by case analysis and does not judge it.
