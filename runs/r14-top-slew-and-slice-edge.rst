r14: the top's long nets, and its wires at the slice edge
=========================================================

r12's top failed sign-off only in ``electrical``: 47 pins over 320 ps of slew at SS. This run traced that class to
its cause, found two more faults of the same origin that no check had shown, and repeated the top's ECO, ``final``
and sign-off on r12's routed database (12 threads, commit 694ea9b, build of r12).

Cause
-----

The slices stand flush with the north edge, and above them the top has no layer that runs east and west: M2, M4 and
M6 are the slices' own, and M7 runs north and south. A net between the scan and control pins on the west edge and
logic further east therefore runs along the slices' north margin (M2, above the top's last row) or round through the
spine. ``scan_in[103]`` reached ``u_slice_3`` over 672 um, 512 um of it on M2 along the north edge, behind one
``BUFx12`` at the pin:

* ``repair_design`` places buffers on a Steiner tree drawn straight across the slices. Its buffers were legalized into
  the channels, where r12's ECO left a ``BUFx2`` driving 123 to 137 um on either side, and on extracted parasitics it
  saw no wire on the nets that it had made. These are the 47 pins (worst ``wire3760/A``, 589 ps).
* The slices' timing views carry no slew limit, so nothing checked their input pins. On r12's routed top, 45 of them
  read more than 320 ps, up to 1,719 ps at ``u_slice_3/scan_in[19]`` (FF: 1,698 ps, with 509 ps of wire delay).
* Flat timing read the slices' SPEF after the top's. Each slice read joins the slice's port nets to the top net
  outside, and the top read that came last replaced those nets with the top's part alone, which ends at the slice pin
  with no wire. So all 133 nets at each slice edge, the clock among them, were timed without their top wire. The
  hold miss from ``scan_in`` into slice 3 (-80.9 ps at SS in r12) was this fault: with the wire, the same paths have
  +252.7 ps.

Fix
---

The top's ECO no longer calls ``repair_design``. It takes every load pin over its Liberty limit on the extracted
wires, and every input pin of a slice or memory over the cells' 320 ps, follows the net's routed wire from its driver
to that pin, and places ``BUFx12f`` buffers on the wire where cells may stand (strips, channels, spine): at most 60 um
apart, and across a slice at most 140 um, since the channels are 128 um apart (flow/lib/route_buffers.tcl). Judged
first on r12's routed database, with global routes for the new nets: 354 buffers on 107 pins, legalized within
11.9 um, and no slew or capacitance miss on the global-route estimate.

Flat timing now reads the top's SPEF first and counts, for each slice, the nets at its edge and those whose RC network
reaches every pin. It fails if one is missing; the broken copy drops the slice net of ``scan_in[19]`` and is rejected.
With the wires stitched, r12's data gave:

