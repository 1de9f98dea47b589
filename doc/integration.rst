Kernite-PCA integration notes
=============================

``kernite_pca`` is delivered to chip integration as one hard block, the PRS Doppler-search coherent accumulator of
the modem. It contains four instances of the hardened slice ``pca_slice`` and the spine of the top, and it carries the
288-bit front-end sample bus from its west edge to its east edge in exactly two ``clk_bus`` stages. The modem has one
instance.

Two outlines are delivered. The base outline is the one signed off first. The reduced outline gives a strip at the
north edge to the RF front-end block, which grows when it adds a carrier. The figures below were set at RTL freeze
(runs/r05). The LEF of each outline gives the final ones.

=========== ===================== ==============================================================
Outline     Size (um)             Use
=========== ===================== ==============================================================
base        526 x 219.126         until the RF front-end block grows
reduced     526 x 214.743         after it grows, with the northern 4.383 um given up
=========== ===================== ==============================================================

Each outline is handed off once it passes sign-off at every level and its pins are shown unmoved against the base
outline's final database. The status of both stands in ``runs/``.

Pins
----

========================== ===== ====== ========== =================================================================
Port                       Dir   Side   Clock      Outside budget (max, the min is 0) or use
========================== ===== ====== ========== =================================================================
``s_axis_tdata[63:0]``     in    west   clk_core   380 ps
``s_axis_tvalid``          in    west   clk_core   380 ps
``s_axis_tlast``           in    west   clk_core   380 ps
``s_axis_tready``          out   west   clk_core   380 ps
``m_axis_tdata[63:0]``     out   west   clk_core   470 ps
``m_axis_tvalid``          out   west   clk_core   470 ps
``m_axis_tlast``           out   west   clk_core   470 ps
``m_axis_tready``          in    west   clk_core   470 ps
``fe_in[287:0]``           in    west   clk_bus    450 ps
``fe_out[287:0]``          out   east   clk_bus    450 ps
``clk_core``               in    west
``clk_bus``                in    west
``rst_core_n``             in    west   async      active low
``rst_bus_n``              in    west   async      active low
``scan_en``                in    west              0 in functional mode
``test_mode``              in    west              0 in functional mode
``scan_in[N-1:0]``         in    west   both       shift mode only
``scan_out[N-1:0]``        out   west   both       shift mode only
========================== ===== ====== ========== =================================================================

The delays are budgets for the chip outside our pins. They count from the mean clock arrival at our port registers,
and the Liberty views carry our clock insertion delay. Every port is registered next to its pin, so the Liberty arcs
are setup and hold checks and clock-to-output arcs on the two clocks. Our timing assumes a ``BUFx2_ASAP7_75t_L``
driving each input and 4 fF on each output.

* No pin lies on the north edge.
* The streams and the bus use the west edge below the slices' lower edge (68.7 um in both outlines). That is 422 pins
  in 68 um, about one pin in every 0.16 um, on the horizontal layers M4 and M6.
* ``fe_in`` and ``fe_out`` are spread over the spine height (the southern 68 um) with bit i at the same y on both
  edges, so the chip's bus can run straight through.
* Clocks, resets and scan use the rest of the west edge below the northern keep-out. ``clk_core`` enters next to the
  spine, where its trunk starts.
* No pin and no macro of the top lies in the northern 6.383 um of the base outline, and no slice pin or macro in the
  same strip of a slice. Pins keep their order and their coordinates from the south-west origin in both outlines.

Northern strip
--------------

The RF front-end block north of us takes a strip across our full width, 2% of our height (4.383 um). The slices stand
flush with our north edge and lose the same strip. In the base outline no pin, macro or row of either level lies in
the strip or 2 um beyond it. In the base slice no cell, wire or supply strap reaches above 143.94 um, 6.45 um below
its north edge, and the top routes its east-west wires across the slices in that margin.

The reduced outline is built from the frozen, signed-off netlist of the base outline, proved equivalent to it and held
to the same limits. Its die gives up 4.383 um of height, the strip rounded up to the 1 nm grid, so the slice is
120 x 146.007 um and the top 526 x 214.743 um. Each level keeps its north margin and gives up 16 rows of its core
instead, so the top keeps its path across the slices. The slice's six banks follow its rows 4.32 um down. The pins,
the top's slices and memories, and the scan chains are those of the base. The slice's utilization of its core rises
from 50.9% to 52.8% (runs/r17), within the limit of 56%.

