Integration of rrob
===================

``rrob`` is the read reorder buffer of one LPDDR5 controller. It takes AXI4
reads from the fabric on its west edge, reserves space for each in a 16 KB
buffer of eight ``fakeram7_64x256`` macros, sends a tagged command to the
scheduler on its east edge, stores the returned beats in whatever order they
arrive and releases them on the AXI R channel in order for each ID. A register
port on its own 100 MHz clock holds the queue map, enables, error status and
occupancy counters. The block is a hard macro on ASAP7, 154.224 by 231.390 um,
closed as one flat level at 900 MHz at SS (0.63 V, 100 C) with 5% OCV and 4%
aging. Its behaviour at the ports is given in the Interface of rrob. This page
describes release 1.2, which is the layout of release 1.1 with one change made
in metal alone: ``CTRL`` resets to 0x0000_0002, so that the block leaves every
main reset with intake disabled (Boot sequence, below). Release 1.1 added 912
spare cells (Spare cells, below) and a clock tree built to a tighter slew limit
to the layout of release 1.0, and release 1.2 uses two of the spares. Figures
that name run 28 or 29 are those of release 1.2 (its sign-off and hand-off
build, ``runs/README.rst``), and those that name run 21, 23 or 24 are those of
release 1.1, which release 1.2 keeps at every port (Views, below). Figures that
name run 12 or 13 are those of release 1.0's routed reference and its first
hand-off build, and were not measured again on the later layouts, whose port
slacks and power moved by the amounts that the README gives.

Boot sequence
-------------

From release 1.2, ``CTRL`` resets to 0x0000_0002 (``INTAKE_EN`` = 0,
``RELEASE_EN`` = 1). After every main reset ``axi_arready`` stays low, and no
AR is accepted, until a register write sets ``CTRL.INTAKE_EN``. The SoC's boot
and safety sequence therefore programs the queue map and turns intake on last:

1. Release ``rst_n`` and ``reg_rst_n``.
2. Write each QMAP entry that differs from its reset value. Every such write is
   applied and ends with ``reg_error`` = 0.
3. Write ``CTRL`` with ``INTAKE_EN`` = 1, normally 0x0000_0003.

A main reset in traffic discards the reads in flight and leaves intake off
until ``CTRL`` is written again, so the sequence is repeated after it from
step 2. The register reset alone leaves ``CTRL`` as it is. Intake starts on
the main side before the write's acknowledge has crossed back to ``reg_clk``,
so a waiting AR is accepted before ``reg_ack`` rises (22 or 23 ``clk`` cycles
before it at 900 and 100 MHz). The Interface of rrob, section Bring-up, gives
the timing. In release 1.1, ``CTRL`` reset to 0x0000_0003, and QMAP writes
made straight after reset were refused.

Views
-----

``make handoff`` writes the views of release 1.2 into ``build/handoff/`` from
the final database of the metal-only change, and first rebuilds whatever of the
layout is out of date. It then reads the abstract and both timing models back
in OpenROAD and compares them with the layout (see Checks of the views). It
also writes release 1.1's views from 1.1's final database into
``build/handoff-1.1/`` (``make handoff HANDOFF_RELEASE=1.1`` writes those
alone), and compares the two releases' views
(``scripts/handoff_compare.py``): the abstract's outline and pins must be
equal, the timing models equal within 1% or 0.5 ps a value, the constraints
equal, the netlist changed only on the nets that the change touched, and every
other net's parasitics changed only in capacitance. The two netlists are also
compared point by point in the equivalence checker, which finds only the next
state of ``u_regs.intake_enable`` changed.

Each view can also be rebuilt alone with ``make build/handoff/FILE``, which
first rebuilds what it depends on.