============ ====== ================================= =================================
Corner       Mode   Before (r12)                      Stitched (r12's databases)
============ ====== ================================= =================================
SS           func   setup +11.0 ps, hold -80.9 ps     setup +11.0 ps, hold +22.6 ps
FF           func   setup +244.3 ps, hold -52.0 ps    setup +243.1 ps, hold -1.8 ps
SS           shift  setup +893.0 ps, hold +29.7 ps    setup +893.0 ps, hold +29.7 ps
FF           shift  setup +915.8 ps, hold +6.0 ps     setup +915.8 ps, hold +6.0 ps
============ ====== ================================= =================================

The -1.8 ps runs from ``u_spine_stage_3/slice_hyp_data[14]_reg`` into slice 3, where the level run reads +17.0 ps.
The top's clock reaches the slice's pin with a slew of 57 ps at FF, while the views' setup and hold arcs are scalars
computed with an ideal edge at that pin (views.sdc sets no driver), so the slice's own tree runs later than its view
says. The ECO therefore mends hold at the input pins of slices
and memories to 30 ps, where the rest of the block keeps 10 ps.

First ECO (r14a)
----------------

The ECO ran on r12's routed database (commit 694ea9b). The slice's ECO ran again first, because the ECO script had
changed, and wrote a byte-identical database, so the slice's views and final database stood. The ECO's lines::

    eco: 6 hold endpoints below 0 ps, 63 slew or capacitance violations, 0 nets with router markers
    eco: 107 load pins over their slew limit given 354 buffers along their routed wires
    eco: 106 hold endpoints mended with 124 buffers
    eco: 44 slice input pins below 30 ps of hold
    eco: 532 cells added
    route: 0 violations after the ECO

The slice's GDS had been streamed again by ``make`` (its rule follows file dates), so both levels were signed off
again, the slice first::

    SIGNOFF PASS pca_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kernite_pca (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

``levels`` now passes. The slew misses fell from 47 pins (589 ps) to 6 at SS, 2 at TT and 24 at FF:

========================================== ========== =========== ====================================
Pin                                        SS         before ECO  Net
========================================== ========== =========== ====================================
``wire3752/A``                             435 ps     311 ps      ``BUFx3``, one load, 36 fF of wire
``wire3742/A``                             369 ps     262 ps      ``BUFx3``, one load, 40 fF of wire
``eco_slew_31320646/A``                    342 ps     -           a stretch between two new buffers
``wire3740/A``                             339 ps     309 ps
``u_spine_stage_3/slice_tap_data[8]_reg/D`` 330 ps    258 ps
``eco_slew_31520648/A``                    326 ps     -
========================================== ========== =========== ====================================

The pins that were under the limit before the ECO got worse when it routed the block again. At FF, 23 loads of
``net14628``, a ``BUFx10`` with 60 loads, read up to 334 ps (110 ps of wire delay). The next ECO therefore buffers
every load above 80% of its limit (256 ps), and splits a net with more than three such loads into groups of at most
twelve nearby loads, each behind a buffer at its centre. Judged on the same routed database with global routes for
the new nets, that gave 457 buffers for 417 pins on 140 nets, none over 320 ps and three over 256 ps.

Flat timing, with the top's wires stitched into the slices, passed on the databases of r14a in both modes at both
corners (func: setup +11.0 ps and hold +22.2 ps at SS, setup +237.6 ps and hold +6.1 ps at FF; shift: hold +24.4 ps
at SS and +6.1 ps at FF).
The 30 ps hold margin at the slices' inputs closed the -1.8 ps.

Second ECO (r14b)
-----------------

The ECO ran again on the same routed database at commit fa86051::

    eco: 417 load pins over 256 ps on 140 nets, 429 buffers along routed wires and 28 for groups of loads
    eco: 106 hold endpoints mended with 124 buffers
    eco: 46 slice input pins below 30 ps of hold
    eco: 639 cells added
    route: 0 violations after the ECO

================================== ==================== ==================== ====================
Figure                             r12                  r14a                 r14b
================================== ==================== ==================== ====================
cells added by the ECO             164                  532                  639
cells, final                       25,715               26,083               26,190
setup, SS (sign-off)               +52.8 ps             +54.6 ps             +52.8 ps
hold, FF (sign-off)                +6.0 ps              +6.1 ps              +6.5 ps
clock slew, TT (sign-off)          48.8 ps              -                    48.8 ps
IR drop (sign-off)                 1.19%                -                    1.19% (8.35 mV)
power, TT (sign-off)               183.2 mW             -                    183.2 mW
slew misses, SS / TT / FF          47 / 43 / 40         6 / 2 / 24           3 / 1 / 0
worst slew, SS                     589 ps               435 ps               348 ps
================================== ==================== ==================== ====================

The top's sign-off at the same commit, after the slice's (whose GDS was unchanged), says::

    SIGNOFF OPEN kernite_pca (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

Its ``open`` reason is the pending row of r12, since signoff/pending was rewritten only after this run. The
locked limits were compared in a run of ``--only lock`` at each level from the project tree, which holds the lock:
both pass.

The three pins left are the first ECO buffers in the west strip, at the end of 131 to 141 um of wire across slice 0.
Each stretch starts at a ``BUFx3`` that placement put in the channel at x = 132 to 138 um, and the repair keeps a
net's own driver at the head of its first stretch. The next step is a ``BUFx12f`` beside a weak driver where a slice
crossing follows. The miss stays in signoff/pending.

Project checks
--------------

``make checks`` on the databases of r14b passed: scan shift through every chain of both levels, the four-state reset
runs, the SLVT share (0.45% and 0.08%), utilization and channels, and flat timing with every one of the 133 nets at
each slice edge stitched. ``make checks-broken`` passed on the same data, each check rejecting its broken copy, the
slice SPEF without the net of ``scan_in[19]`` included:

============ ====== ====================================== ======================================
Corner       Mode   Setup                                  Hold
============ ====== ====================================== ======================================
SS           func   +11.0 ps                               +21.5 ps
FF           func   +240.2 ps                              +6.4 ps
SS           shift  +893.5 ps                              +30.4 ps
FF           shift  +916.0 ps                              +6.5 ps
============ ====== ====================================== ======================================

Not rechecked: the hold uncertainty of 58 ps in the flow SDC at the spine registers that capture from a slice was
derived in r10 from flat timing without the stitched wires. With them, hold from the slices' outputs reads
+63.4 ps at FF on r12's databases, so that margin may be larger than it needs to be.
