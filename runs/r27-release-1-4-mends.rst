r27: release 1.4, two data mends of the top and a new run of its layout
=========================================================================

Release 1.4 mends two faults of the top that release 1.3 carries in both outlines and that release 2.0 carries at
16 slots (Kernite-PCA specification, Releases). The slices are not involved. The RTL, bench and case changes are
``mend/release_1_4_rtl.patch`` and ``mend/release_1_4_bench.patch``, applied in ``build/mend`` after the 1.1 and
1.3 patches, and release 2.0's tree applies them before its own.

Faults and mends
----------------

Window starts. ``pruning_unit`` held a window's first data packet only until the sets of the window before it were
chosen and loaded. A cell that runs an initial set, or the copy of an abandoned window's set, needs no peaks, so with
the output held the stream could start window ``w+3`` while window ``w`` was still in the formatter. Three stores
kept modulo a few windows then aliased: the peak ranker's rank entries (tagged by window parity), the set history
(three entries a cell, stepped by the formatter as it reports ``w`` and by the load of ``w+3``), and the abandoned
flags modulo 4. In the directed input the window 8 packet of cell 3 named the candidates of prune(S(6), peaks of
window 2): slot 0 carried candidate 48 where 33 was due, with metrics and taps right. The mend holds the first
packet of ``w`` also until the formatter has sent every result of ``w-3`` into the output stage; the formatter gives
its window number modulo 4 to the pruning unit, and the hold is one compare.

Table writes. ``config_parser`` holds a table write in ``table_write_valid`` until the table port is free, and a
core reset clears it. ``stream_receiver`` set ``s_axis_tready`` from its four-entry skid buffer alone, so up to four
beats behind a waiting write were taken, and all were lost at the reset. The mend drops ``s_axis_tready`` as the
beat after a table-write header moves, and raises it once the pin register, the skid buffer and the parser's commit
stage are empty and no write waits. Two flops are added. The next beat after a write's last beat (edge ``t``) can
move at ``t+5`` at the earliest: buffer at ``t+1``, commit at ``t+2``, ``table_write_valid`` at ``t+3``, table write
at ``t+4``. The port takes beats up to ``E+4``, so a write that a later beat has passed ended at ``E-1`` or earlier
and was written by ``E+3``, before the reset closes the table port. This gives the interface specification's rule
(Resets): such a write is in the table after the reset, and any other may be lost.

=================================== ============ ============ =====================
Figure                              1.3          1.4          Note
=================================== ============ ============ =====================
top synthesis, 12 slots             19,949 cells 20,005 cells 5,200 and 5,202 flops
top synthesis, 16 slots             22,094 cells 22,335 cells 5,887 and 5,889 flops
``bench_symbol_cycles``             256          256          ``workload``
``bench_prune_stall_symbol_cycles`` 256          256          N = 2
=================================== ============ ============ =====================

Verification
------------

The sign-off command takes at most twelve runs, and the bench had twelve, so the bench now takes a comma list of
cases in one run (``+test=symbol_mix,abandon_stall``), each case from its own core reset and the same random state,
so that it runs as it would alone. The old cases' stimulus and expected files are unchanged byte for byte.

* ``abandon_stall`` follows the directed input of the window fault and compares every beat of cell 3's window 8
  packet; a second part gives every cell a new initial set and abandons three windows, so that window 7 could start
  while window 2 waits at the output.
* ``random_stall`` runs 100 rounds of slow or held output, initial sets, table writes and gaps that abandon windows.
* ``table_reset`` holds table writes behind a set load with the output held and then resets the core, once with one
  write and two control packets behind it and once with two writes and a control packet; a third part sends a write
  into an idle receiver with its payload four cycles after its header and a control packet right behind; a fourth
  sends, in nine repetitions from an idle receiver, one write with a control packet right behind it and resets the
  core so that the write's last beat falls at ``E-7`` to ``E+1``, and checks with one window on the identity set
  whether the new value is in the table. The bench
  fails when a beat moves behind a write that waits, or when a write that a later beat has passed is missing after
  the reset. The expected file holds a variant for each set of writes that may be lost, and the port history rules
  variants out.

On release 1.3's RTL the three new runs fail on the bench's comparison and every released run passes
(``make mend-cases-on-1.3``)::

    abandon_stall  BENCH FAIL errors=186: result beat 352: got slot 0 candidate 48 tap 61 metric 2257406,
                   expected slot 0 candidate 33 tap 61 metric 2313008
    random_stall   BENCH FAIL errors=29: result beat 466: got slot 10 candidate 28, expected candidate 30
    table_reset    BENCH FAIL errors=86: input beat 8100000000000000 moved behind table write 0, which waits for
                   the sets of a window whose peaks the held output keeps