Clocks
------

================ ================================ =============================================================
Clock            Period                           Registers
================ ================================ =============================================================
``clk_core``     943 ps (1.06 GHz)                all of the block except the bus stages
``clk_bus``      1017.25 ps (983.04 MHz)          the two bus stages and their reset synchronizer
================ ================================ =============================================================

The two clocks are asynchronous, and no signal crosses between them. The reset pins are the only asynchronous inputs.
Our timing uses 30 ps of setup and 8 ps of hold uncertainty on both clocks. In shift mode both clocks run at 100 MHz.

Port budgets count from the mean arrival of each clock at our port registers, in our SDC as at sign-off, so the chip
must time its side from the same point. That mean arrival is the insertion delay of the clock at each corner, and
the Liberty views carry it. The skew allowed between our port registers and that mean is 5% of the period or 30 ps.

=============== ========= ========== ========== ========== ===================================================
Clock           Outline   SS         TT         FF         Measured on
=============== ========= ========== ========== ========== ===================================================
``clk_core``    base      275 ps     203 ps     162 ps     one slice, from its clock pin (runs/r12)
``clk_core``    reduced   265 ps     195 ps     156 ps     one slice, from its clock pin (runs/r17, r20)
``clk_core``    base      429 ps     321 ps     262 ps     the block's port registers, from its pin (r16)
``clk_core``    reduced   432 ps     324 ps     264 ps     the block's port registers, from its pin (r20)
``clk_bus``     base      321 ps     248 ps     208 ps     the block's port registers, from its pin (r16)
``clk_bus``     reduced   324 ps     251 ps     209 ps     the block's port registers, from its pin (r20)
=============== ========= ========== ========== ========== ===================================================

The figures are the sign-off command's mean clock arrival at the port registers, which is also the port reference.
The port registers lie within 36.1 ps of it in the reduced outline (29.9 ps in the base) at SS, against 47.15 ps.
Inside the block the registers of the top see ``clk_core`` at 407 to 539 ps at SS (247 to 343 ps at FF), and those
of the slices at 413 to 678 ps (261 to 433 ps at FF), by flat timing of both netlists with the top's wires stitched
into the slices in r14; in the reduced outline at 419.6 to 564.9 ps (256.7 to 353.4 ps) and 439.7 to 656.1 ps
(261.9 to 430.6 ps) in r20. A neighbouring block that times to our ports needs only the port reference and the skew
allowance above.

The setup and hold arcs of our Liberty views are scalars, computed with an ideal edge at the clock pins. A clock that
arrives with a slow edge makes the block's own tree later than the view says. Inside the block, a 57 ps slew at a
slice's clock pin moved that slice's registers 18.8 ps later than its view (runs/r14), so the top keeps 30 ps of hold
at the slices' inputs. The chip should drive our clock pins with a sharp edge, or keep a similar
hold margin at our inputs.

Resets
------

``rst_core_n`` and ``rst_bus_n`` are asynchronous, active-low pins. Each one passes a two-stage synchronizer of its own
clock and then acts as a synchronous reset of its own domain alone. They may be asserted in any order and may overlap.

======================== =================================================
Reset                    Minimum length
======================== =================================================
``rst_core_n``           16 ``clk_core`` cycles
``rst_bus_n``            4 ``clk_bus`` cycles
======================== =================================================

* The clock of a domain must run while its reset is asserted, because the pin is sampled on clock edges. A shorter
  pulse, or one with the clock stopped, may not be seen.
* The edges at which each reset takes effect and ends, and what every port shows around them, are given in the
  interface specification (Kernite-PCA interface, section Resets).
* ``fe_out`` is zero while the bus stages are in reset, and ``fe_in`` words in the cycles just after release are
  lost, because the bus has no handshake.
* A core reset keeps the hypothesis table, whose contents are unknown at power-up. Software must write the table
  before the first data packet that uses it.

Power
-----

