r04: placed trial netlist at LANES = 3
======================================

Both levels synthesised, scan-stitched, floorplanned, gridded and placed with ``make -k check-floorplan THREADS=4``
from the commit that adds this record. Slow corner (SS), ideal clocks, scan flops and clock gates in, 30 ps
setup uncertainty, 5% derates and 10% on the typical-only SRAM views. The slice outline was cut from
120 x 156 um to 120 x 143.64 um in this run: at 156 um the placed slice filled 46.9% of its core, against the
51% target, and the floorplan check stopped the run.

===================== ===================== =====================
Figure                pca_slice             kernite_pca
===================== ===================== =====================
outline               120 x 143.64 um       526 x 219 um
synthesis cells       25,409                20,014
placed cells          25,356                21,347
macros                6                     3 SRAMs, 4 slices
utilization           51.1%                 66.7% (slices as macros)
SLVT cells            0.1%                  0.4%
scan chains           21, 265 to 266 flops  18 core (up to 256), 3 bus (193 to 194)
clk_core WNS / TNS    +10.8 / 0 ps          +39.5 / 0 ps
clk_bus WNS / TNS     -                     -47.8 / -47.8 ps (1 endpoint)
===================== ===================== =====================

.. image:: pca_slice_placed.png
   :width: 300

.. image:: kernite_pca_placed.png
   :width: 600

Blue is standard cells, orange macros, red signal pins. The slice's six banks stand in four columns under the
north strip, lanes 0 and 1 in the west channel and lane 2 alone in the upper row of the east one. The top's spine
holds the staging banks and the hypothesis table at its west end.

Worst paths::

    pca_slice    clk_core  +10.8  lanes[0].u_lane/rotated_parity_reg -> lanes[0].u_lane/sum_q[31]_reg
    kernite_pca  clk_core  +39.5  m_axis_tready -> peak_credit[2]_reg
    kernite_pca  clk_bus   -47.8  u_bus_pipeline/fe_out[36]_reg -> fe_out[36]

The one bus miss is a stage-2 register to its own output pin, 4.7% of the period, and the next is +2.2 ps. The
register stands far from its pin: its output passes an inverter and four repeaters (438 ps from the register's
output to the pin) against the 537 ps that the 450 ps budget leaves::

    u_bus_pipeline/fe_out[36]_reg/QN   147.1
    place4956/Y (BUFx6f)               298.4
    wire3073/Y (BUFx12f)               557.8
    fe_out[36] (out)                   585.1   required 537.2   slack -47.8

The stage-2 registers need a region next to the east edge, each beside its pin, in the next run.

The floorplan check passed on both placed levels and rejected the broken copy (one bank moved into the north
strip). ``signoff run --early`` gave SIGNOFF PARTIAL at both levels (lock, sdc, constrained, exceptions and the
tap rule pass) on the placed slice and on the synthesised top.

Not run: clock tree, hold repair, routing and everything after them.
