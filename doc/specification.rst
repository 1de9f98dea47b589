Kernite-PCA specification
=========================

Kernite-PCA is the PRS Doppler-search coherent accumulator of the modem. At train speeds, Doppler and its drift smear
the PRS channel estimates across a long coherent window. For every symbol, the block rotates the 64 delay-domain taps
of each cell by the phase of every Doppler and Doppler-rate hypothesis and adds the result to the sums of that
hypothesis. At the end of a window it reports the best tap of every hypothesis, keeps the best hypotheses and refills
the rest from a candidate table.

The block is built in ASAP7 as one hardened partition, ``pca_slice``, placed four times under the top ``kernite_pca``.
Each slice serves one cell. The top receives the taps, stages them, distributes them to the slices, prunes the
hypothesis sets and formats the results. It also carries the 288-bit front-end sample bus from west to east in exactly
two register stages.

What is seen at the ports and registers is stated in the interface specification (Kernite-PCA interface), which is the
contract for verification. This document gives the structure, the schedule, the floorplan and the budgets behind it.
Figures marked as estimates rest on the first area estimates, the library tables of the kit and the typical-only SRAM
views. Measured figures are recorded in ``runs/`` and replace them as runs land.

Levels, clocks and modes
------------------------

The names below are used by the sign-off limits and do not change.

============================ ======================================================================================
Item                         Names
============================ ======================================================================================
levels                       ``pca_slice`` (hardened, four instances), ``kernite_pca`` (top)
clocks                       ``clk_core`` 943 ps (1.06 GHz), ``clk_bus`` 1017.25 ps (983.04 MHz)
modes                        ``func``, ``shift`` (both clocks at 10 ns)
top resets                   ``rst_core_n``, ``rst_bus_n`` (active low, asynchronous pins)
slice reset                  ``rst_n`` (synchronous to ``clk_core``, driven by the top)
scan                         ``scan_en``, ``test_mode``, ``scan_in[]``, ``scan_out[]`` at both levels
============================ ======================================================================================

The two clocks are asynchronous and no signal crosses between them. The core domain holds everything except the
front-end bus pipeline, which is the only logic on ``clk_bus``. The SDC therefore needs no clock groups and no
exceptions between the clocks, and the crossing check must find only the two reset pins.

========= ============= ============= ================================================================================
Mode      ``scan_en``   ``test_mode`` Clocks
========= ============= ============= ================================================================================
``func``  0             0             ``clk_core`` 943 ps, ``clk_bus`` 1017.25 ps
``shift`` 1             1             both at 100 MHz. Every clock gate is open and the internal resets are inactive.
========= ============= ============= ================================================================================

Both modes are signed off at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), with 30 ps
setup and 8 ps hold uncertainty on both clocks, 5% on-chip variation and a 10% derate on the typical-only SRAM views.

Data flow and units
-------------------

Taps enter on the 64-bit input stream, two to a beat, and are written into the filling staging bank. The other bank is
drained to the slices through one ``spine_stage`` per slice. Each slice rotates and accumulates the taps of its cell,
and after the last symbol of a window it returns one peak per hypothesis slot. The formatter sends the peaks out, and
the pruning unit builds the set of a later window from them and loads it into the slice.

There is one module per file, and the unit names are the module names.

===== ===================================== ============================================================================
Level Unit                                  Job
===== ===================================== ============================================================================
top   ``stream_receiver``                   input stream, skid buffer, header decode, tap writes to the filling bank
top   ``config_parser``                     control registers, hypothesis table writes, initial sets
top   ``staging_buffer``                    two ``sram_256x32`` banks, one filling and one draining
top   ``tap_distributor``                   reads the draining bank one word a cycle (address = tap x 4 + cell)
top   ``hypothesis_table``                  one ``sram_256x64`` (address = cell x 64 + candidate)
top   ``pruning_unit``                      keeps the best K hypotheses of a cell and refills the rest from the table
top   ``result_formatter``                  peak buffers and result packets on the output stream
top   ``bus_pipeline``                      the 288-bit front-end bus, two stages on ``clk_bus``
top   ``spine_stage``                       one register stage on every path between the spine and a slice
slice ``tap_fifo``, ``slice_sequencer``     tap buffer with credit return, and the schedule of a symbol
slice ``phase_generator``, ``sine_table``   phase, frequency and rate per slot, 10-bit sine and cosine
slice ``rotate_lane`` (x ``LANES``)         12x10 complex multiply, 32-bit I and Q accumulate, a ping-pong bank pair
slice ``peak_unit``                         metric and best tap per slot on the last symbol of a window
both  ``sram_256x64``, ``sram_256x32``      wrappers around ``fakeram_256x64`` and ``fakeram7_256x32``
both  ``clock_gate``, ``reset_sync``        wrappers around the ASAP7 ICG and the two-stage reset synchronizer
===== ===================================== ============================================================================

Rates and sizes
~~~~~~~~~~~~~~~

* One symbol of one cell takes 256 cycles, because a slice has 64 taps x 12 slots to update and each of its 3 lanes
  makes one update a cycle. The four slices run in parallel, so the block takes one symbol of all four cells every 256
  cycles (241.5 ns at 1.06 GHz) and makes 12 updates a cycle (12.7 x 10^9 a second).
* A symbol of four cells is 132 input beats (4 packets of 33). The staging bank takes one tap a cycle, so the receiver
  takes a payload beat at most every second cycle and takes headers in the free cycles. The 128 payload beats then
  fill a bank in exactly 256 cycles, with no spare cycle, so the receiver must never lose one.
* The distributor reads one word a cycle and each slice uses one tap in 4 cycles, so the staging banks, the spine and
  the slices run at the same rate and nothing waits in steady state.
* The tap port has 8 credits (the depth of the tap FIFO). They cover 32 cycles of consumption, against a credit round
  trip of about 6 cycles through the port registers and the ``spine_stage`` (estimate), so a slice is never starved by
  its credits. The peak port has 4 credits (the depth of the peak buffer for each slice in the formatter).
* A window produces 4 x (1 + 16) = 68 output beats, against at least 512 cycles for the shortest window (2 symbols).

Word sizes:

============================= =============== ===================================================================
Store                         Word            Contents
============================= =============== ===================================================================
staging bank (256 x 32)       one tap         64 taps x 4 cells of one symbol, 12-bit I and Q (24 of 32 bits)
hypothesis table (256 x 64)   one candidate   64 candidates x 4 cells, 24-bit frequency and rate (48 of 64 bits)
accumulation bank (256 x 64)  one sum         64 taps x 4 slots of one lane, 32-bit I and Q
============================= =============== ===================================================================

