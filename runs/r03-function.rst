r03: function checks at LANES = 3
=================================

``make ci`` on a clean clone of commit 42b13aa (8.6 minutes on 15 cores), the sign-off command's function group at
both levels:

================ =============================== ===============================================
Check            kernite_pca                     pca_slice
================ =============================== ===============================================
lock, design     pass                            pass
bench            12 runs pass, 5.3 s             12 runs pass (in place, all four copies), 4.6 s
symbol_cycles    256 (min 256, max 256)          256
coverage         100% lines, 100% branches       not run at this level
mutants          30 of 30, 18 of 20 control      30 of 30, 16 of 20 control
================ =============================== ===============================================

The slice's mutants are drawn over its own modules, the top's over the whole RTL. Survivors in control logic::

    kernite_pca  97   rtl/spine_stage.v:44    reset value of top_peak_valid inverted (spine stage 2)
    kernite_pca  101  rtl/clock_gate.v:11     reset inverted in the spine stage's hyp clock gate
    pca_slice    94   rtl/phase_generator.v:203  advance_part inverted
    pca_slice    95   rtl/slice_sequencer.v:54   reset stuck at 0 for issue_parity
    pca_slice    100  rtl/rotate_lane.v:79       rotated_valid reset stuck at 1 (lane 1)
    pca_slice    107  rtl/rotate_lane.v:189      bank_returned[0] stuck at 1 (lane 1)

The two top survivors were traced at LANES = 4: port traces with and without each mutant are equal in 18 runs
(zeros, ones and random starts), because the spine register's reset value is overwritten before the formatter leaves
reset, and the register behind the hyp gate is data that the slice reads only with a valid beat. The four slice
survivors were traced at LANES = 3 with a monitor of all four slices' ports and every result beat: the traces
with and without each mutant are equal in all 12 runs (about 180,000 slice port changes and 9,600 result beats),
while a caught mutant run as a control differs on 2,508 lines. Each one shows only if a symbol that does not start a
window follows a slice reset, which the top never sends; the interface specification now states that rule for the
slice's tap port.

Earlier, at LANES = 4, the backpressure run was extended to require that the slices run through the first N-1
symbols of the next window while results are held (this caught a mutant of the last-symbol wait), reset_min
resets during set loads, and starved writes the table with input gaps (this caught a mutant of the receiver's
candidate field).

The mutant simulation reads the RTL as Yosys elaborates it. Part-select writes at a computed offset
(``ranked[6*old_rank +: 6] <= ...``) came out of that path as zeros, and every run failed with no mutant on. The
two such writes (set_selector, config_parser) were rewritten as decoded per-slot writes, with no change of function.
