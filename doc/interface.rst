Kernite-PCA interface
=====================

This note states what is seen at every port of ``kernite_pca`` and of the hardened slice ``pca_slice``, fully enough to
verify the block from its ports. Sizes follow ``LANES`` (3 in this release), set once in ``rtl/kernite_pca_config.vh``.
A slice holds ``HYPS = 4 x LANES`` hypotheses (12). Bit 0 is the least significant bit everywhere, and signed values
are two's complement.

Function
--------

Each of the four cells has one slice. For every symbol, the slice of cell ``c`` takes the 64 delay-domain taps
``x[t]`` (12-bit I and Q) of that cell and, for each hypothesis slot ``h`` of its running set, adds the rotated tap to
the sum ``A[h][t]``:

* ``I' = I * cos + Q * sin`` and ``Q' = Q * cos - I * sin``, with ``cos`` and ``sin`` the 10-bit values of the angle of
  slot ``h`` in this symbol (a rotation by ``-angle``).
* ``A[h][t]`` is 32 bits for I and for Q. The first symbol of a window starts from zero.

Each slot runs one candidate of the cell's hypothesis table. A candidate holds a frequency ``f`` and a rate ``r``,
both 24-bit modulo ``2^24``. Within a window, symbol ``n`` of slot ``h`` uses the phase ``p(n)``:

* ``p(0) = 0``, ``w(0) = f``
* ``p(n+1) = p(n) + w(n)`` and ``w(n+1) = w(n) + r``, both modulo ``2^24``
* the angle is ``a = p(n)[23:14]`` (10 bits, one turn is 1024)

The 10-bit sine and cosine come from a quarter-wave table ``T[i] = floor(511 * sin(2 * pi * (i + 0.5) / 1024) + 0.5)``
for ``i`` in 0 to 255, with ``q = a[9:8]`` and ``i = a[7:0]``:

====== ============= =============
``q``  ``sin``       ``cos``
====== ============= =============
0      ``T[i]``      ``T[255-i]``
1      ``T[255-i]``  ``-T[i]``
2      ``-T[i]``     ``-T[255-i]``
3      ``-T[255-i]`` ``T[i]``
====== ============= =============