=================== ========================== ============== =================================
File                Content                    Corner, mode   Written by
=================== ========================== ============== =================================
``rrob.gds``        routed layout, with the    all            ``make eco-gds`` (the GDS merge
                    kit's cells as instances                  of the final DEF), copied
                    and the macros as empty
                    cells
``rrob.lef``        abstract with size, pins   all            ``flow/abstract.tcl``
                    and obstructions
``rrob_SS.lib``     timing model               SS, func       ``flow/timing_model.tcl`` with
                                                              ``MODEL_CORNER=SS``
``rrob_FF.lib``     timing model               FF, func       the same with ``MODEL_CORNER=FF``
``rrob.v``          final netlist, flat, with  all            the metal-only stage
                    the scan chains                           (``flow/spare_eco.tcl``), copied
``rrob.spef``       parasitics of the final    the kit's one  the metal-only stage, copied
                    layout                     RC, every
                                               corner
``rrob_func.sdc``   sign-off constraints,      every corner,  ``flow/constraints.tcl``
                    with the files that they   func
                    source merged in
``rrob_shift.sdc``  the same                   every corner,  ``flow/constraints.tcl``
                                               shift
``grade_setup.py``  grade set-up script        SS, TT, FF     ``scripts/grade_setup.py``,
                                                              copied
``clock_trunk.rpt`` clock wire by layer        none           ``make check-trunk`` on the
                                                              final DEF
=================== ========================== ============== =================================

Timing models
~~~~~~~~~~~~~

Each model was written in a session of its own with only its corner's
libraries loaded, from the final SPEF and the functional constraints less the
driving cell of the ports, which the model would otherwise count into every
arc. It holds the setup and hold checks of each input against its clock,
clock-to-output arcs, pin capacitances, pin limits and, for ``clk`` and
``reg_clk``, clock tree arcs that carry the insertion delay.

The SoC must time the models with propagated clocks, so that the clock tree
arcs are added, and derate the block's cell like every other cell. The output
arcs carry no derate of their own, while the checks already hold the block's
derates. Timed that way, the models gave the block's own arrivals and slacks at
the compared ports within 2.7 ps (run 24).

The paths through the macros rest on the macro's typical-only view with a 10%
derate, so the models are estimates for them. There is no TT model and no model
of the shift mode. In the functional mode ``scan_en`` is held at 0, so
``scan_en`` and ``scan_in`` have no arcs. The model writer leaves out the
exceptions given with ``-through`` or ``-to``. ``scan_out`` therefore has
clock-to-output arcs that the functional constraints do not time, and
``rst_n`` and ``reg_rst_n`` have setup checks against their clocks in place of
the block's bound of one ``clk`` period on the reset paths.

SPEF and constraints
~~~~~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, so ``rrob.spef`` holds the kit's only
RC and serves every corner. It was extracted from the final layout by the
flow's repair stage, and its names match ``rrob.v``. The sign-off extracted its
own parasitics from the same rules, with 94.1 pF of wire capacitance at every
corner (run 12).

``rrob_func.sdc`` and ``rrob_shift.sdc`` are the committed constraints that the
sign-off reads, with the files that they source merged in place. They still
source the sign-off's clock-arrival procedures, which place each port budget
at the mean clock arrival of the block's registers once the tree is built, and
they take their derates from ``SIGNOFF_CORNER`` or ``SIGNOFF_ROLE`` (slow when
neither is set). They set the driving cell and loads of the budgets below. Both
were read on the final layout in the hand-off build, the functional file by the
model sessions and the shift file by a session of its own.

Checks of the views
~~~~~~~~~~~~~~~~~~~

================================= =============================================
Check                             Result (run 13)
================================= =============================================
abstract size                     154.224 by 231.390 um, equal to the die
signal pins                       744, each on the layer, edge and shape that
                                  the layout gives it
supply pins                       VDD and VSS, 14 shapes each, all on M9
obstructions                      M1 to M9 over the whole die
pins of each model                744, the abstract's signal pins
model against the block           within 2.4 ps at ``ret_data`` setup and hold
                                  and ``axi_rdata`` late and early arrival,
                                  at SS and FF
================================= =============================================

Pins
----

========= ======= ===== ==============================================
Edge      Layer   Pins  Ports
========= ======= ===== ==============================================
west      M4      316   ``axi_*``
east      M4      314   ``cmd_*``, ``ret_*``
north     M5      114   ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,
                        the register port and ``scan_*``
south             none
========= ======= ===== ==============================================

Each pin is a shape 0.084 um deep and 0.024 um wide at the die edge, and pins
stand at least 0.48 um apart. The 256-bit buses lie within the height of the
macro columns, ``axi_rdata`` between y = 19.4 and 149.6 um and ``ret_data``
between 19.4 and 157.7 um. Directions and meanings are given in the Interface
of rrob, section Ports. The supply pins are described under Power.

Clocks
------

Both clocks enter at the north edge, ``clk`` at x = 58.8 um and ``reg_clk`` at
x = 64.6 um. They are asynchronous to each other, and every path between them
inside the block passes a synchronizer or a held register. The register port works with ``clk`` at any rate from 50 to
900 MHz and ``reg_clk`` at 100 MHz (Interface of rrob, Register port), but the
block is timed, and its models written, at 900 MHz only. In shift both run
at 100 MHz.

=========== ======== ================================ ==========================
Clock       Period   Mean arrival at the registers    Skew (run 21)
                     (SS / TT / FF, run 21)
=========== ======== ================================ ==========================
``clk``     1111 ps  290 / 217 / 172 ps               skew 34.4 ps at SS, port
                                                      registers within 17.8 ps
                                                      of the mean
``reg_clk`` 10 ns    64 / 46 / 36 ps                  port registers within
                                                      1.0 ps of the mean
=========== ======== ================================ ==========================

The arrivals were measured with a BUFx4 driving each clock pin. The models'
clock tree arcs give 239 to 300 ps for ``clk`` at SS and 147 to 179 ps at FF,
and 40 to 48 ps and 25 to 27 ps for ``reg_clk``, with an ideal transition at
the pin (run 24). The SoC's clock tree must clock the registers that talk to ``rrob``
at the mean arrival, or take the difference out of the budgets below. The
transition at ``clk`` and ``reg_clk`` must stay within the block's clock slew
limit of 50 ps. The models do not state that limit, since their limit on those
pins (78 ps at SS) is the data limit of the first buffer behind them. The worst
clock slew inside the block is 24.2 ps at the registers' clock pins at TT. On
any clock net at SS it is 41.0 ps with the timer's default delay calculator
and 42.4 ps with Arnoldi, on the tree net ``clknet_8_12__f_clk``
(``make check-clock-slew``, run 21).

Resets
------

``rst_n`` is the main reset and ``reg_rst_n`` the reset of the register port.
Both are active low, asserted asynchronously and released in the block through
two-stage synchronizers on their own clocks. The block bounds its own part of
each reset path, so the SoC can treat both as asynchronous inputs and set aside
the setup checks that the models give them. Their minimum lengths, given in
the Interface of rrob, section Resets, count edges of both clocks.
``reg_rst_n`` must also cover four ``clk`` edges, which matters only with
``clk`` below about 133 MHz. The scheduler must share ``rst_n`` as stated
there under Main reset alone.

Port budgets
------------

The block was closed to these budgets in both modes. Each counts from the mean
clock arrival of the block's registers at that corner, with a BUFx4_ASAP7_75t_L
driving every input and 5 fF on every output, and every minimum is 0.

=============== =========== ======= ======== ================ ================
Edge            Clock       Input   Output   Setup slack at   Hold slack at
                                             SS, in and out   FF, in and out
=============== =========== ======= ======== ================ ================
west            ``clk``     610 ps  555 ps   +53.3, +173.7    +18.5, +49.6
east            ``clk``     445 ps  445 ps   +128.8, +200.5   +23.3, +47.9
north register  ``reg_clk`` 5 ns    5 ns     +4,822, +4,573   +12.3, +60.5
scan, in shift  both        5 ns    5 ns     +4,700, +4,797   +14.0, +42.5
=============== =========== ======= ======== ================ ================

The slacks are the worst at the pins of each edge in run 12, in ps.

The SoC must hold the following at every corner.

* At an input, the SoC's part of the path, from its clock edge through its
  register's clock-to-output and its wires and cells to the pin, takes no more
  than the input budget and no less than 0.
* At an output, the path from the pin to the SoC's capturing register, with
  that register's setup time, takes no more than the output budget, and the
  path less that register's hold time is not negative.
* The block's side already allows for 33 ps of setup and 8 ps of hold
  uncertainty on both clocks.
* A weaker driver or a larger load than above uses up the block's margin and
  must be timed with the models. The hold margins at the inputs at FF are small
  and rest on the BUFx4 drive. Without a driver they fall, for example at
  ``ret_data[177]`` from 23.7 ps (run 12) to 14.6 ps (run 13), so hold at FF
  must be timed with the models.

Power
-----

The supply pins are the block's M9 straps, 14 for each net, 0.64 um wide, and
the straps of each net stand 10.8 um apart. The VSS straps start at x = 5.76 um
and the VDD straps at x = 11.16 um, and each runs from y = 1.04 to 230.35 um.
The SoC's grid must join every strap along its length, as the drop below
assumes.

================================ ==============================================
Figure                           Value (run 12)
================================ ==============================================
power at TT, workload            61.8 mW, 44.7 mW of it in the eight macros
                                 (72%), 17.1 mW in the cells
static IR drop, VDD              1.36% (9.5 mV) of 0.70 V, at (77.0, 139.6) um
static IR drop, VSS              1.19% (8.3 mV) of 0.70 V, at (140.7, 82.6) um
================================ ==============================================

The power is that of the testbench's workload run in the functional mode at
900 MHz, at TT. The macros' share rests on their typical-only view and is an
estimate. It does not set either worst drop, which lies on cell rails beside a
macro column where the rails are fed from one end, and the worst drop at a
macro is 0.39%. The drop was computed at TT with
that power and ideal supplies on the 28 M9 pin shapes. No drop was computed at
SS.

The specification limits static drop to 2% of the supply on each rail, and the
drops of the levels of a hierarchy add. The SoC's grid must therefore keep its
own drop from the bumps to the block's pins within what is left of the SoC's
budget. The block uses 68% of the 2% budget on VDD (1.36%, 9.5 mV at 0.70 V) and 59%
on VSS (1.19%, 8.3 mV). If the SoC holds 2% on each rail from bump to cell,
0.64% (4.5 mV) on VDD and 0.81% (5.7 mV) on VSS are left for the SoC's grid
between the bumps and the block's M9 pins, provided every strap is joined along
its length, and the integrator shares that out among the SoC's levels.

Routing layers
--------------

======== ========================================== ============================
Layer    In the block                               Over the block
======== ========================================== ============================
M1       cell pins and rails                        obstructed
M2 to M7 signals, with the clock trunk on M5 to M7, obstructed
         the rails on M2, edge pins on M4 and north
         pins on M5
M8       horizontal supply straps                   obstructed
M9       vertical supply straps, the supply pins    obstructed, with the supply
                                                    pins in it
V9, Pad  not used                                   free
======== ========================================== ============================

The signal wire is 537,868 um, all of it on M2 to M7. The sign-off found no
signal above M7 and no supply above M9 (run 12). The abstract obstructs M1 to
M9 over the whole die, so SoC signals must go round the block.

Scan
----

``scan_en`` = 1 selects scan shift, at 100 MHz on both clocks, and in
functional use it must be 0. The SRAMs are not enabled while it is 1. There
are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every scan flip-flop
has only an inverting output, so a chain of odd length inverts. The
synchronizer flip-flops are on no chain.

=============== =========== ======== =========
Chains          Clock       Length   Inverts
=============== =========== ======== =========
0 to 6, 8 to 13 ``clk``     543      yes
7 and 14        ``clk``     544      no
15              ``reg_clk`` 54       no
=============== =========== ======== =========

The chains hold 8,201 flip-flops. The project's scan shift check shifted a
pattern through all 16 chains of the final netlist and measured these lengths
and inversions (run 12). The flow's chain report
(``build/flow/place/scan_chains.rpt``) names the first and last flip-flop of
each chain.

Spare cells
-----------

The block carries 912 spare cells for fixes made in metal alone, in 24 clusters
spread so that every point of the cell rows lies within 25 um of one. Each
cluster holds inverters, buffers, NAND2, NOR2, AOI, OAI, AO22 (the kit's
stand-in for a multiplexer), an XOR2, four scan flip-flops and a clock gate,
with low ties on every input and every output open. The plan of rrob, section
Spare cells, gives the kinds, counts and places. The spares have no function,
so the ports, the timing models and the scan chains are the same with or
without them. They appear in ``rrob.v`` and ``rrob.def`` under names that
start with ``spare_``.

========================================== ====================================
Pattern                                    Matches
========================================== ====================================
``spare_*``                                every spare, tie and tie net
``spare_<cluster>_<kind>_<n>``             one spare (``spare_c3_ao22_2``)
``spare_*_tie*``                           the ties (TIELO and TIEHI)
``spare_<cluster>_low_<n>``                a tie net
========================================== ====================================

``make check-spares`` writes ``build/checks/spares/spares.rpt``, which lists
every spare with its cluster, kind and place, and the centre of each cluster.
A fix takes spares from the cluster nearest its logic.

Using a spare
~~~~~~~~~~~~~

A fix moves the inputs of the spares that it takes from their tie net onto its
own nets and joins their outputs to its loads. No cell is added, moved or
resized, so the base layers stay as they are. An input that the fix leaves
unused stays on its low tie, or moves to the cluster's TIEHI where the gate
needs a 1 (a NAND2 used as an inverter, say).

A spare flip-flop is already clocked. Its ``CLK`` hangs on a leaf of the
``clk`` tree, built and signed off with the rest, so a fix wires only ``D`` and
``QN`` and touches no clock net. Its ``SI`` and ``SE`` stay tied low, so a
register made from a spare is on no scan chain. A fix that gates registers
with the spare clock gate joins its ``CLK`` to their clock leaf and its
``GCLK`` to their clock pins, which moves those clock pins.

The sign-off run of a fix compares the layout with the release's final DEF
under ``[frozen]``, which keeps the ports, pins, outline, placement, base
layers and clock tree and lists the metal layers that the fix leaves as they
were. Release 1.2 is such a fix (``signoff/rrob_eco.toml``)::

    [frozen]
    start = "build/flow/final/rrob.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
    layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]