The top is fed at bump sites on its M9 straps. The sites form a 50 um array starting 25 um from the south-west origin
in both directions, at x = 25 + 50i and y = 25 + 50j um. VDD and VSS alternate in both directions (VDD where i + j is
even), and the M9 mesh has a strap of each net under every column of sites, so each site lands on a strap of its own
net. In the base outline that is 10 x 4 sites, 20 for each net, with every 16 um pad inside the die and none in the
northern strip. ``signoff/kernite_pca_bumps.toml``, written by ``make bumps`` from the top's grid, gives the drop
analysis these sites as feed points. The LEF shows VDD and VSS as M9 straps.

The static IR drop limit is 3% per rail, counted from the bump sites at the typical corner (0.7 V). It is shared
between the levels because their drops add:

============ ========= ========== ============================================================
Level        Share     At 0.7 V   From and to
============ ========= ========== ============================================================
top          1.8%      12.6 mV    the bump sites to the slices' M6 pins and the spine cells
slice        1.2%      8.4 mV     the M6 pins of the slice to its cells and banks
============ ========= ========== ============================================================

The drop in the package and the bumps is outside this budget. The block draws about 200 mW at the typical corner
(about 286 mA a rail), an estimate that counts 2.5 mW for each 256x64 SRAM and 1.2 mW for each 256x32 SRAM on top of
their Liberty figures.

Scan
----

* ``scan_en`` and ``test_mode`` are 1 in shift mode and must be tied to 0 in functional mode.
* There are ``N`` chains, each from ``scan_in[k]`` to ``scan_out[k]``, of at most 280 flops of one clock. In index
  order they are the ``clk_core`` chains of the top, the ``clk_bus`` chains of the bus, then the chains of slices 0 to
  3.
* ``N`` is ``PCA_TOP_CHAINS`` in ``rtl/kernite_pca_config.vh``, and the counts per level are set from the first
  synthesis (see ``runs/``).
* A chain may invert, because the ASAP7 scan flop has only an inverted output.

Hand-off views
--------------

The Makefile builds every view of both levels for each outline: ``make handoff`` for the base outline and
``make handoff-reduced`` for the reduced one, which build the levels first where they are not built yet. None is
committed to the repository. The files, for ``LEVEL`` ``kernite_pca`` or ``pca_slice`` and ``OUTLINE`` empty (base)
or ``_reduced``:

=============================================== ===========================================================
File                                            View
=============================================== ===========================================================
``build/LEVELOUTLINE/final.gds``                GDS
``build/LEVELOUTLINE/views/LEVEL.lef``          LEF
``build/LEVELOUTLINE/views/LEVEL_slow.lib``     Liberty, SS (``_fast`` FF, ``_typical`` TT)
``build/LEVELOUTLINE/final.v``                  final netlist
``build/LEVELOUTLINE/final.spef``               SPEF of every corner
``constraints/LEVEL/func.sdc``, ``shift.sdc``   SDC of each mode, the same for both outlines
=============================================== ===========================================================

============= ===========================================================================================
View          Content
============= ===========================================================================================
GDS           full layout of the top, with the four slices and all SRAMs
LEF           outline, pins, routing obstructions on M1 to M7, VDD and VSS on M9
Liberty       timing model at slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and typical (TT, 0.7 V,
              25 C)
netlist       final Verilog netlist of ``kernite_pca`` and ``pca_slice``
SPEF          extracted parasitics of both levels; ASAP7 has one set of extraction rules, so one SPEF
              serves the three corners (the sign-off command reads the same wire capacitance at each)
SDC           ``func`` and ``shift`` modes
============= ===========================================================================================

The SRAM views of the kit are typical only, and our timing derates them by 10%. Timing inside the block that rests on
them is therefore an estimate, but every port arc runs to or from a standard-cell register.

Release 1.1
-----------

Release 1.1 takes a control packet's K above ``HYPS`` as ``HYPS`` (Kernite-PCA interface, Configuration registers).
It is an ECO on the signed-off top of each outline, and the slices and their views are those of release 1.0. For chip
integration:

* no pin moved. Sign-off's frozen check reads 0 changes of pins, pin order, outline and clock tree at both outlines,
  and no cell of release 1.0 moved; only the removed cells of the old cones differ (runs/r22);