On the last symbol of a window the slice computes the metric of every new sum,
``M = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` (32-bit unsigned), and keeps for each slot the tap with the largest
``M``. On a tie the lower tap wins. These peaks are the window's result.

The window length ``N`` (2 to 256 symbols) and the number of kept hypotheses ``K`` (1 to ``HYPS``) are configuration
registers. The control packet and the rule for a ``K`` above ``HYPS`` are given under Configuration registers. Accumulators are 32 bits, so no sum can overflow within 256 symbols.

Hypothesis sets and pruning
---------------------------

The set ``S(w)`` of window ``w`` is an ordered list of ``HYPS`` distinct candidates (slot 0 first). The candidates of
a cell form an 8 x 8 grid: candidate ``k`` has Doppler index ``d = k >> 3`` and rate index ``q = k & 7``.

* Windows 0 and 1 after a reset, and the first two windows that start after a new initial set for the cell, run the
  cell's initial set.
* Otherwise ``S(w+2)`` is built from ``S(w)`` and the peaks of window ``w`` alone. The members of ``S(w)`` are ranked by
  metric, highest first, and on equal metrics the lower slot first. ``S(w+2)`` takes, in this order, until it holds
  ``HYPS`` candidates:

  1. the ``K`` best members, in rank order;
  2. for each kept member in rank order, its grid neighbours in the order (d-1, q), (d+1, q), (d, q-1), (d, q+1),
     (d-1, q-1), (d-1, q+1), (d+1, q-1), (d+1, q+1), leaving out those outside the grid, those in ``S(w)`` and those
     already taken;
  3. the members of ``S(w)`` that were not kept, in rank order.

No set holds a candidate twice. ``K`` is the value in effect when window ``w+2`` starts.

Windows in stream order
-----------------------

Symbols are counted in the order in which they are completed in a staging bank (see below). The first symbol after
reset is symbol 0 of window 0, and window ``w`` holds ``N`` consecutive symbols, where ``N`` is the window length in
effect when the window starts. A window starts when the first complete data packet of its first symbol is written to
a staging bank, and its length, ``K``, sets and table contents are those in effect at that packet. If that symbol is
then discarded, the window keeps its start and all of those settings, and the next complete symbol is its symbol 0,
whatever its number.

Every data header carries the estimator's symbol number ``s`` (8 bits), which goes up by one, modulo 256, from one
symbol to the next. The first complete data packet that a staging bank takes for a symbol breaks the window
sequence when its number is not one more than that of the last complete symbol, because a symbol between them was
lost and the phases of the window would no longer match. The break is decided at that packet, and a later discard of
its symbol does not undo it:

* The window in progress, if it has at least one complete symbol and has not yet received its last symbol, is
  abandoned. It sends no result packet, its window number is not used again, and its peaks are never ranked.
* The packet that broke the sequence starts the next window, whose symbol 0 is the next complete symbol.
* A window that has started but has no complete symbol yet is not abandoned. It keeps its start and settings, and its
  symbol 0 is the next complete symbol.
* For pruning, an abandoned window ``w`` hands its set on unchanged, so ``S(w+2) = S(w)``. The window that follows an
  abandoned one runs the set that was prepared for it. An abandoned window counts as one of the two windows that run
  a new initial set, and the initial set takes precedence over ``S(w)``.

The first complete symbol after reset has no predecessor and starts window 0 whatever its number.

A configuration packet takes effect for every window that starts after it in the stream. This covers the window
length, ``K``, the initial sets and the hypothesis table. A window that has started keeps its length, and the sets
for window ``w`` use the table as it stands when window ``w`` starts. The table is read later, while the set is
loaded, but a table write that follows the window's start in the stream waits (``s_axis_tready`` low) until those
reads are done. From release 1.4 the receiver takes no beat behind a table write until the write is in the table.

Top-level ports
---------------

================== ===== ========= =================================================================
Port               Dir   Clock     Use
================== ===== ========= =================================================================
``clk_core``       in              core clock, 943 ps
``clk_bus``        in              front-end bus clock, 1017.25 ps, asynchronous to ``clk_core``
``rst_core_n``     in    async     core reset, active low
``rst_bus_n``      in    async     bus reset, active low
``s_axis_tdata``   in    clk_core  input stream, 64 bits
``s_axis_tvalid``  in    clk_core
``s_axis_tlast``   in    clk_core  last beat of a packet
``s_axis_tready``  out   clk_core
``m_axis_tdata``   out   clk_core  result stream, 64 bits
``m_axis_tvalid``  out   clk_core
``m_axis_tlast``   out   clk_core  last beat of a result packet
``m_axis_tready``  in    clk_core
``fe_in``          in    clk_bus   front-end sample bus, 288 bits
``fe_out``         out   clk_bus   ``fe_in`` through two register stages
``scan_en``        in              scan shift enable, 0 in functional mode
``test_mode``      in              1 in scan modes, 0 in functional mode
``scan_in``        in              one bit a chain (``PCA_TOP_CHAINS``)
``scan_out``       out             one bit a chain
================== ===== ========= =================================================================

Both streams follow AXI4-Stream: a beat moves at a rising edge of ``clk_core`` where ``tvalid`` and ``tready`` are
both 1. ``s_axis_tready`` and every output are driven from registers. The output stream is a register slice loaded
when ``m_axis_tready`` is 1 or the slice is empty, with one skid entry behind it, so ``m_axis_tready`` may change in
any cycle and no beat is lost or repeated. Once ``m_axis_tvalid`` is 1 it stays 1, with the same data, until the beat moves.

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` has no meaning.

Input packets
-------------

