r13: LANES = 5 at 256 cycles a symbol
=====================================

The specification accepts ``LANES`` from 3 to 5, but r01's bench failed at 5. This run traced the failure and fixed
it in the pruning unit, with r01's failing run as the reason for a change after RTL freeze. Every run below is the
sign-off command's function groups (``--only design,bench`` and ``--only coverage,mutants``) on a copy of the tree with
only ``PCA_LANES`` changed, at the RTL of commit 9bd4058 and of the merge 2781f59.

Cause
-----

r01's ``reset_framing`` mismatches do not come from the RTL. The committed test vectors are generated for 12 slots,
and at 20 slots the generator stopped on a candidate that it had never written to the table. With the generator
writing the whole table and sizing each initial set to the slots (commit 83209ea), all 12 runs pass at 5 on the RTL of
9bd4058. The real miss is the rate: ``bench_symbol_cycles`` 266.06 and ``prune_stall_symbol_cycles`` 276 against at
most 256.

The pruning unit has one selector for the four cells. A cell's selection takes 2 x HYPS + 4 cycles (44 at 20 slots),
and its set load one slot every fourth cycle, 4 x HYPS cycles. Cell 3's set is then complete 266 cycles after the
window starts, while the slices could start it after about 202. Slice 3 waits 64 cycles at its window start, its
8-entry tap FIFO covers about 23 of them, and the tap distributor, which serves the slices in a fixed order, stops all
four. Each window of five symbols lost 41 cycles. At ``LANES`` = 4 slice 3 waits 14 cycles, inside the FIFO's reach.

Fix
---

Above 16 slots the selector scans the next cell's old set while it builds the current cell's new set (commit
0ad3387, ``SCAN_AHEAD`` in rtl/pruning_unit.v and rtl/set_selector.v). A build then takes HYPS + 4 cycles after the
first. The last set reaches slice 3 about 196 cycles after the window start and the slice starts at 205, so the FIFO
covers the 4 cycles that it waits. Below 17 slots the code is the one of the frozen RTL, kept in generate branches.

======================== ============== =============== ================= ==============================
``LANES``                RTL            bench checks    symbol cycles     prune_stall symbol cycles
======================== ============== =============== ================= ==============================
3                        2781f59        16 of 16        256               256
4                        9bd4058        16 of 16        256               256
4                        2781f59        16 of 16        256               256
5                        9bd4058        16 of 16        266.06            276
5                        2781f59        16 of 16        256               256
======================== ============== =============== ================= ==============================

Coverage and mutants pass at 3 on both levels, and at 5 on the top (a mutant in the new scan stage is killed). The
synthesised netlists of both levels at ``LANES`` = 3 are byte-identical before and after the change
(``synth.v`` sha256 9640f4e68a28... for ``kernite_pca`` and 42889eaa99d8... for ``pca_slice``), and identical to those
of the release run r12. The committed LANES = 3 vectors are unchanged by the new generator.

Open at 5 lanes
---------------

* The top synthesizes to 26,222 cells, over the planned size of 24,000 (25,721 before the fix).
* A slice has 8,931 flops, so its 21 chains would hold about 450 flops each, over the limit of 280.
* At 4 lanes the selector still works in turn, with about 9 cycles of the FIFO's reach to spare.
* ``malformed``'s packet with K = 16 and ignored bits is invalid at 12 slots and valid at 16 and 20, so that case
  checks something different at each lane count.
