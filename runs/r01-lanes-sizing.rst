r01: LANES from the first synthesis
===================================

Each LANES value was synthesised with the flow's synthesis step (``make synth-pca_slice``, flow/lib/synth.tcl:
Kogge-Stone adders, ABC at 943 ps, LVT at SS) on a copy of the tree with only ``PCA_LANES`` changed. The RTL is
that of commit 515e8c5.

======= ============ ======== ======== =================================================
LANES   slice cells  flops    banks    bench (12 runs, signoff ``--only design,bench``)
======= ============ ======== ======== =================================================
3       25,415       5,572    6        pass, ``symbol_cycles`` 256 (commit 4d47179)
4       32,999       7,249    8        pass, ``symbol_cycles`` 256 (commit 515e8c5)
5       40,656       8,931    10       fail: ``reset_framing`` mismatches, ``symbol_cycles`` 266.06
======= ============ ======== ======== =================================================

The plan estimates 26,000 cells for a slice, and LANES = 3 is nearest (2% under). We set ``PCA_LANES`` to 3 in
rtl/kernite_pca_config.vh. A slice then holds 12 hypotheses in six banks, the block 27 macros, and a symbol of one
cell still takes 256 cycles.

A scratch synthesis with Yosys's stock adder mapping had given 27,472 cells at LANES = 4. That mapping left the 32-bit
accumulate as a ripple chain (see r02), so the counts above, with fast adders, are the ones that size the block.

Chain counts follow from the flops of the chosen value, at most 280 a chain:

================== ======= ======== ==================
Group              flops   chains   largest chain
================== ======= ======== ==================
slice (clk_core)   5,572   21       266
top (clk_core)     4,607   18       256
top bus (clk_bus)  580     3        194
================== ======= ======== ==================

LANES = 5 failed the bench here. The trace and the fix are in r13: the ``reset_framing`` mismatches came from test
vectors generated for 12 slots, and the rate of 266 cycles a symbol from the pruning unit's one selector.