A packet is a header beat followed by its payload beats. ``tlast`` is 1 on the last beat and 0 on every other. Bit 63
is 1 on a header beat and 0 on every payload beat.

Header beat:

======== ==========================================================
Bits     Field
======== ==========================================================
63       1 (header marker)
59:56    type: 0 data, 1 control, 2 table write, 3 initial set
49:48    cell
47:40    symbol number ``s`` (data only)
37:32    candidate index (table write only)
others   ignored
======== ==========================================================

============== ========================= =================================================================
Type           Beats (header included)   Payload
============== ========================= =================================================================
0 data         33                        32 beats, two taps each: tap ``2b`` in bits 23:0 and tap ``2b+1``
                                         in bits 47:24 of payload beat ``b``; a tap holds I in its bits 11:0
                                         and Q in its bits 23:12
1 control      2                         window length ``N`` in bits 8:0, ``K`` in bits 20:16
2 table write  2                         frequency ``f`` in bits 23:0, rate ``r`` in bits 47:24, written to
                                         candidate (header bits 37:32) of the cell
3 initial set  1 + ceil(HYPS/8) = 3      8 candidates a beat, slot ``8j + s`` of beat ``j`` in bits
                                         ``6s+5:6s``
============== ========================= =================================================================

Payload bits not named are ignored. A control packet sets both registers. The cell field of a control packet is
ignored.

Protocol errors
~~~~~~~~~~~~~~~

The receiver drops a packet whole, without any effect, when:

* ``tlast`` comes at another beat than the type's length;
* a payload beat has bit 63 set (that beat is then taken as the header of a new packet);
* the type is not 0 to 3;
* a control packet has ``N`` outside 2 to 256 or ``K`` = 0, or, in release 1.0, ``K`` above ``HYPS``;
* an initial set names a candidate twice;
* a data packet names a cell that the filling staging bank already holds with the same symbol number (see below).

From release 1.3 the control packet with a bad ``N`` or ``K`` and the initial set with a repeated candidate are
reported in a result header (see Refused configuration packets). The other drops are not reported.

After a reset, and after a packet that ends without ``tlast`` at its length, the receiver drops beats until a header
beat. A beat with bit 63 clear can therefore never be taken as a header, so a packet cut by a reset is never taken
as configuration. Dropped beats are still accepted (``s_axis_tready`` behaves as for any beat).

Staging banks
~~~~~~~~~~~~~

Two staging banks each hold one symbol of four cells. The receiver fills one while the other is drained to the
slices. The open bank takes the symbol number of the first complete data packet written to it, and holds only
packets of that number. The data packets of a symbol may come in any cell order. A bank closes when it holds a
complete data packet of every cell. Data packets that follow go to the other bank, once it has been drained; until
then the receiver takes the header and at most four further beats, and then holds ``s_axis_tready`` low.

* A second data packet for a cell that the open bank already holds, with the bank's number, is a protocol error, and
  the first one is kept.
* A complete data packet with another number than the open bank's discards the incomplete symbol in the bank, and
  the bank starts again with that packet and its number. A symbol cut by a reset or by a dropped packet is therefore
  never completed with the packets of another symbol.
* A data packet that is dropped part way leaves its cell open, and a later complete packet of the same number
  fills it. A dropped packet never sets or changes the bank's number, whatever number it carries.

Result packets
--------------

After each window, one result packet is sent for each cell, in cell order 0 to 3, and the windows in order. A packet
has a header beat and ``HYPS`` result beats, one a slot in slot order. ``tlast`` is on the last result beat.

Header beat:

======== ===========================================
Bits     Field
======== ===========================================
63       1
62       ``R``, configuration refused (release 1.3)
59:56    8 (result)
49:48    cell
15:0     window number since reset, modulo 65536
others   0
======== ===========================================

Result beat:

======== ===========================================
Bits     Field
======== ===========================================
31:0     metric ``M`` of the peak
37:32    tap of the peak
45:40    candidate run by the slot
52:48    slot
others   0
======== ===========================================