* the LEF abstract of the top is identical to release 1.0's, byte for byte, at both outlines (runs/r22);
* every Liberty arc of the top is still there and differs from release 1.0's by at most 1.6 ps outside the scan
  ports (the setup of ``s_axis_tdata`` at SS, base; 0.9 ps on the reduced top). ``scan_out[3]`` moves by up to
  2.7 ps, because its chain ends at a control register whose output the new cones now load (runs/r22).

Release 1.1 signs off at both outlines: both ECO tops say SIGNOFF PASS in their own configurations
(``signoff/kernite_pca_eco.toml``, ``signoff/kernite_pca_reduced_eco.toml``; runs/r22). The ECO routed 176 nets on
the base top and 161 on the reduced top, between the new cells, the registers that they feed and the cells that
drive them (runs/kernite_pca_eco.png, runs/kernite_pca_reduced_eco.png).

``make eco`` builds release 1.1: it applies ``eco/release_1_1.patch`` to a copy of the checkout in ``build/eco``,
synthesises the patched top there, runs the ECO on each outline's release 1.0 top (building those first where they
are missing), signs both off and runs the project's checks on them. ``make eco-handoff`` then writes the LEF and
Liberty views. The files, for ``OUTLINE`` empty (base) or ``_reduced``:

================================================================= ===========================================
File                                                              View
================================================================= ===========================================
``build/eco/build/kernite_pcaOUTLINE/final.gds``                  GDS
``build/eco/build/kernite_pcaOUTLINE/views/kernite_pca.lef``      LEF
``build/eco/build/kernite_pcaOUTLINE/views/kernite_pca_slow.lib`` Liberty, SS (``_fast`` FF, ``_typical`` TT)
``build/eco/build/kernite_pcaOUTLINE/final.v``                    final netlist
``build/eco/build/kernite_pcaOUTLINE/final.spef``                 SPEF of every corner
``constraints/kernite_pca/func.sdc``, ``shift.sdc``               SDC of each mode, as in release 1.0
================================================================= ===========================================

The slice's files stay at ``build/pca_sliceOUTLINE`` as release 1.0 builds them.

Release 1.0's top ran the setup repair of its own ECO file (``flow/kernite_pca/eco.tcl``), and the slice the one in
``flow/lib/eco_setup.tcl``. The two repeat each other, but both stay, because each is an input of a release 1.0
stage.

Release 1.2
-----------

Release 1.2 adds clusters of spare cells at every level of both outlines (doc/specification.rst, Releases) and
changes no function. No pin, macro or placed cell of the start moved. The files are those of release 1.1 under
``build/spares/build``, built by ``make spares``, with the views written by ``make spares-handoff``:

================================================================ ===========================================
File                                                             View
================================================================ ===========================================
``build/spares/build/LEVELOUTLINE/final.gds``                    GDS
``build/spares/build/LEVELOUTLINE/views/LEVEL.lef``              LEF
``build/spares/build/LEVELOUTLINE/views/LEVEL_slow.lib``         Liberty, SS (``_fast`` FF, ``_typical`` TT)
``build/spares/build/LEVELOUTLINE/final.v``                      final netlist
``build/spares/build/LEVELOUTLINE/final.spef``                   SPEF of every corner
``build/spares/build/LEVELOUTLINE/spares.csv``                   spare list: name, master, place, cluster
``constraints/LEVEL/func.sdc``, ``shift.sdc``                    SDC of each mode, as in release 1.0
================================================================ ===========================================

For chip integration, release 1.2 changes nothing that the block shows at its boundary (runs/r23):

* the LEF abstract of every level is identical to its start's, byte for byte: the slices' to release 1.0's, the
  tops' to release 1.1's, at both outlines;
* every Liberty table of every level is still there and differs from its start's by at most 0.39 ps (a slice's
  ``peak_data[22]`` at SS; 0.24 ps at a top outside the scan ports), and pin capacitances by at most 0.073 fF. Each view's cell area grew by
  the spares' area;
* the tops are placed and timed on their own outline's 1.2 slice views, and the frozen check reads 0 changes of pins,
  pin order, outline, clock tree, placement and logic at every level, the spares aside.

Each level's spare list (``spares.csv``) has one row a spare, 280 in a slice and 392 at a top, tie cells included,
and ``spare_reach.csv`` gives every register's distance to the nearest spare of each kind. ``make spares-report``
writes both and checks that every spare is still tied and untouched.