Accumulator width. The table gives at most 511 in magnitude, so one rotated tap is at most 2 x 2048 x 511 = 2,093,056
(22 bits with sign). We count it as a 23-bit value to keep one bit of margin. Then 256 symbols need 31 bits and 32-bit
accumulators could take 512, so no sum can overflow in the longest window (256 symbols). The exact bound over 256
symbols is 535,822,336, below 2^29. The metric ``max + min/2`` of such a sum stays below 2^30 and fits its 32 bits.

Schedule of a symbol
--------------------

* The input stream carries, for each symbol, one data packet per cell in any cell order. Bit 63 marks a header beat.
  After a reset or a protocol error the receiver drops beats until a marked header, and it drops a packet whose
  ``tlast`` comes at the wrong beat, so a packet cut by a reset is never taken as configuration.
* A staging bank closes as soon as it holds all four cells, and the next packets go to the other bank once it has
  drained. Only a second packet for a cell that the open bank already holds is a protocol error.
* The distributor sends tap t of cell c to slice c, one tap every 4 cycles.
* In cycle k of a symbol every lane uses tap k / 4, and lane l works on slot 4l + (k mod 4). The sine and cosine of the
  12 slots for the next symbol are computed during the current one and swapped in at the symbol boundary.
* Each lane reads the old sum from one bank of its pair and writes the new sum to the other, and the banks swap roles
  every symbol. The first symbol of a window reads nothing and adds to zero.
* With a read-to-write latency of L cycles, the last L writes of symbol n and the first L reads of symbol n+1 fall on
  the same bank. Each lane keeps the first L sums that it writes in a turnaround register set and serves the first L
  reads of the next symbol from it, so no gap is inserted between symbols.
* On the last symbol of a window the peak unit computes the metric of every new sum and keeps the best tap per slot,
  the lower tap winning a tie.

Windows and pruning
-------------------

The window length N (2 to 256 symbols) and the number of kept hypotheses K are configuration registers, and a change
takes effect at the next window start. After window w each slice sends its 12 peaks to the top. The formatter sends
them out, and the pruning unit builds the set for window w + 2 from the set and peaks of window w alone. The set is
loaded into the shadow registers of the slice during window w + 1 and takes over at the start of window w + 2, so no
window waits for the pruning. The first two windows after a reset or a new initial set run the configured initial set.

The pruning unit has one selector for the four cells. For each cell it scans the old set in rank order and then builds
the new set, one slot a cycle in each step, and the set is read from the hypothesis table at one slot every fourth
cycle. The slices start a window about 200 cycles after the pruning unit sees it start. With 20 slots (``LANES`` = 5)
four selections in turn and the last load take about 266 cycles, so above 16 slots the selector scans the next cell
while it builds the current one. The last set then reaches its slice about 205 cycles after the start, and the tap
FIFO covers the few cycles that the slice waits.

The exact rules (ranking, the 8 x 8 candidate grid, the neighbour order and the refill) are in the interface
specification, sections Hypothesis sets and pruning and Windows in stream order. Every place where two requests meet
on one resource, with its outcome, is listed there under Where two requests meet.

Result packets are never dropped. The peak port uses credits because a ready signal cannot cross the port registers of
the slice and the ``spine_stage`` in time. When the output stalls, the formatter stops returning credits, a slice does
not start the last symbol of its next window until its peaks are out, and the stall reaches ``s_axis_tready`` through
the staging banks.

Memories
--------

=================== ===================== ============ ========= ===============================================
Instance            Macro                 Size (um)    Count     Access
=================== ===================== ============ ========= ===============================================
accumulation banks  ``fakeram_256x64``    16.72 x 42   8/slice   one read or one write a cycle
staging banks       ``fakeram7_256x32``   8.36 x 42    2         one write or one read a cycle
hypothesis table    ``fakeram_256x64``    16.72 x 42   1         parser writes and pruning reads
=================== ===================== ============ ========= ===============================================

There are 35 macros in all. Their pins are on one edge (the left one in R0), in M4. Read data is registered before any
arithmetic. The kit model gives X on the read data in every cycle after one without ``ce_in``, so nothing reads it then.

The SRAM views are typical only, so every figure in this section is an estimate. Their timing carries a 10% derate.

================================================= =============================================================
Item                                              Figure
================================================= =============================================================
clock to output, typical view                     218 ps
clock to output with the 10% derate               240 ps
setup and hold on every input                     50 ps each, 55 ps with the derate
bank clock ahead of the lane registers            about 60 ps
================================================= =============================================================

We clock each bank about 60 ps ahead of the lane registers. Covering the 50 ps hold with buffers instead would take
about five buffers on each of the 74 inputs of 8 banks, some 3,000 cells in the bank channels, which are already the
congestion risk of the slice. The offset moves time from the write paths to the read paths:

=========================================== =========================================================== ===========
Path (clk_core, 943 ps)                     Budget                                                      Left
=========================================== =========================================================== ===========
bank to read register (setup, SS)           943 - 30 uncertainty - 25 setup + 60 offset - 240 output    708 ps
lane register to bank input (setup, SS)     943 - 30 uncertainty - 60 offset - 55 setup - 70 output     728 ps
lane register to bank input (hold, FF)      30 output + 60 offset - 55 hold - 8 uncertainty             +27 ps
the same without the offset                 30 output - 55 hold - 8 uncertainty                         -33 ps
=========================================== =========================================================== ===========

Register clock-to-output and setup figures are read from the ASAP7 LVT scan flop tables (about 70 ps and 25 ps at SS,
30 ps at FF). Hold repair covers what the offset leaves.

Interfaces
----------

Top ports (the interface specification gives the protocols and the packet formats):

================ ==================================================================== =========== ========= ========
Group            Ports                                                                Clock       Side      Budget
================ ==================================================================== =========== ========= ========
stream in        ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,         clk_core    west      380 ps
                 ``s_axis_tready``
results out      ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,         clk_core    west      470 ps
                 ``m_axis_tready``
bus in           ``fe_in[287:0]``                                                     clk_bus     west      450 ps
bus out          ``fe_out[287:0]``                                                    clk_bus     east      450 ps
clocks, resets   ``clk_core``, ``clk_bus``, ``rst_core_n``, ``rst_bus_n``                         west
scan             ``scan_en``, ``test_mode``, ``scan_in[N-1:0]``, ``scan_out[N-1:0]``  both        west
================ ==================================================================== =========== ========= ========

Every top input and output is registered next to its pin. The two bus stages are its pin registers. The output
stream is a register slice whose load enable comes straight from ``m_axis_tready``, because a registered ready would
drop or repeat a beat. Behind it stands one skid entry: the formatter sends a beat into the output stage whenever the
skid entry is empty, and a beat sent while the slice holds a stalled one waits there. ``m_axis_tready`` therefore
loads only the output registers and the skid flag, not the peak buffers, the packet sequence or the peaks reported
to the pruning unit. Ports are driven by ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.