Results are never dropped. When ``m_axis_tready`` is held low, the block stops: a slice does not start the last
symbol of a window until the peaks of the previous window have left it, and the input stops through the staging
banks.

Configuration registers
-----------------------

============== ========== ============ ===================================================
Register       Bits       Reset value  Written by
============== ========== ============ ===================================================
window length  9          8            control packet, bits 8:0 (2 to 256)
K              5          4            control packet, bits 20:16 (1 to ``HYPS``, see below)
initial set    6 x HYPS   slot ``s``   initial-set packet of the cell
                          runs ``s``
============== ========== ============ ===================================================

A dropped control packet changes neither register. The releases differ only in the ``K`` that they take:

======== ================== ================================================================
Release  ``K`` in packet    Effect of a packet whose ``N`` is 2 to 256
======== ================== ================================================================
1.0      0                  dropped
1.0      1 to ``HYPS``      ``N`` and ``K`` taken
1.0      above ``HYPS``     dropped
1.1      0                  dropped
1.1      1 to ``HYPS``      ``N`` and ``K`` taken
1.1      ``HYPS + 1`` to 31 ``N`` taken, ``K`` = ``HYPS``
======== ================== ================================================================

In release 1.1 the K register never holds a value above ``HYPS``. At the ports a ``K`` of ``HYPS`` keeps the whole
set, as any larger ``K`` would, so settings written for a block with more hypotheses (16 with four lanes) keep every
hypothesis here.

Release 1.2 takes packets as release 1.1 does. Release 1.3 also takes them so, and reports each refused packet in
a result header:

======== ================================================ ==========================================
Release  Refused control or initial-set packet             Header bit 62
======== ================================================ ==========================================
1.0-1.2  dropped, nothing seen at the ports                0
1.3      dropped, reported once                            ``R`` (see below)
======== ================================================ ==========================================

Refused configuration packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet is refused when it ends with ``tlast`` at its length and is then dropped for its content. These are a
control packet with ``N`` outside 2 to 256 or ``K`` = 0, and an initial set that names a candidate twice. A ``K``
above ``HYPS`` is taken, not refused. Framing drops, unknown types, duplicate data packets and beats dropped after a
reset are not refusals.

From release 1.3, ``R`` in a result header is 1 when at least one packet was refused after the previous header was
sent into the output stage, or after reset for the first header. Result beats keep bit 62 at 0. A reset clears the
flag. A refusal decided in the cycle in which a header enters the output stage is reported in the next header, so
each refusal is reported in exactly one header. A header stalled by ``m_axis_tready`` keeps its ``R``, as every beat
keeps its data.

The parser decides a refusal some cycles after the packet's last beat is taken (an initial set is checked one slot a
cycle), and under back-pressure a packet can wait in the receiver for thousands of cycles. The header that reports a
refusal is therefore given by an interval at the ports:

* earliest, the first header that is not yet at the port (not yet shown with ``m_axis_tvalid`` 1 at that edge) when
  the refused packet's last beat is taken;
* latest, the first header of the first window, not abandoned, whose last symbol holds a data packet that follows
  the refused packet in the stream.

Refusals, in stream order, are matched in order to the headers with ``R`` set, each inside its interval, and every
header with ``R`` set takes at least one refusal. A refusal whose interval is cut by a reset may go unreported.

The hypothesis table (64 candidates for each of four cells) is a memory and is not cleared by a reset. It must be
written before the first data packet that uses it. Its reset-time contents are unknown.

Where two requests meet
-----------------------

============================= =================================================================================
Resource                      Outcome
============================= =================================================================================
hypothesis table port         A table write and a set load can meet. A write waits while the sets of a window
                              that started before it in the stream are still being read, and otherwise goes
                              first. A load never reads an entry written after its window started.
staging bank                  A second data packet for a cell in the open bank with the bank's symbol number
                              is dropped, and the first is kept. A packet with another number discards the
                              incomplete symbol. Packets for the next symbol wait for the other bank to drain.