Using a spare
~~~~~~~~~~~~~

A metal-only change keeps every cell, fill included, where release 1.2 put it, and changes only wires and vias.
The spare list gives each spare's name, master and place. The steps:

* Choose spares of the cluster nearest the change (``spare_reach.csv`` beside the list gives each register's
  distance to the nearest spare of each kind).
* Move each input that the change uses from the tie net to its functional net, and connect the outputs. An unused
  input stays on the tie net, and the tie cell stays. The database refuses a new connection on a dont_touch cell or
  net, so the edit lifts dont_touch and sets it again.
* A spare flop takes its clock from a leaf net of the clock tree next to it, in metal. It is in no scan chain, so its
  SE stays tied low unless the change stitches it into a chain, and the scan shift check then covers it. A spare
  clock gate takes CLK from a leaf net and SE from the gates' test enable net. That change's own sign-off judges the
  skew and hold of the new sinks.
* Route only the changed nets and the tie net, with every other net held (``spares/spares.tcl``, steps route, check
  and mend, with the nets listed in ``spares_route_nets.txt``; ``spares/rehearsal.tcl`` is an example edit).
* Sign off with a copy of ``spares/pca_slice_rehearsal.toml``, whose ``[frozen]`` table starts from the 1.2
  database and keeps ``base_layers``, logic, pins, pin order and outline.

Release 1.3
-----------

Release 1.3 sets bit 62 of a result header (``R``) when a configuration packet was refused since the previous
header (Kernite-PCA interface, Refused configuration packets). It is a metal-only change of release 1.2's tops on
their spares (doc/specification.rst, Releases). The slices are release 1.2's, unchanged, and every cell of the tops,
fill included, is where release 1.2 put it. The files are under ``build/metal/build``, built by ``make metal``, with
the views written by ``make metal-handoff``. ``OUTLINE`` is empty for the base outline and ``_reduced`` for
the reduced one:

=================================================================== =============================================
File                                                                View
=================================================================== =============================================
``build/metal/build/kernite_pcaOUTLINE/final.gds``                  GDS
``build/metal/build/kernite_pcaOUTLINE/views/kernite_pca.lef``      LEF
``build/metal/build/kernite_pcaOUTLINE/views/kernite_pca_slow.lib`` Liberty, SS (``_fast`` FF, ``_typical`` TT)
``build/metal/build/kernite_pcaOUTLINE/final.v``                    final netlist
``build/metal/build/kernite_pcaOUTLINE/final.spef``                 SPEF of every corner
``build/metal/build/kernite_pcaOUTLINE/spares.csv``                 the spares left: name, master, place, cluster
``constraints/kernite_pca/func.sdc``, ``shift.sdc``                 SDC of each mode, as in release 1.0
=================================================================== =============================================

For chip integration:

* ``m_axis_tdata[62]`` carries ``R`` in headers. Release 1.2 already drove it from a register of the output stage
  through the port's buffer (always 0), so the pin, its driver and its timing arc are those of release 1.2;
* the LEF abstract is unchanged, and the Liberty arcs move only where the changed nets' wires moved (figures in
  runs/r24);
* each top used 16 spares from three clusters (two flops, 14 gates), which leave its spare list. ``spares.csv`` beside
  each 1.3 top lists the 376 that are left, and release 1.2's lists stay valid for the slices;
* each new flop sits in a ``clk_core`` chain of the top between two consecutive flops on its own clock leaf, so two
  chains of each top are one flop longer:

  ======================= ============================ ===================================
  Top                     Chains, flops 1.2 to 1.3     New flops between
  ======================= ============================ ===================================
  ``kernite_pca``         3: 257 to 258, 4: 256 to 257 ``config_payload[9]`` and ``[25]``;
                                                       ``issued_cell[1]`` and ``[0]``
  ``kernite_pca_reduced`` 2: 256 to 257, 4: 256 to 257 ``config_payload[1]`` and ``[2]``;
                                                       ``hyp_rest[115]`` and ``[117]``
  ======================= ============================ ===================================

  The new flop's output is inverted, like every chain flop's, so each of these chains now shifts out in the other
  sense. The scan shift check traces the chains from the netlist and shifts all 105 (runs/r24).