The release 2.0 tree, unmended, failed the same three with 214, 62 and 40 errors (the first version of
``table_reset``, before its last two parts). On 1.4 the bench passes 16 of 16
items at 12 and 16 slots with both symbol figures at 256, coverage is 100% of 1,197 lines and 672 branches, and the
drawn mutants give 30 of 30 and 18 of 20 in control logic at 12 slots (survivors 99, a spine stage's reset of
``top_peak_valid``, and 103, a clock gate's reset term, both in unchanged logic and met before) and 29 of 30 and 18
of 20 at 16 slots (survivors 13, the slice sequencer's discard, met in r26, and 96 and 105, the same two kinds). None of the drawn mutants fell in the new logic, so 32
were made by hand. Each was run on the bench, with the RTL restored afterwards:

* Caught by ``abandon_stall`` and ``table_reset``: the hold compared with 1, or the formatter's window number minus 1
  (a window held too soon).
* Caught by the stall check (every run, or each run with a core reset): the hold compared with 3 or with ``>=``, the
  window number plus 1, the newest window modulo 3, the formatter's window from the peaks' window.
* Caught by ``abandon_stall`` and ``random_stall``: the hold dropped, as in release 1.3.
* Caught by ``table_reset``: the port hold kept for one cycle; drained without the wait, the commit or the buffer
  count, or at one buffer entry; the header copy stuck at 0; the wrong packet type; ready without the hold, as in
  release 1.3; the wait tied low; the header from the pin register only.
* Caught by ``table_reset``'s third part only (they passed before it was added): drained without the pin register,
  the header copy kept for one cycle, ready from the hold a cycle late.
* Caught by ``table_reset``'s fourth part only: table writes masked two edges into the core reset, which loses a
  write that ended at ``E-1`` and was passed at ``E+4`` (``result beat 1718: got ... metric 2297182, expected ...
  metric 2605287; the beat is that of table write 0 lost``). The parser reset one or two stages early, or writes
  masked one edge in, lose only writes that the rule allows to be lost, and pass.
* Caught by the goals check alone: the header check without the marker bit (274.25 cycles a symbol).
* Not faults: the formatter's window from the current window, which releases the hold one cycle earlier, as the rule
  allows; the wait tied to the write's valid or to the port's ready, and a hold behind a one-beat header with
  ``tlast``, which only delay ``s_axis_tready``, and the specification gives no edge at which the port must reopen.
  The hold register without a reset is equivalent, since it clears within two edges of any core reset.

Layout
------

Both tops are laid out again from RTL in ``build/mend`` rather than changed by an ECO, on the 1.2 slices, with spares
placed in the run by release 2.0's method (Kernite-PCA specification, Release 1.4). This session's build folder began
empty, so the 1.0 slices of both outlines and their 1.2 spares were built again first, at the released thread counts
(12 and 7), with the corrected corner comment of the kit file; release 1.0's base floorplan was built as the frozen
start of the new base top.

Base top, 12 threads:

============ ================================================================================================
Stage        Result
============ ================================================================================================
floorplan    19,998 cells, 7 macros, 5,202 scan flops; channels 8.016 um
spares       53 clusters (46 on the grid), 742 cells, worst site reach 29.86 um
place        23,245 cells, setup +81.8 ps (clk_core), +367.9 ps (clk_bus)
cts          utilization 70.2%, SLVT 0.1%; clk_bus setup +252.7 ps, hold +6.7 ps
groute       27,286 cells, 0 overflow (12.0% of tracks); clk_core setup -13.3 ps on 3 endpoints, hold -11.9 ps on 2
route        0 violations after 7 iterations (11,401, 2,374, 1,879, 95, 11, 7, 7); 96 minutes, 23.6 GB at peak
eco          on extracted wires before its edits: clk_core setup -41.1 ps on 19 endpoints, hold -11.4 ps on 2,
             clk_bus hold -6.6 ps on 1, 47 slew or capacitance misses; 546 route buffers on 173 nets, 380 hold
             buffers (119 of them at 77 slice input pins below 30 ps), 926 cells added, no functional setup
             endpoint below 0 ps after repair; its detailed route, of every signal wire along the kept
             guides, ended with 0 violations after 7 iterations (11,923, 2,654, 1,805, 71, 13, 12, 12)
final        28,212 cells, utilization 70.4%, SLVT 0.1%; clk_core setup -36.6 ps on 8 endpoints (TNS
             -135.7 ps), hold +7.6 ps; clk_bus setup +255.5 ps, hold +9.5 ps (flow)
============ ================================================================================================

Stage times, minutes, at 12 threads on cores shared with the slices' runs, their sign-off, the bench runs and a CI
run: floorplan 0.2, power 2.9, global placement 11.5, spares 0.9, placement 0.7, clock tree 13.6, spare flops
0.6, global route 7.7, detailed route 99.5.

The three setup misses at global route start at one register of the set selector, ``member_value[0]``, whose
buffered net drives 84 loads, and end at ``adding[3]``, ``adding[1]`` and ``excluded[45]``; the capture clock is
84 ps earlier than the launch. The two hold misses are ``u_spine_stage_2/top_tap_credit_reg`` from slice 2's
``tap_credit`` (-11.9 ps at FF) and a scan link into the peak ranker (-2.3 ps). The flow's ECO stage repairs both
kinds on extracted wires, so the run went on to detailed routing.

The base top misses setup after its ECO. Every failing endpoint is in the set selector (``adding[1]``, ``[3]``,
``[4]``, ``[11]``, ``excluded[45]``, ...), on the path from ``member_value[0]`` that was -13.3 ps at global route.
The ECO's slew repair split the loads of that register's buffered net (``net15008``, 25 loads near their limit) into
groups, and the group buffer ``eco_slew_820501`` (BUFx12f) now stands in the path with 116.7 ps of delay, wire
included. The ECO's setup repair ran after the buffers, with the new nets' wires estimated, and found no endpoint
below 0 ps; the route that followed made them real::

    member_value[0]_reg/QN  100.95   533.51
    place15008/Y (BUFx10)    54.35   587.85   62 loads
    eco_slew_820501/Y       116.70   704.56   12 loads
    ...
    adding[3]_reg/D                 1313.52   slack -36.6 ps

The sign-off command, run on the final database without the DRC, LVS and gate-level checks in a folder of its own
(``--only`` the physical checks, ``build/signoff/kernite_pca_mend_physical``), reads the same miss and finds
nothing else wrong (SIGNOFF FAIL on ``slack``, and on ``goals`` only because the bench was not in the run)::

    fail setup/func/SS: -0.036596 ns (at least 0), u_pruning_unit.u_set_selector.member_value[0]_reg/QN to
         u_pruning_unit.u_set_selector.adding[3]_reg/D; 8 of 10762 endpoints miss, by 0.1357 ns in all

====================== ======================================================================
Check                  Result
====================== ======================================================================
hold, FF               +1.4 ps (``scan_in[2]`` to a receiver buffer entry); SS +9.7 ps
frozen                 pins, pin order and outline: 0 changes against release 1.0's floorplan
clocks                 slew 52.0 ps at TT (limit 60); port skew 31.8 ps clk_core, 12.3 ps
                       clk_bus at SS (limits 47.15 and 50.86 ps)
IR drop                VDD 0.94%, VSS 0.98% (limit 1.8%)
power, TT              183.43 mW
electrical             no pin over its limit; worst slew 297.7 ps at SS (limit 320)
routing                0 violations, opens or shorts in 28,365 signal nets
die area               115,260 um2
====================== ======================================================================

The project's checks that read the final database alone pass in the tree (``make -C build/mend
check-scan-kernite_pca check-slvt-kernite_pca check-channels-kernite_pca``): 105 chains shift (27,490 flops with the
slices', longest 266), SLVT 0.09% (24 of 28,212 cells), and the channels are 8.016 um between the slices and 10.944
and 11.008 um at the west and east edges. Flat timing, the reset check in the tree and spare reach on the final
database were not run.

The mend for the next run is in the ECO on the routed database: keep loads on paths with little setup slack out of
the slew groups, or repair setup once more on the extracted wires after the ECO's route and route only the touched
nets. The database, GDS and logs are in ``build/mend/build/kernite_pca``.

The reduced top started from the base's final database beside the sign-off run: its floorplan puts all 926 pins
and 7 macros at the base's coordinates ("every pin and macro matches build/kernite_pca/final.odb"), it takes 53
clusters (742 cells, worst site reach 29.86 um), and its placement reads +85.3 ps (23,242 cells). Its clock tree
stage was stopped with the session's runs and left no database.

Open
----

* The base top's setup after the ECO (above) and its sign-off, then the reduced top from the base's final database,
  its sign-off, the project's checks on both, spare reach on the final tops and the hand-off views. Both 1.2 slices
  say SIGNOFF PASS again in this build, with the released figures (setup +11.0 and +2.6 ps, hold +6.4 and +7.0 ps,
  39.08 and 39.175 mW), 30 checks each.
* ``table_reset``'s fourth part reaches ``E-7`` to ``E+1`` from the port's idle timing, which the bench prints but
  does not assert. On 1.4 a write that ends at ``E`` is kept too, one edge more than the rule promises, so the
  bench's constant for ``n`` (1) is shown tight only on a scratch RTL that reopens the port a cycle early.
* The port hold is seen by the bench only where writes wait behind a set load; three timing-only mutants survive,
  because the specification gives no edge at which the port must reopen.
* The header-marker mutant is caught by the goals check alone, which CI's ``--only lock,design,bench`` does not run.
* ``abandon_stall``'s first part meets the rank-store fault only at an output rate of one beat in 12 or 16, and
  ``random_stall`` is one seed (about half of the seeds tried catch a fault on 1.3).