slice shadow registers        The set for window ``w`` is loaded into a shadow copy during window ``w-1`` and
                              taken into use when the slice starts window ``w``. A slice that reaches a window
                              start before its set is loaded waits, and nothing is lost.
accumulation banks            Each lane reads last symbol's sums from one bank and writes new sums to the other.
                              At a symbol boundary the first reads of the new symbol are served from a register
                              copy of the first sums written, so back-to-back symbols never meet on one port.
peak registers                The peaks of window ``w`` stay in the slice until sent. A slice does not start the
                              last symbol of window ``w+1`` while any of them are still in it.
output back-pressure          Result beats wait in the output register and the peak buffers, then the slices,
                              then the input stream. From release 1.4 the first data packet of window ``w``
                              also waits until every result of window ``w-3`` has been sent into the output
                              stage. No result is lost or repeated.
============================= =================================================================================

Resets
------

Each reset pin is asynchronous. It is sampled by a two-stage synchronizer of its own clock and then acts as a
synchronous reset. In the tables, ``E`` is the first rising edge of the clock that samples the pin low and ``R`` the
first that samples it high again. A synchronizer stage that goes metastable can move both by one edge.

Core reset ``rst_core_n`` (``clk_core`` edges):

============================== ======================================================================
Edge                           What is seen
============================== ======================================================================
up to ``E+4``                  Normal operation. The reset drops every staging bank and every sum, so
                               no result after it uses a data packet taken before it. From release 1.4,
                               a table write whose last beat moved at edge ``E-1`` or earlier, and that
                               a later beat has passed, is in the table after the reset. Any other may
                               be lost.
after ``E+4``                  ``s_axis_tready`` and ``m_axis_tvalid`` are 0.
``E+5`` to ``R+4``             Every core control register of the top and of the slices holds its
                               reset value. Data registers, which are loaded before each use, keep
                               theirs.
after ``R+5``                  ``s_axis_tready`` is 1. The first beat can move at edge ``R+6``. The
                               receiver drops beats until a header beat.
============================== ======================================================================

A result packet that is cut by the reset ends without ``tlast``. The hypothesis table keeps its contents. The
configuration registers take their reset values.

Bus reset ``rst_bus_n`` (``clk_bus`` edges):

============================== ======================================================================
Edge                           What is seen
============================== ======================================================================
up to ``E+2``                  After edge ``n``, ``fe_out`` equals ``fe_in`` as sampled at edge ``n-1``.
after ``E+3`` to after ``R+3`` ``fe_out`` is 0.
after ``R+4``                  ``fe_out`` equals ``fe_in`` as sampled at ``R+3``, and after each later edge
                               ``n`` as sampled at ``n-1``. Words sampled at ``R+2`` and earlier are lost.
============================== ======================================================================

Minimum reset lengths: ``rst_core_n`` low for 16 ``clk_core`` cycles and ``rst_bus_n`` low for 4 ``clk_bus`` cycles.
Neither reset affects the other clock domain. The two may be asserted in any order and overlap in any way.

The hardened slice
------------------

``pca_slice`` has all its pins on its south edge. Every input is registered inside the slice and every output comes
from a register. The top puts one register stage (``spine_stage``) on each path, so a path across the slice edge runs
from a register to a register.