None of these items compares connections, so the spares that the fix takes
need no except entry. A gating fix changes the clock tree's sinks, and the
registers that it gates are then listed under except. The fix's stage writes
the spares that it took, and ``make check-spares`` reads that list
(``CHECK_SPARES_USED``): it fails on a listed spare that is still tied or
open, and on any other spare that is not. Release 1.2 took
``spare_n0_inv_5`` and ``spare_n0_nor2_3`` (plan of rrob, section Metal-only
change of release 1.2).

Grade set-up script
-------------------

``grade_setup.py`` writes run-time copies of the kit's Liberty files under the
automotive grade's slew limits, 80 ps on data pins and as the library default
and 50 ps on clock pins. It covers the LVT, RVT and SLVT views at SS, TT and FF
and the macro's view. Each copy keeps the kit's file name and library name and
differs from the kit's file only in its ``max_transition`` lines, which the
script checks before it passes. The block's flow and its timing models use
these copies. The SoC should use them too, so that its repairs keep the same
limits at the block's pins. It is run as::

    FLOW_HOME=/opt/orfs/flow python3 grade_setup.py FOLDER [--jobs N]

Clock trunk report
------------------

``clock_trunk.rpt`` is the output of ``scripts/clock_trunk.py`` (``make
check-trunk``) on the final DEF. It gives the wire of the ``clk`` and
``reg_clk`` nets above the leaf level (the trunk) and at the leaf level, layer
by layer. In run 24, 96.3% of the 11,017 um of trunk wire lay on M5 to M7
(8.7% on M5, 43.6% on M6 and 44.1% on M7), against a target of 90%.

Limits of the hand-off
----------------------

* The block is signed off at its own level only. It has not been timed flat
  with the SoC, and the models have not been timed in the SoC.
* The kit has no antenna rules, so no antenna check was run, and the abstract
  gives its pins no antenna values.
* DRC ran the kit's deck on the GDS with the macros as black boxes, on 77 of
  the die's 384 windows in each sign-off run, and 73,995 markers in 20 rules
  that the kit's stock blocks also break were not judged (run 28). Further
  runs with other seeds found no other marker, and together they covered 339
  of the 384 windows, and the four windows that release 1.2 changed on its own
  layout (runs 25 and 30). The other 45, which no sampled seed drew, were
  checked only by the project's run of the same deck on clips of them.
* There is no TT timing model and no model of the shift mode, and the paths
  through the SRAMs rest on the macro's typical-only view.
* The clock-net slew at SS has 7.6 ps in hand under the Arnoldi delay
  calculator and 9.0 ps under the default one (run 23). The SoC's extraction
  of the block's nets was not compared with the block's own.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins with the macros as black boxes, and extracted no device.
* The kit has no layout for ``fakeram7_64x256``, so its eight instances are
  empty cells in ``rrob.gds``.
