r16: the top's slice crossings
==============================

r14's top failed sign-off only in ``electrical``: 3 pins over 320 ps at SS, each at the end of 131 to 141 um of wire
across slice 0 from a ``BUFx3`` placement buffer in a channel. This run repeated the top's ECO, ``final`` and
sign-off on r12's routed database twice (12 threads, release build of r12), once for each fix below. The slice was
not laid out again.

Buffer beside the driver (r16a)
-------------------------------

The route-following repair of r14 spaces its ``BUFx12f`` buffers 60 um apart, and up to 140 um where a slice lies
between two free sites. It left the net's own driver at the head of the first stretch, however weak that driver was.
From commit 6bbf028 on, where the first stretch is longer than the spacing and the driver is not the buffer cell
itself, a buffer goes at the first free point of the wire, beside the driver. On r12's routed top this put 15 buffers
beside drivers, among them the three ``BUFx3`` of r14's misses, and the global-route estimate showed no slew miss at
either corner. The ECO's lines::

    eco: 417 load pins over 256 ps on 140 nets, 444 buffers along routed wires (15 beside a driver) and 28 for groups of loads
    eco: 106 hold endpoints mended with 123 buffers
    eco: 46 slice input pins below 30 ps of hold
    eco: 652 cells added
    route: 0 violations after the ECO

The slice's GDS was not streamed again (its hash is that of r14), so only the top was signed off::

    SIGNOFF OPEN kernite_pca (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst place15184/A 0.3245 ns (at most 0.32)

r14's three pins were gone. The one left is new: ``net20192`` runs 175 um from a ``BUFx12f`` in the channel east of
slice 1, across the slice, to ``place15184`` in the channel west of it. Its length did not change, but its wire did:

=============================== ==================== ====================
Figure                          r12's route          after the ECO
=============================== ==================== ====================
wire length                     174.7 um             175.1 um
wire capacitance                22.9 fF              29.8 fF
slew at ``place15184/A``, SS    216 ps               324 ps
=============================== ==================== ====================

The ECO removes every signal wire and routes the block again along the kept guides, and the router put this wire on
other layers. A slew target cannot bound that, so from commit c9f0837 every load whose wire from its driver crosses a
slice and runs over 140 um in all is buffered along its route, whatever its slew reads. ``is_cell`` also recognises an
instance pin since that commit: in r16a it took every driver for a port, so a ``BUFx12f`` driver got a buffer beside
it as well. Judged on r12's routed database, 93 loads qualify, and the repair then buffers 394 pins on 174 nets with
521 buffers along wires and 28 for groups.

Crossings buffered by length (r16b)
-----------------------------------

The ECO ran again on r12's routed database at commit c9f0837. Before it, the base slice's ECO and the reduced
outline's files had changed (commits 7cc3077 to a20c5bd, runs/r17), but neither changes a base stage: the base slice
reads +12.0 ps of setup on its extracted wires, so its new setup repair runs nothing. Their stamps were computed again
on the unchanged databases rather than laying the base slice out again. The ECO's lines::

    eco: 6 hold endpoints below 0 ps, 63 slew or capacitance violations, 0 nets with router markers
    eco: 93 load pins beyond 140 um of wire across a slice
    eco: 394 load pins on 174 nets, 521 buffers along routed wires (16 beside a driver) and 28 for groups of loads
    eco: 106 hold endpoints mended with 123 buffers
    eco: 46 slice input pins below 30 ps of hold
    eco: 729 cells added
    route: 0 violations after the ECO

The flow's own extraction of the final database read no pin over 320 ps. A first sign-off run was stopped once its
``electrical`` group had failed, because nothing failed under the pending row any more. With the row removed (commit
ddb764d), sign-off of the top, whose slice's GDS and sign-off stood from r14, says::

    SIGNOFF PASS kernite_pca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst slew is 282.3 ps at SS (``wire1410/A``) and 269.2 ps at TT. The locked limits pass in a run of
``--only lock`` from the project tree. With r12's ``SIGNOFF PASS`` of the slice (repeated in r14), both levels of the
base outline are signed off.

Figures
-------

================================== ==================== ==================== ====================
Figure                             r14b                 r16a                 r16b
================================== ==================== ==================== ====================
cells added by the ECO             639                  652                  729
cells, final                       26,190               26,203               26,280
setup, SS (sign-off)               +52.8 ps             +58.8 ps             +54.8 ps
hold, FF (sign-off)                +6.5 ps              +5.4 ps              +6.3 ps
clock slew, TT (sign-off)          48.8 ps              48.9 ps              48.9 ps
IR drop (sign-off)                 1.19%                1.19% (8.35 mV)      1.19% (8.35 mV)
power, TT (sign-off)               183.2 mW             183.2 mW             183.2 mW
slew misses, SS / TT / FF          3 / 1 / 0            1 / 0 / 0            0 / 0 / 0
worst slew, SS                     348 ps               324.5 ps             282.3 ps
port reference, clk_core, SS       -                    430.2 ps             429.4 ps
================================== ==================== ==================== ====================

Project checks
--------------

``make checks`` on the databases of r16b passed: scan shift through all 105 chains of both levels, the four-state
reset runs, the SLVT share (0.45% and 0.08%), utilization and channels, and flat timing with the 133 nets at each
slice edge stitched. ``make checks-broken`` passed on the same data, each check rejecting its broken copy.

============ ====== ====================================== ======================================
Corner       Mode   Setup                                  Hold
============ ====== ====================================== ======================================
SS           func   +11.0 ps                               +21.9 ps
FF           func   +244.4 ps                              +6.3 ps
SS           shift  +893.7 ps                              +30.4 ps
FF           shift  +916.2 ps                              +6.3 ps
============ ====== ====================================== ======================================

Noticed and left: the ECO's setup repair and its legalization of resized cells now stand twice, in the top's ECO
file and in flow/lib/eco_setup.tcl, which the slice uses. The top keeps its own copy until its ECO runs again, since
that copy made the signed-off database.