===================== ===== ==========================================================================
Port                  Dir   Use
===================== ===== ==========================================================================
``clk_core``          in    core clock
``rst_n``             in    synchronous reset, active low, from the top's reset pipeline
``tap_valid``         in    a tap this cycle
``tap_data[23:0]``    in    I in bits 11:0, Q in bits 23:12
``tap_first``         in    tap 0 of a symbol
``tap_window_first``  in    the symbol is the first of its window (on every tap of the symbol)
``tap_window_last``   in    the symbol is the last of its window (on every tap of the symbol)
``tap_credit``        out   a pulse for each tap that leaves the slice's tap FIFO
``hyp_valid``         in    a set-load beat this cycle
``hyp_data[15:0]``    in    beat ``j`` of a set: slot ``j / 3``, part ``j mod 3``
``hyp_credit``        out   a pulse when a loaded set is taken into use
``peak_valid``        out   a peak this cycle
``peak_data[37:0]``   out   metric in bits 31:0, tap in bits 37:32
``peak_credit``       in    a pulse for each peak that the top has taken from its buffer
``scan_en``           in    scan shift enable
``test_mode``         in    scan test mode
``scan_in``           in    one bit a chain (``PCA_SLICE_CHAINS``)
``scan_out``          out   one bit a chain
===================== ===== ==========================================================================

Tap port. The top sends the 64 taps of a symbol in tap order, at most one a cycle, and only while it holds a credit.
The first symbol after ``rst_n`` is the first of a window.
It holds 8 credits after reset (the depth of the slice's tap FIFO).

Set-load port. A set is ``3 x HYPS`` beats. For slot ``h``, beat ``3h`` holds ``f[15:0]``, beat ``3h+1`` holds
``r[7:0]`` in bits 15:8 and ``f[23:16]`` in bits 7:0, and beat ``3h+2`` holds ``r[23:8]``. The top holds one credit
after reset and sends a set only while it holds one. The slice returns the credit when it starts the window that the
set is for.

Peak port. After the last symbol of a window the slice sends its ``HYPS`` peaks in slot order, one a beat, while it
holds a credit. It holds 4 credits after reset (the depth of the top's peak buffer for the slice).

The slice starts a symbol when tap 0 is at the head of its FIFO. It waits at the start of a window until its set is
loaded, and at the start of the last symbol of a window until the previous window's peaks have all been sent.
A symbol of one cell then takes 256 cycles: each of the ``LANES`` lanes updates one sum a cycle, and lane ``l``
works on slot ``4l + (k mod 4)`` in cycle ``k`` of the symbol, with tap ``k / 4``.

Scan
----

In shift mode (``scan_en`` and ``test_mode`` 1) both clocks run at 100 MHz, every clock gate is open and the internal
resets are held inactive. Each chain holds at most 280 flip-flops of one clock, and no chain crosses the slice
edge. The slice's chains run from its own ``scan_in`` to ``scan_out`` pins, which the top brings out to its own scan
ports. The bus stages form their own ``clk_bus`` chains. The scan ports stand in the RTL with ``scan_out`` at 0, and
the chains are stitched in the layout. ASAP7's scan flop has only an inverted output, so a chain may invert.

Release 2.0 at 16 slots
-----------------------

Release 2.0 is the block at ``LANES`` = 4, so ``HYPS`` is 16 and every rule above holds with that value. It takes
packets as release 1.1 does and reports refusals as release 1.3 does. What a user sees differently:

=============================== ==================================== ====================================
Item                            Releases 1.0 to 1.3 (12 slots)       Release 2.0 (16 slots)
=============================== ==================================== ====================================
``K`` taken as written          1 to 12                              1 to 16
``K`` taken as ``HYPS``         13 to 31                             17 to 31
initial-set packet              3 beats, slots 8 to 11 in bits 23:0  3 beats, slots 8 to 15 in bits 47:0
                                of the second payload beat           of the second payload beat
result packet                   13 beats (header and 12 results)     17 beats (header and 16 results)
set load to a slice             36 beats                             48 beats
peaks from a slice              12 beats a window                    16 beats a window
top ``scan_in``, ``scan_out``   105 bits (4 x 21 + 18 + 3)           127 bits (4 x 26 + 20 + 3)
slice ``scan_in``, ``scan_out`` 21 bits                              26 bits
=============================== ==================================== ====================================

A symbol of one cell still takes 256 cycles, with four updates a cycle in each slice. A ``K`` of 16, which releases
1.1 to 1.3 take as 12, is an ordinary value here and keeps the whole set.