Port budgets count from the mean clock arrival at the port registers. The outside takes the budget and the
uncertainty, and the rest is ours:

================================= =========== ========== ============ ===========================================
Ports                             Period      Outside    Uncertainty  Left inside
================================= =========== ========== ============ ===========================================
``s_axis`` inputs and ready       943         380        30           533 ps
``m_axis`` outputs and ready      943         470        30           443 ps
``fe_in``, ``fe_out``             1017.25     450        30           537 ps
================================= =========== ========== ============ ===========================================

The share of an input covers the pin buffer, the wire to its register and the setup (about 25 ps). The share of an
output covers the clock to output of the register (about 70 ps), the wire and the pin buffer. ``m_axis_tready`` is the
one input that drives logic before a register, since it is the load enable of 66 output registers and advances the
formatter, so its 443 ps must also cover that fanout.

Slice ports are all on the south edge (91 pins at ``LANES`` = 4, plus two for each scan chain). Every slice port is
registered inside the slice and the top has one ``spine_stage`` on each path, so every path across the slice edge runs
from a register to a register.

Resets
------

* ``rst_core_n`` resets every core register of the top and, through ``rst_n``, the slices. ``rst_bus_n`` clears both
  bus stages. Neither reset affects the other domain, and the two may come in any order.
* Each pin passes a two-stage ``reset_sync`` and then acts as a synchronous reset. The core reset is pipelined to the
  four slices with the same delay, and each bus column clears from its own copy of the synchronized reset, so no reset
  net has to cross the die in one period.
* ASAP7 scan flops have no asynchronous reset, so no register uses one. Every ``clock_gate`` passes the clock while
  the reset of its domain is asserted, so the synchronous reset reaches the registers behind it.
