r02: first placement at LANES = 4
=================================

Both levels were placed on their first outlines (slice 120 x 156 um, top 526 x 219 um) with the RTL of commit
74f7c4f (LANES = 4) and the flow as it then stood, uncommitted. Slow corner, ideal clocks, scan flops in, 30 ps
uncertainty and 5% derates.

The slice missed by 61.6 ps. Every failing endpoint was an accumulate register, and the path was the 32-bit add as
a chain of 24 ``MAJx2`` cells::

    lanes[3].u_lane/rotated_parity_reg/QN     77.7
    lanes[3].u_lane/_6602_/Y (MAJx2)         191.5
    ...
    lanes[3].u_lane/_6621_/Y (MAJx2)         702.5
    lanes[3].u_lane/sum_i[31]_reg/D          943.5   required 881.8   slack -61.6

Yosys maps ``$alu`` to a ripple carry unless told otherwise. Synthesis now maps carry chains with the Kogge-Stone
rule (``synth -extra-map +/choices/kogge-stone.v``).

======================== ================= =================
pca_slice                ripple adders     Kogge-Stone
======================== ================= =================
placed cells             32,265            33,034
utilization              61.5%             61.7%
clk_core WNS / TNS       -61.6 / -2617 ps  +10.1 / 0 ps
======================== ================= =================

The top placed at -0.6 ps on ``clk_core``, on paths from the ``m_axis_tready`` pin into the formatter.
