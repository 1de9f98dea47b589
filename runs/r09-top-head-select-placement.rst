r09: the top placed with the registered head select
====================================================

``make place-kernite_pca`` at 8 threads with the RTL of commit 36880b8 (the formatter's head entry picked by a
one-hot register) on the slice views of r08, in a scratch build outside the main one. It stops at placement; the
top has not been routed with this RTL.

======================== ======================== ========================
Figure                   r08 (RTL of 5425610)     r09 (RTL of 36880b8)
======================== ======================== ========================
synthesis                20,450 cells             20,073 cells
placement                23,237 cells             22,258 cells
clk_core setup, SS       +28.3 ps                 +108.6 ps
clk_bus setup, SS        +84.1 ps                 +378.7 ps
utilization              69.8%                    69.6%
======================== ======================== ========================

Placement figures are at the slow corner with ideal clocks. The worst core path is now ``send_cell[1]_reg`` to
``m_axis_tdata[41]``, the candidate field of the result beat, which the pruning unit looks up by cell and entry;
the pruning unit's set selector follows at +111.6 ps. r08 showed that this top loses 60 to 100 ps between global
route and extraction on long nets, so these margins are what a routed run has to keep.