* In shift mode ``test_mode`` holds the internal resets inactive.
* No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` and ``m_axis_tvalid`` are low
  and ``fe_out`` is zero for as long as their logic is held.
* Minimum lengths are 16 ``clk_core`` cycles for ``rst_core_n`` and 4 ``clk_bus`` cycles for ``rst_bus_n``. They cover
  the synchronizer, a metastable first stage and the reset pipeline to the slices or the bus columns.

The edges at which each reset takes effect and ends, and what every port shows around them, are in the interface
specification, section Resets.

Floorplan
---------

The die is a rectangle of about 2.4:1, long axis east-west. The four slices stand in a row along the north edge, and
the spine of the top runs along the south edge. The outline below is the first estimate. It is set again at RTL freeze
from the synthesized area, for 51% partition utilization, with the same rules.

Slice outline
~~~~~~~~~~~~~

The eight banks stand in four columns of two, north of a band of shared logic. Columns 1 and 3 are mirrored (MY, pins
east) and columns 2 and 4 are R0 (pins west). Columns 2 and 3 therefore stand back to back and abut, and each of the
two channels lies between two columns whose pins face it. Each channel holds two lanes next to their own banks. The
outer columns are flush with the west and east core edges, because rows narrower than 14 um beside a macro get no
taps.

Width, from the banks and channels:

=================================== =============
Item                                um
=================================== =============
4 columns x 16.72                   66.88
2 channels x 26.56                  53.12
slice width                         120.00
=================================== =============

Height, for 51% utilization of the core by cells, taps and macros (estimate):

=============================================== ================
Item                                            um2
=============================================== ================
standard cells, 26,000 after scan and repair    3,900
taps, about 3,500 (about 6 a row)               100
banks, 8 x 702.24                               5,618
total                                           9,618
=============================================== ================

The height is 9,618 / (0.51 x 120) = 157.2 um, which is 582 rows of 0.27 um, or 157.14 um (51.0%). From north to
south it holds the northern keep-out (6.59 um, below), the two bank rows (84 um) and the south band (66.55 um). The tap
FIFO, sequencer, phase generator and peak unit fill the south band next to the slice pins.

Top outline
~~~~~~~~~~~

================================================= ==============
Item                                              um
================================================= ==============
4 slices x 120, 3 channels x 8                    504
12 um beside the slice row at each end            24
top width                                         528
slice height                                      157.14
channel between slices and spine                  8
spine                                             55
top height                                        220.14
================================================= ==============

The aspect ratio is 528 / 220.14 = 2.40. Both channels are 8 um, within the 12 um limit. From west to east the spine
holds the receiver, the parser, the staging banks and the formatter, then the hypothesis table and the pruning unit,
then one ``spine_stage`` group under the middle of each slice. The 42 um tall banks fit the 55 um spine with rows above
them.

The front-end bus runs along the whole spine on M4 and M6 (144 bits each). At one track in two it takes 13.8 um of M4
(48 nm pitch) and 18.4 um of M6 (64 nm pitch) of the spine height. Stage 1 stands as a column next to the ``fe_in``
pins at the west edge and stage 2 next to the ``fe_out`` pins at the east edge, so the owner's latency stays exactly two
and the one long segment between them, about 510 um, has a whole period:

=================================================== ==============
Segment stage 1 to stage 2 (clk_bus, SS)             ps
=================================================== ==============
period                                              1017.25
setup uncertainty                                   -30
stage 1 clock to output                             -70
stage 2 setup                                       -25
clock skew and variation between the columns        -60
5% variation on the segment                         -26
left for the segment                                806
segment, 510 um with repeaters (estimate)           510
margin                                              296
=================================================== ==============

The skew allowance is an estimate for two columns 510 um apart on their own trunk. The first routed run of
``kernite_pca`` measures the segment.

Northern strip and reduced outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After base sign-off, the RF front-end block north of us takes a strip across our full width, 2% of the top height.
The slices stand at the north edge, so each slice loses the same strip. Both outlines are delivered.

================================================= ==================================
Item                                              Figure
================================================= ==================================
strip, 2% of 219.126 um                           4.383 um
north margin at both levels (strip + 2 um)        6.383 um from the north edge, in both outlines
reduced slice outline                             120 x 146.007 um, 16 rows fewer
reduced top outline                               526 x 214.743 um, 16 rows fewer
slice core utilization, base outline              51.3% at RTL freeze
limit in the reduced outline                      56%
================================================= ==================================

The outlines are rounded to the 1 nm grid. No pin and no macro of the base lies in its north margin, so the reduced
outline keeps every pin where it is. West, south and east pins keep their order and coordinates from the south-west
origin.

The reduced outline keeps the whole margin at both levels and gives up 16 rows of the core instead. Above the slices
the margin is the top's only east-west routing path, because the slices block M1 to M6 below it and M7 runs
north-south. A first reduced layout kept the base's rows and left 2.1 um there, and its top's detailed route still
had 436 markers after ten passes (runs/r15). The slice's banks stand directly under its margin, so in the reduced
slice they follow the rows 4.32 um down. The top's memories and slices keep their places. The reduced outline is
reimplemented from the frozen signed-off netlist, proved equivalent and held to the same limits.

Pins and layers
~~~~~~~~~~~~~~~

* West: streams, results, bus in, clocks, resets and scan. East: bus out. North: none.
* The streams and the bus use the west edge below the slices' lower edge (63 um). ``fe_in`` and ``fe_out`` spread over
  the spine height at equal y on the two edges. Scan, clocks and resets use the rest of the west edge below the
  keep-out.
* Slices route on M1 to M6 and have their power pins on M6. The top routes signals on M1 to M7, with M7 only above the
  slices, and uses M8 and M9 for power alone.

Clocking
--------

* ``clk_core`` enters on the west edge next to the spine and is built as a trunk along the spine with a branch to the
  clock pin of each slice. The top tree is balanced against the insertion delay of the slices from their timing views,
  and flat timing across the hierarchy checks the result.
* ``clk_bus`` has its own trunk along the bus and feeds only the two stage columns and the bus reset synchronizer.
* Inside a slice, the banks are clocked about 60 ps ahead of the lane registers (see Memories).
* Clock gates are ``clock_gate`` instances in the RTL on the lane pipelines, the phase generator registers, the peak
  registers and the idle units of the spine. Their test enable is ``scan_en``, and each gate also opens while the
  reset of its domain is asserted.

Power grid and IR drop
----------------------

The static drop limit is 3% per rail at the typical corner (0.7 V), shared between the levels because their drops add:

=========== ======== ========= ==================================================================
Level       Share    At 0.7 V  From and to
=========== ======== ========= ==================================================================
slice       1.2%     8.4 mV    the M6 pins of the slice to every cell and bank pin in it
top         1.8%     12.6 mV   the M9 feed sites to the slice pins and the spine cells
total       3.0%     21.0 mV
=========== ======== ========= ==================================================================

* Slice grid: M1 and M2 rails, M5 and M6 straps, and M5 straps over each bank onto its M4 supply pins.
* Top grid: an M8 and M9 mesh over the whole die, via stacks through M7 onto the slices' M6 straps, and M5 and M6
  straps in the spine. The top is fed at bump sites on its M9 straps (a 50 um array, VDD and VSS alternating), as the
  integration notes give it.

Power for the IR check adds 2.5 mW for each 256x64 bank and 1.2 mW for each 256x32 bank to what their Liberty gives,
so the estimate errs high.

=============================================== ==============
Power at the typical corner (estimate)          mW
=============================================== ==============
8 accumulation banks x 2.5                      20
slice logic                                     25
slice                                           45 (2.4 W/mm2, 64 mA a rail)
top banks, 2.5 + 2 x 1.2                        4.9
top logic                                       15
block                                           200 (286 mA a rail)
=============================================== ==============

Scan and threshold voltage
--------------------------

* Full scan. A chain holds at most 280 flops of one clock, which leaves room under the limit of 300, and no chain
  crosses a slice edge. The bus stages form their own ``clk_bus`` chains.
* The number of chains of a level and clock is the flop count divided by 280, rounded up. The counts are fixed in
  ``rtl/kernite_pca_config.vh`` and so in the port lists. The scan ports of the top carry its own chains and those of
  the four slices (``PCA_TOP_CHAINS``).
* The scan ports stand in the RTL with ``scan_out`` at 0. Scan flops are swapped in and the chains stitched by
  location after placement. ASAP7's scan flop has only an inverted output, so a chain may invert.
* The SDC of the flow leaves ``scan_en`` and ``test_mode`` free, so that registers behind the gates are timed and the
  shift paths get hold repair. Only the sign-off SDCs of ``func`` and ``shift`` set them by case analysis.
* ``scan_en`` changes only while the clocks run at the shift rate, and there is no at-speed capture. It must settle
  within one shift period (10 ns) at every scan flop and clock gate. The top's flow bounds it to that period, and the
  slice's flow to one core period.
* LVT is used for flops, clock buffers and most logic. SLVT is used only where timing repair needs it, within 25% of
  the cells at each level.

=============== ========== ============================================ ============================================
Level           Clock      Flops                                        Chains
=============== ========== ============================================ ============================================
``pca_slice``   clk_core   set from the first synthesis, see ``runs/``  set from the first synthesis, see ``runs/``
``kernite_pca`` clk_core   set from the first synthesis, see ``runs/``  set from the first synthesis, see ``runs/``
``kernite_pca`` clk_bus    576 expected (2 x 288), see ``runs/``        3 expected, see ``runs/``
=============== ========== ============================================ ============================================

Sizing parameter
----------------

``LANES`` sets the size of a slice. It is defined once in ``rtl/kernite_pca_config.vh``, which both levels read,
because the pruning unit, the formatter and the set loader at the top size from it too. The top never overrides it.
We plan 4 and accept 3 to 5 after trial synthesis. A symbol of one cell takes 256 cycles at every value.

======== ================ ==================== ================ ============== ===================================
LANES    Slots a slice    Updates a cycle      Banks a slice    Macros         Bank area a slice (um2)
======== ================ ==================== ================ ============== ===================================
3        12               3                    6                27             4,213
4        16               4                    8                35             5,618
5        20               5                    10               43             7,022
======== ================ ==================== ================ ============== ===================================

The slice floorplan above is for 4. Another value is laid out and its outline derived with the same rules.

Sizes at RTL freeze
-------------------

Trial synthesis set ``LANES`` to 3 (runs/r01), so a slice holds 12 hypotheses and 6 banks and the block holds 27
macros. The RTL is frozen at the commit that holds the formatter's registered head select (f276d97).

=============== ================== ================== ==================================================
Level           Estimate (cells)   Synthesized        Planned size of the sign-off size check (cells)
=============== ================== ================== ==================================================
``pca_slice``   26,000             25,403             52,000
``kernite_pca`` 20,450             20,073             24,000
=============== ================== ================== ==================================================

The top's estimate was first 12,000 cells. It is corrected to the figure of its first full synthesis (20,450 cells,
runs/r08), because the pruning unit keeps the ranked set of each cell for two windows (the set history) and ranks the
12 peaks of every cell in registers, which the first estimate left out. The frozen RTL synthesizes to 20,073 cells.
Nothing is cut or added to move the count.

The planned size in the sign-off limits is twice the estimate at each level, on purpose. Synthesis settings alone move
a count by half, so the figure is a ceiling for the size check and not an estimate.

The outlines at freeze are 120 x 150.39 um for ``pca_slice`` (18,047 um2, 51.26% utilization after routing) and
526 x 219.126 um for ``kernite_pca`` (115,260 um2). Both are maxima on ``die_area_um2`` in the sign-off limits
(18,050 um2 and 115,300 um2), which the reduced outline meets too.

Verification plan
-----------------

This specification and a reference model come before the RTL. The self-checking top-level testbench is written from
this specification and the interface specification by someone other than the author of the RTL, and checks every result
beat against the model. The slice is tested where it stands, through the top-level testbench. The runs are chosen with
``+test=NAME``:

====================== ============================================================================================
Run                    Drives and checks
====================== ============================================================================================
``workload``           Sustained traffic with the input valid and the output ready. Prints ``FIGURE symbol_cycles``
                       over at least 16 steady symbols (at most 256) and gives the activity for power.
``reset_core``         ``rst_core_n`` alone in mid-traffic, the ports at every edge around it, and a transfer in the
                       first cycle after it ends. Bus traffic runs on.
``reset_min``          Both resets at their minimum lengths, alone and together, in either order, from two sets of
                       random states. Then ``rst_bus_n`` alone at several lengths in mid-traffic, with ``fe_out``
                       checked at every edge around it while core traffic runs on. The gate-level runs repeat it
                       from random starts and from all ones.
``backpressure``       ``m_axis_tready`` dropped in every cycle position of a result packet and held low for long
                       stalls, then gaps in the input stream, including idle periods longer than a symbol.
``malformed``          Every protocol error of the interface specification, including a second packet for one cell.
``config``             Control packets, initial sets and table writes in mid-stream, taking effect at the next
                       window start, and table writes just before and after a window start and during set loads.
``windows``            N = 2 and 256, full-scale taps and ties in the metric.
``pruning``            K = 1 and K = 4 over at least 6 windows, with an assertion that no set holds a candidate twice.
``reset_framing``      ``rst_core_n`` at every beat position of a data and of a configuration packet, then the next
                       results and the table contents.
``symbol_mix``         Symbols cut by a core reset, by a wrong ``tlast`` count, missing, sent twice or discarded
                       after they start a window, settings changed before such a discard, and number gaps while
                       the output is held.
``prune_stall``        Results held while pruning runs at N = 2, and the cycles per symbol at N = 2.
``config_stall``       Settings changed while the slices are stopped one window behind the stream.
====================== ============================================================================================

The sign-off command takes at most twelve runs, so related cases share a run.

Every run also asserts that ``fe_out`` equals ``fe_in`` as sampled at the edge before, outside the reset windows. No
signal crosses between the clocks, so there is no transfer between clocks to reset in.

Sign-off is the ``signoff`` command, configured in ``signoff/`` for ``pca_slice`` and ``kernite_pca``. It runs the
testbench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in both modes at the slow and
fast corners, the layout, power and IR checks, and DRC and LVS. Our own short scripts cover what it does not:

* a scan shift simulation through every chain
* a four-state (Icarus) simulation in which no control output is unknown after reset
* flat timing across the hierarchy
* the floorplan and scan targets of the placed design (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers) and the SLVT share
* the pin comparison between the base and reduced outlines

On every landing, CI runs the lock, design and bench checks (mutants from the first passing testbench on, coverage
from RTL freeze on), ``signoff run --early`` on every level, and the flow through global placement of ``pca_slice``.
``make signoff`` rebuilds every level from a clean checkout to GDS and runs the command and our scripts outside CI.
Each run that decides something is recorded in ``runs/``.

Symbol numbers and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator numbers its symbols, and the receiver uses the numbers to keep a cut symbol from being completed with
the cells of the next one. Three runs check these rules and how settings and sets bind to the stream while the
output is stalled. Every result beat is checked against the model.

* ``symbol_mix``. The estimator sends cells 0 to 3 of each symbol, and the numbers wrap from 255 to 0 inside a
  window. A core reset cuts the cell 1 packet, and the stream resumes with cells 2 and 3 of the same symbol, which
  the next symbol must discard. Window 0 starts at the cell 2 packet, so it keeps the reset length of 8 although a
  control packet for a length of 3 comes before the discard. Inside a window, one packet ends early and another
  misses its ``tlast``, so the symbol is never complete. Further on, a symbol is missing and another is sent twice.
  Each of these abandons the window in progress, so we see the skipped window number and, two windows later, the set
  handed on unchanged. A number gap between two windows abandons nothing.

  A packet two numbers ahead then abandons the window in progress and starts the next one, and the symbol that it
  skipped discards it. That window keeps its start, and the skipped symbol is its symbol 0. The open staging bank is
  also discarded once, twice and three times before it closes. Next, a control packet, an initial set and table
  writes for candidates of the window arrive between the first packet of a window and the discard of its symbol.
  When the discard breaks nothing, the window keeps the length, K, sets and table entries of its start. When the
  discarding packet breaks the sequence, the window is abandoned before any symbol and the next one runs the new
  settings. Last, the results of a window are held while six one-symbol windows are abandoned in turn by number
  gaps. The second of them needs a set built from the held peaks, so the input must stop until the hold ends, and
  the sets handed on show in the results two windows later.
* ``prune_stall``. With N = 2, the sets change every window. K is 8 for ten windows and then ``HYPS`` for ten more.
  ``m_axis_tready`` is held low for 300 to 6,000 cycles, starting at several points of a window. The long holds keep
  the peaks of a window in the slices, so the set that depends on them is built late. A set that is loaded late or
  only in part shows up as results for the wrong candidates. A final part keeps the output ready and prints
  ``FIGURE prune_stall_symbol_cycles`` over 16 steady symbols.
* ``config_stall``. With N = 4, the results of window w-1 are held, so the slices stop at the start of the last
  symbol of w. Meanwhile the stream carries the first symbol of w+1 and then a change, which is a new length
  (8), a new K or new initial sets, each in its own part. Window w+1 must keep the length, K and set of its start,
  and the change applies from w+2 on. Each hold also checks that the input moved through those five symbols.

Releases
--------

Release 1.0 (commit 8d98278) is the block as planned above, signed off at both levels in both outlines.

Release 1.1 changes one rule of the control packet. In release 1.0 a packet whose K lies outside 1 to ``HYPS`` is
dropped whole, so its window length is lost with it. Settings written for a larger block, such as the planned four
lanes with 16 hypotheses, keep every hypothesis with K = 16, and at ``LANES`` 3 such a packet was dropped. From release
1.1 a K from ``HYPS + 1`` to 31 is taken as ``HYPS``, with the packet's window length. K = 0 and a window length
outside 2 to 256 still drop the packet. The interface specification gives the rule of each release (Kernite-PCA
interface, Configuration registers).

The change is made as an ECO on the signed-off tops of both outlines, so that nothing else in the layout moves:

* release 1.0's RTL, tests, constraints and flow scripts stay as they are, and ``make signoff`` and
  ``make signoff-reduced`` still build and sign off release 1.0;
* the RTL, model and test changes are ``eco/release_1_1.patch``, which make applies to a copy of the checkout in
  ``build/eco``. The copy's cases are generated there, and its testbench reads them from there;
* ``eco/release_1_1.tcl`` copies the next-state cones of the 14 control registers (window length and K, which share
  one load enable) from the synthesised patched RTL into each outline's routed top, removes the old cones' cells that
  then feed nothing, places the new cells on free sites next to those registers, and fills. It routes only the nets
  whose pins changed and those whose wires on M1 or M2 cross a new cell. Every other signal net is held while the
  router runs, because the router otherwise reroutes hundreds of neighbours. The clock tree, the placement of every
  other cell, the pins and the slices stay as released;
* each outline's ECO has its own sign-off configuration (``signoff/kernite_pca_eco.toml`` and
  ``signoff/kernite_pca_reduced_eco.toml``) with the same limits, a ``[frozen]`` table that starts from its release
  1.0 database, and goals of twice the planned cells added and nets routed again.

In the patched copy, the ``malformed`` and ``config`` runs carry the new stimulus, because the bench has its twelve
runs already. They send K = ``HYPS + 1``, 16 and 31, each with a new window length, a K = 0 packet that must leave
both registers unchanged, and clamped packets inside a window that take effect at the next window start. The cases of
``config``, ``malformed`` and ``pruning`` fail on release 1.0's netlists and pass on release 1.1's. The bench cannot
tell a clamped K from one held above ``HYPS``, since both keep the whole set. The clamp is shown by the equivalence
check against RTL that clamps.

Release 1.2 adds spare cells to every level of both outlines, so that a fix after masks can be made in metal alone
and signed off with ``[frozen] keep = ["base_layers"]``. It changes no function and moves no cell. The slices start
from release 1.0's final databases, which release 1.1 did not change, and the tops from release 1.1's ECO databases.
Each 1.2 top reads the 1.2 slice of its own outline, whose LEF, Liberty and GDS are written again from it.

A cluster holds 14 cells, all LVT, in drives that the flow already places:

============================= ===== ===================================================
Cell                          Count Use
============================= ===== ===================================================
``INVx2_ASAP7_75t_L``         2     inverter
``BUFx4_ASAP7_75t_L``         1     buffer, also for a repeater on a long net
``NAND2x1_ASAP7_75t_L``       2     two-input gates
``NOR2x1_ASAP7_75t_L``        2
``AOI22x1_ASAP7_75t_L``       1     and-or and or-and gates
``OAI22x1_ASAP7_75t_L``       1
``XOR2x1_ASAP7_75t_L``        1     comparator bit
``SDFHx1_ASAP7_75t_L``        2     the design's scan flop
``ICGx1_ASAP7_75t_L``         1     the design's clock gate
``TIELOx1_ASAP7_75t_L``       1     ties every input of the cluster low
============================= ===== ===================================================

Every input of a spare, the flops' clock, data, scan-in and scan-enable pins and the gate's clock and enables
included, is on the cluster's tie net, and every output is open. The cells are named
``spare_cNN_<kind><n>`` and the tie net ``spare_cNN_tie``, and both carry dont_touch, so that later runs keep them
and a metal-only change finds them by name. A slice holds 20 clusters on a grid of 4 columns by 5 rows over its
core, and a top 28 along its spine, in 14 columns from the west bus-stage column to the east one and 2 rows: 1.0% of a slice's cells and
1.5% of a top's. The grid aims to put every register within 30 um (Manhattan) of a cluster.

A cluster takes only sites that the fill holds, and every placed cell stays where it is. A site qualifies only if no
signal wire on M1 or M2 crosses the spare's footprint, no clock wire runs over it on any layer and no net over it has
less than 15 ps of setup or hold slack. No cluster goes into the northern strip or its 2 um margin, or within 5 um of
a bank's pin edge, where the bank inputs' hold buffers and pin access need the sites. Each cell takes the qualifying
site nearest its cluster's grid point, and the fill under it is removed. Where the rules leave a register beyond
30 um of every cluster, the spare report lists it.

Only the tie nets are routed, with every other signal net held as in release 1.1. The router's checker then reads
each cluster's area with every net released, and a mending round routes a tie net of a two-net marker again, with
its neighbour routed too only if that neighbour is neither a clock net nor on a path under 15 ps of slack. A marker
between a spare cell's own shapes and a wire routes that wire again under the same conditions. Each level
has its own sign-off configuration (``signoff/LEVEL_spares.toml``) with the same limits, a ``[frozen]`` table that
keeps pins, pin order, outline, clock tree, placement and logic against the start database, and goals of twice the
planned cells added and nets routed again. The frozen check counts each spare flop and clock gate against the clock
tree and each flop against logic, so ``spare_*`` is its only exception. Release 1.2 builds in ``build/spares``, a
tree of its own, so that no file of releases 1.0 and 1.1 is written.

Release 1.3 reports a refused configuration packet in bit 62 of the result header (``R``), so that the firmware can
learn that a control packet or an initial set it sent changed nothing. The rule at the ports is given in the
interface specification (Kernite-PCA interface, Refused configuration packets). The change is made as it would be
after masks, in metal alone, on release 1.2's spares at the tops of both outlines. The slices stay release 1.2's.

In RTL the change is small, and it is written as the metal builds it, so that the equivalence check holds:

================================ ==================== ==========================================================
Register                         Place                Next state
================================ ==================== ==========================================================
``config_refused``               configuration parser 1 for one cycle after a control packet with a bad ``N`` or
                                                      ``K`` commits, or a check finds a repeated candidate
``refused_flag``                 result formatter     cleared by reset; set by each pulse; loaded with the pulse
                                                      alone when a header is sent into the output stage
``skid_data[62]``                output stage         header bit 62 is ``refused_flag``; held while
                                                      ``skid_valid`` is set, as every skid bit
``m_axis_tdata[62]``             output stage         loaded with the other bits on ``load & (skid_valid |
                                                      fire)``, cleared by either reset
================================ ==================== ==========================================================

The skid entry and the output register hold by plain enables, as the flow builds them, so a stalled header keeps its
``R``. Release 1.2's tops already hold ``skid_data[62]`` and ``m_axis_tdata[62]`` as registers that carry a 0, with
the output port's buffer, so the change adds two flops and rewires the next state of those two registers:

* the RTL, model, bench and case changes are ``metal/release_1_3_rtl.patch`` and ``metal/release_1_3_bench.patch``,
  which make applies, after release 1.1's patch, to a copy in ``build/metal``;
* ``metal/plan.py`` finds the nets that carry each signal that the new logic reads by simulating the 1.2 netlist on
  random register states against the RTL's signals, chooses the spares nearest those nets, a clock leaf and a scan
  link for each new flop, and simulates the planned netlist against the patched RTL's next states before it writes
  the plan;
* ``metal/edit.tcl`` moves the spares' inputs from their tie nets to the planned nets and two existing register
  inputs to the new logic, and ``spares/spares.tcl`` routes only the nets whose pins changed, with every other net
  held and release 1.2's mending rules;
* each new flop takes a ``clk_core`` leaf of its neighbours and sits between two consecutive flops of a chain on the
  same leaf, so each chain link stays on one leaf;
* each outline has its own sign-off configuration (``signoff/kernite_pca_metal.toml`` and
  ``signoff/kernite_pca_reduced_metal.toml``), whose ``[frozen]`` table starts from the 1.2 top and keeps the base
  layers, pins, pin order, outline, placement, clock tree and logic. Its exceptions are the used spares, the two
  registers of bit 62 and the two chain flops whose scan input now comes from a new flop. The goals are no cell added
  and twice the planned nets routed again.

Release 1.4 mends two faults of the top, found in the pruning unit's window bound and in the receiver's table
writes. Both are at the top alone, so the slices stay release 1.2's. The rules at the ports are given in the interface
specification (Kernite-PCA interface, Windows and pruning, Where two requests meet, Resets).

* A window start waits for the window three before it. The first data packet of window ``w`` is held until the sets
  of ``w-1`` are chosen and loaded and the result formatter has sent every result of ``w-3`` into the output stage.
  The formatter gives its window number modulo 4 to the pruning unit for this. No started window is then more than
  two ahead of the formatter, which every store kept by window number allows for: the set history (three entries a
  cell), the peak ranker's rank entries (tagged by window parity) and the abandoned flags (modulo 4). The hold on set
  loads alone did not bound a cell that runs an initial set or an abandoned window's copy, since it needs no peaks.
* The port closes behind a table write. ``s_axis_tready`` falls as the beat after a table-write header moves and
  rises once the pin register, the skid buffer and the parser are empty and the write is in the table. A beat taken
  behind a waiting write was lost with it at a core reset, because the skid buffer and the parser's pending write are
  cleared there. The next beat after a table write moves five edges after the write's last beat at the earliest,
  so back-to-back table writes move one every six cycles.

Synthesis grows by 56 cells and 2 flops at 12 slots and by 241 cells and 2 flops at 16 slots (runs/r27). The rate is
unchanged: 256 cycles a symbol with the output ready, at a window length of 2 too. Release 2.0's tree applies the 1.4
patches before its own, so the derivative carries both mends from its RTL freeze on.

The mends add registers and logic in four units, so the tops of both outlines are laid out again from RTL rather than
changed by an ECO. The slices, pins, outlines and flow are release 1.0's and 1.2's:

* the RTL, bench and case changes are ``mend/release_1_4_rtl.patch`` and ``mend/release_1_4_bench.patch``, which
  ``mend/tree.sh`` applies after the patches of 1.1 and 1.3 to a copy of the checkout in ``build/mend``. The tree's
  Makefile is the released one with the stages of ``mend/stages.mk``;
* each top takes its spares in the run, placed after scan stitching by release 2.0's method (Release 2.0, Spares),
  in place of release 1.2's clusters along the spine;
* the tops are placed and timed on the 1.2 slice of their outline, read from ``build/spares``, and the reduced top is
  laid out from the base's netlist, pins and chains, as in release 1.0. It reads the pins, macros and chains from
  the base's placed database, since no later stage of the base moves a pin or a macro or relinks a chain
  (``mend/release_1_4_flow.patch``, ``flow/lib/outline.tcl``); its sign-off compares logic, pins and pin order with the
  base's final database;
* the reduced top takes the base's global placement in a third session of its global placement stage, after its
  spares (``flow/lib/base_placement.tcl``, from the same patch): the buffers and sizes of its own timing-driven
  global placement are replaced by the base's, every signal net is connected as in the base and compared with it,
  and every cell takes the base's location, moved inside the core where the reduced core's lower north edge cuts it
  off. Taps and spares stay where the reduced floorplan and spare stage put them, and legalization and the later
  stages run as for the base;
* the reduced top's closing pass gives the nets that it changes new guides and then removes every signal wire and
  routes the block again along the guides, as the top's ECO routes (``flow/lib/closing.tcl``, from the same patch).
  The reduced top's ECO and its closing pass are two stages, each with its own stamp (``mend/stages.mk``);
* a setup stage between the ECO and the final stage swaps each cell that drives a functional setup path below 10 ps
  on the ECO's extracted wires to its SLVT twin (``flow/lib/setup_swap.tcl``, from the same patch). A twin has the
  same outline and pins, so no cell moves and no wire changes. Registers, clock cells and cells with under 20 ps of
  hold at FF are left, and the stage fails if a path stays below 0 ps or hold falls below 10 ps where it met that.
  The ECO's own setup repair runs after its buffers are put in and then sees only wire-load estimates of the new
  nets;
* each outline has its own sign-off configuration (``signoff/kernite_pca_mend.toml`` and
  ``signoff/kernite_pca_reduced_mend.toml``) with the same limits. The base's ``[frozen]`` table keeps pins, pin order
  and outline against release 1.0's floorplan, and the reduced top's keeps logic, pins and pin order against the 1.4
  base with no exception: on the base's global placement its spare clusters are the base's, under the same names.
  Both have the die area and 256 cycles a symbol as goals.

The bench takes a list of cases in one run, each started from its own core reset, so the three new cases share runs
with released ones:

======================== ======================== ===========================================================
Case                     Run                      Drives and checks
======================== ======================== ===========================================================
``abandon_stall``        ``symbol_mix``           Initial sets, two and three abandoned windows and an output
                                                  ready one cycle in 12, with a window start offered while the
                                                  results of the window three before are still being sent.
                                                  Every beat of the later packets is compared.
``random_stall``         ``prune_stall``          100 rounds of slow or held output, initial sets, table
                                                  writes and gaps that abandon windows.
``table_reset``          ``config_stall``         Table writes that wait behind a set load while the output is
                                                  held, then a core reset. No beat may move behind a waiting
                                                  write, and a write that a later beat has passed must be in
                                                  the table after the reset.
======================== ======================== ===========================================================

The three cases fail on release 1.3's RTL and pass on 1.4's, at 12 and 16 slots (``make mend-cases-on-1.3``).

Release 2.0: the sixteen-hypothesis derivative
----------------------------------------------

Release 2.0 is the block at ``LANES`` = 4: four lanes and eight banks a slice, 16 hypotheses a cell, four updates a
cycle per slice and still 256 cycles a symbol, with 35 macros. It carries release 1.1's K rule and release 1.3's
refused flag in its RTL. It is a new implementation from RTL in one outline, under the same targets, so it has
levels of its own, ``pca_slice_l4`` (instances ``u_slice0`` to ``u_slice3``) and ``kernite_pca_l4``, and the two level
modules take those names. Every other module keeps its name.

The derivative is built in ``build/l4``, a tree that ``l4/tree.sh`` makes from the checkout: the released RTL, model,
bench and flow, then ``eco/release_1_1.patch``, ``metal/release_1_3_rtl.patch``, ``metal/release_1_3_bench.patch``
and ``l4/release_2_0_rtl.patch`` (``PCA_LANES`` 4 and the chain counts), the level names, and the derivative's own
per-block files from ``l4/flow`` and ``l4/constraints``. The tree's Makefile is the released one with the stages of
``l4/stages.mk`` added, so every stage keeps its content stamp, and no file that a released stamp hashes is edited.
Sign-off runs from the checkout on ``signoff/pca_slice_l4.toml`` and ``signoff/kernite_pca_l4.toml``.

Sizes
~~~~~

The first synthesis of the derivative (runs/r25) gives:

=================== ================ ================ ========== ===================
Level               Plan (cells)     Synthesized      Flops      Size check limit
=================== ================ ================ ========== ===================
``pca_slice_l4``    32,999 (r01)     33,005           7,249      52,000
``kernite_pca_l4``  about 23,000     22,094           5,887      24,000
=================== ================ ================ ========== ===================

The counts include the macros, and the top's the four slices, so sign-off's count of synthesized standard cells is
32,997 and 22,087. The planned sizes are corrected to these figures. The slice is the r01 trial at four lanes within
6 cells. The top
is 2,145 cells above release 1.3's patched top at three lanes (19,949). The pruning unit holds all 687 added flops
(3,172 against 2,485) in its set history, initial sets, metrics and ranks, which size from ``HYPS``.

Scan
~~~~

The chain counts follow from the flops at most 280 a chain (``PCA_SLICE_CHAINS`` 26, ``PCA_TOP_CORE_CHAINS`` 20):

=================== ======== ======== =================
Group               Flops    Chains   Flops a chain
=================== ======== ======== =================
slice, clk_core     7,249    26       278 or 279
top, clk_core       5,307    20       265 or 266
top, clk_bus        580      3        193 or 194
=================== ======== ======== =================

The top has 4 x 26 + 20 + 3 = 127 ``scan_in`` and ``scan_out`` bits.

Slice outline
~~~~~~~~~~~~~

The eight banks stand as planned for four lanes: four columns of two north of the south band, columns 1 and 3
mirrored, two lanes to a channel between their own banks. The released slice put 8,672.7 um2 of cells, taps and
macros on its core for 25,403 synthesized cells and six banks, which is 0.1755 um2 of routed cells and taps per
synthesized cell. At that rate the derivative needs:

=============================================== ================
Item                                            um2
=============================================== ================
cells and taps, 33,005 x 0.1755                 5,794
banks, 8 x 702.24                               5,618
total                                           11,412
core at 51%                                     22,376
=============================================== ================

The width is chosen with the top's aspect ratio (below). At 134.4 um the core is 133.32 um wide, each bank channel
33.2 um, and the height that gives 22,376 um2 of core below the north margin is 175.26 um. The slice is
134.4 x 175.264 um (23,555 um2 of die). The first full pass measured 51.40% on the routed slice (11,486 um2 of cells, taps and
banks on 22,346 um2 of core, runs/r26).

Top outline
~~~~~~~~~~~

================================================= ==============
Item                                              um
================================================= ==============
4 slices x 134.4, 3 channels x 8                  561.6
12 um beside the slice row at each end            24
top width                                         585.6
slice height                                      175.264
spine, as released                                68.736
top height                                        244.0
================================================= ==============

The aspect ratio is 585.6 / 244 = 2.40. The spine keeps the released height, from the south edge to the slices'
lower edge, because the top's units grow by a tenth while the spine grows by 59.6 um in length. The bus segment
between the stage columns grows to about 575 um.

North margin
~~~~~~~~~~~~

The neighbour's strip is 2% of the top's height at both levels, so the margin is 0.02 x 244 + 2 = 6.88 um from the
north edge of the top and of each slice. No pin, macro or spare lies in it.

Power
~~~~~

A slice draws about 52 mW at the IR check: six banks drew 32.9 mW with the check's 2.5 mW each (runs/r07), so eight
draw about 44 mW, and the logic the rest. The slice's grid is the released one (M5 and M6 straps over the core and
the banks), whose own drop was 0.16% of its 1.2% share.

The top feeds each slice through pairs of VDD and VSS straps on M7, 12 um apart, one pair astride the middle of the
slice's M6 supply pins, so the count of pairs follows the slice's width. The derivative's 133.27 um pins take 11
pairs where the released 118.9 um pins took 9, so each pair carries about 4.7 mW instead of 4.3 mW, and the top's
share of the drop is expected near 1.3% against its 1.8% (1.19% measured in release 1.0). The M8 and M9 mesh and the
50 um bump array are unchanged.

Spares
~~~~~~

The spares of release 1.2's make-up are placed after scan stitching and before detailed placement, by
``l4/spare_cells.tcl``, on lines derived from the 30 um reach rule over every row (runs/r25). A cluster measures
0.985 um from its grid point to its farthest kind, so the lines are laid for a reach of 28.85 um. Within an open
area of width ``w``, ``n`` staggered lines at pitch ``p`` cover every site when ``p = (4rn - 2w) / (n + 1)``, or
``p = 2r - w`` for one line, and the count of lines with the fewest clusters is kept. Where a cluster must leave a
fence or a memory, one more is added at the worst site, and the stage fails if any row site is still farther than
30 um from a spare of any kind.

================== ============================================================== ========== ========
Level              Areas                                                          Clusters   Cells
================== ============================================================== ========== ========
``pca_slice_l4``   south band, 3 lines at 45.75 um; each bank channel, 1 line     18         252
                   at 26.67 um
``kernite_pca_l4`` spine, 3 lines at 53 um; the five strips between and beside    65         910
                   the slices, 1 line each; 9 added beside fences and memories
================== ============================================================== ========== ========

The top's count is above the plan's 40 because the strips between and beside the slices hold rows too. The
released stages stop on an unclocked register, so each spare flop holds its site with a placement blockage of its
own footprint until the clock tree stage has run, and is then created on it, tied and fixed.
