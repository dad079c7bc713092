Integration of rrob
===================

``rrob`` is the read reorder buffer of one LPDDR5 controller. It takes AXI4
reads from the fabric on its west edge, reserves space for each in a 16 KB
buffer of eight ``fakeram7_64x256`` macros, sends a tagged command to the
scheduler on its east edge, stores the returned beats in whatever order they
arrive and releases them on the AXI R channel in order for each ID. A register
port on its own 100 MHz clock holds the queue map, enables, error status and
occupancy counters. The block is a hard macro on ASAP7, 154.224 by 231.390 um,
closed as one flat level at 1 GHz at SS (0.63 V, 100 C) with 5% OCV and 4%
aging. The same layout is also signed off at 900 MHz, so it serves a socket
of either grade. Its behaviour at the ports is given in the Interface of rrob.

This page describes release 1.7, the 1 GHz grade. Its RTL gives each half of
the banks a write-data register of its own, loaded only for a write to that
half, so that at most one half's data pins and buffer trees switch in a cycle
whatever the data (plan of rrob, section Power integrity). The ports, register
map, outline, pins, macro places, power grid, corner, derates, uncertainties,
port budgets and constraints are those of release 1.6, whose tall layout was
release 1.5's. The layout was built again on the flow that also serves the
wide outline. It extracts as the sign-off does, times FF without aging, keeps
the clock drivers and the write-data trees' cells off the rails fed from one
end and ends with a round of slew repair to the data slew aim (Levers for the
drop at the worst-case data, record 047). The workload at TT draws 47.25 mW at
1 GHz against 48.44 mW in release 1.6, and the standard cells cover 8,154 um2
against 7,893 um2 (Power, below).

Every pin is placed where release 1.6 has it, on the same layer and with the
same shape, so the SoC's routing to the block stays as it is (Checks of the
views, Pins). ``CTRL`` still resets to 0x0000_0002 (Boot sequence, below), and
the spare cells are placed and stitched into the scan chains as in release 1.6
(Spare cells, below). The timing models, netlist and parasitics come from the
new layout, so the SoC must be timed again with them, at either grade.

Figures that name run 77 come from the sign-off of the release 1.7 layout at
1 GHz with ``--record``, which passed with 28 checks passed and the rest not
applicable. Run 79 signed off the same layout at 900 MHz with ``--record`` and
passed in the same way. Figures of the views and of the project's own
checks come from ``make handoff``, ``make port-slacks`` and the checks that
they name, run in a clean clone of the release commit (3ae3976). Its final
DEF and netlist are byte-equal to those that run 77 signed off. Figures of
release 1.6, in brackets where they help, are those of its tall layout's
sign-off (run 55, and run 56 at 900 MHz) and views (run 57).

Boot sequence
-------------

``CTRL`` resets to 0x0000_0002 (``INTAKE_EN`` = 0, ``RELEASE_EN`` = 1). After
every main reset ``axi_arready`` stays low, and no AR is accepted, until a
register write sets ``CTRL.INTAKE_EN``. The SoC's boot and safety sequence
therefore programs the queue map and turns intake on last:

1. Release ``rst_n`` and ``reg_rst_n``.
2. Write each QMAP entry that differs from its reset value. Every such write is
   applied and ends with ``reg_error`` = 0.
3. Write ``CTRL`` with ``INTAKE_EN`` = 1, normally 0x0000_0003.

A main reset in traffic discards the reads in flight and leaves intake off
until ``CTRL`` is written again, so the sequence is repeated after it from
step 2. The register reset alone leaves ``CTRL`` as it is. Intake starts on
the main side before the write's acknowledge has crossed back to ``reg_clk``,
so a waiting AR is accepted before ``reg_ack`` rises. With ``reg_clk`` at
100 MHz it is accepted 22 or 23 ``clk`` cycles before it at 900 MHz and 25 at
1 GHz. The Interface of rrob, section Bring-up, gives the timing. In release
1.1, ``CTRL`` reset to 0x0000_0003, and QMAP writes made straight after reset
were refused.

Views
-----

``make handoff`` writes the views of release 1.7 into ``build/handoff/`` from
the final database, and first rebuilds whatever of the layout is out of date.
It then reads the abstract and the six timing models back in OpenROAD, one
session for each mode, and compares the merged constraint files with the
committed ones in the timer. Last, it compares the views with release 1.6's
(``scripts/handoff_compare.py``), which ``make release-1.6`` builds from
commit cf37233 into ``build/release-1.6`` when they are missing. The outline,
the pins, their order in the abstract and the constraints must be equal. Both
releases are of the 1 GHz grade, so no statement is set back. The models, the
netlist and the parasitics come from a new layout, so their differences are
reported and not judged.

The constraints and the models are those of the 1 GHz grade, and every view
keeps its name whatever the grade. Each merged constraint file starts with
``set grade 1g``, and a 900 MHz socket sets ``grade`` to ``900m`` there. That
changes only the period of ``clk``, the west and east budgets, the scan ports'
budgets on ``clk`` and the bounds of the crossings and resets, 12 statements
in func and 9 in shift. No models were written at 900 MHz. A model's arcs and
its setup and hold checks are taken against the clock edges, so the SoC times
a 900 MHz socket with the same six.

Each view can also be rebuilt alone with ``make build/handoff/FILE``, which
first rebuilds what it depends on.

========================== ========================== ============== =================================
File                       Content                    Corner, mode   Written by
========================== ========================== ============== =================================
``rrob.gds``               routed layout, with the    all            the GDS merge of the final DEF
                           kit's cells as instances                  (``make gds``), copied
                           and the macros as empty
                           cells
``rrob.lef``               abstract with size, pins   all            ``flow/abstract.tcl``
                           and obstructions
``rrob_SS_func.lib``       timing model               SS, func       ``flow/timing_model.tcl`` with
                                                                     ``MODEL_CORNER=SS``,
                                                                     ``MODEL_MODE=func``
``rrob_SS_shift.lib``      timing model               SS, shift      the same, ``MODEL_MODE=shift``
``rrob_TT_func.lib``       timing model               TT, func       the same, ``MODEL_CORNER=TT``
``rrob_TT_shift.lib``      timing model               TT, shift      the same
``rrob_FF_func.lib``       timing model               FF, func       the same, ``MODEL_CORNER=FF``
``rrob_FF_shift.lib``      timing model               FF, shift      the same
``rrob.v``                 final netlist, flat, with  all            the flow's repair stage
                           the scan chains and the                   (``flow/eco.tcl``), copied
                           spare cells
``rrob.spef``              parasitics of the final    the kit's one  the flow's repair stage, copied
                           layout                     RC, every
                                                      corner
``rrob_func.sdc``          sign-off constraints of    every corner,  ``flow/constraints.tcl``
                           the 1 GHz grade, with the  func
                           files that they source
                           merged in
``rrob_shift.sdc``         the same                   every corner,  ``flow/constraints.tcl``
                                                      shift
``grade_setup.py``         grade set-up script        SS, TT, FF     ``scripts/grade_setup.py``,
                                                                     copied
``clock_trunk.rpt``        clock wire by layer        none           ``make check-trunk`` on the
                                                                     final DEF
========================== ========================== ============== =================================

Timing models
~~~~~~~~~~~~~

There is a model for each corner and mode. Each was written in a session of
its own, which loads that corner's libraries alone and takes that corner's
derates, from the final database and SPEF and a copy of the mode's merged
constraints without the ``set_driving_cell`` line. The session stops if the
constraints set no driving cell, because the model would otherwise count the
ports' driver into every arc. A model holds the setup and hold checks of each
input against its clock, clock-to-output arcs, pin capacitances, pin limits
and, for ``clk`` and ``reg_clk``, clock tree arcs that carry the insertion
delay.

The TT models rest on the kit's TT Liberty files, in the grade's copies (Grade
set-up script, below), on the single typical view of ``fakeram7_64x256``
with its 10% derate, and on the kit's one set of RC rules. The macro's view
and the RC are the same at every corner, so the paths through the SRAMs are
estimates in all six models. TT takes the derates of the slow corner, 5% OCV
with 4% aging on late cell delays.

The shift models are timed with ``scan_en`` = 1 and both clocks at 100 MHz.
In the functional models ``scan_en`` and ``scan_in`` are held at 0 and have no
arcs. The model writer leaves out the exceptions given with ``-through`` or
``-to``. ``scan_out`` therefore has clock-to-output arcs in the functional
models that the functional constraints do not time, and ``rst_n`` and
``reg_rst_n`` have setup checks against their clocks in place of the block's
bound of one ``clk`` period on the reset paths.

The SoC must time the models with propagated clocks, so that the clock tree
arcs are added, and derate the block's cell like every other cell. The output
arcs carry no derate of their own, while the checks already hold the block's
derates.

The read-back builds a top level that holds the block alone and times each
model there with propagated clocks, the block's cell derates, 5 fF on every
output and no input driver. Each compared port gets the arrival that it had in
the model's own session, and the check fails where a model differs from the
block by more than 5 ps. The ports are the worst ``ret_data`` input and
``axi_rdata`` output of the block's session, and in shift also the worst
``scan_in`` and ``scan_out``. The models of release 1.7 gave the block's slacks
and arrivals within 2.8 ps (2.7 ps in release 1.6).

====== ===== ================== ============= ========== ========== ==========
Corner Mode  Port               Figure (ps)   Block      Model      Difference
====== ===== ================== ============= ========== ========== ==========
SS     func  ``ret_data[97]``   setup slack   +334.6     +334.6     0.0
SS     func  ``ret_data[28]``   hold slack    +20.8      +20.8      0.0
SS     func  ``axi_rdata[82]``  late arrival  591.4      594.2      +2.8
SS     func  ``axi_rdata[192]`` early arrival 345.2      345.1      -0.1
TT     func  ``ret_data[6]``    setup slack   +416.6     +416.6     0.0
TT     func  ``ret_data[28]``   hold slack    +5.3       +5.3       0.0
TT     func  ``axi_rdata[82]``  late arrival  426.2      428.4      +2.3
TT     func  ``axi_rdata[192]`` early arrival 251.7      251.7      0.0
FF     func  ``ret_data[7]``    setup slack   +465.7     +465.7     0.0
FF     func  ``ret_data[28]``   hold slack    +1.3       +1.3       0.0
FF     func  ``axi_rdata[82]``  late arrival  322.0      322.5      +0.5
FF     func  ``axi_rdata[10]``  early arrival 198.4      198.4      0.0
SS     shift ``scan_in[10]``    setup slack   +4,745.8   +4,745.8   0.0
SS     shift ``scan_in[15]``    hold slack    +24.1      +24.1      0.0
SS     shift ``scan_out[8]``    late arrival  486.4      488.5      +2.1
SS     shift ``scan_out[14]``   early arrival 353.2      353.1      -0.1
TT     shift ``scan_in[10]``    setup slack   +4,817.6   +4,817.6   0.0
TT     shift ``scan_in[15]``    hold slack    +11.2      +11.2      0.0
TT     shift ``scan_out[8]``    late arrival  345.4      347.0      +1.6
TT     shift ``scan_out[14]``   early arrival 257.3      257.3      0.0
FF     shift ``scan_in[10]``    setup slack   +4,864.5   +4,864.4   0.0
FF     shift ``scan_in[15]``    hold slack    +4.6       +4.6       0.0
FF     shift ``scan_out[13]``   late arrival  250.2      250.3      +0.1
FF     shift ``scan_out[14]``   early arrival 203.0      203.0      0.0
====== ===== ================== ============= ========== ========== ==========

The differences are those of the check's reports, which subtract before
rounding. The hold checks of ``scan_in[15]`` are against ``reg_clk``, which
clocks chain 15, and every other row is against ``clk``. The shift models
were also compared at the ``axi_rdata`` ports of the functional rows, with the
same figures. Neither the block's session nor the read-back has an input
driver, so these input slacks are not those of the port budgets below.

The clock-to-output at ``axi_rvalid`` is the same in both modes. The read-back
times it through the clock tree arcs with the top's derates and 5 fF of load.
The models' own late rising table, at an ideal clock edge and the smallest
load, is the figure that the comparison with release 1.6 reads. It is 2.4 ps
(SS) to 4.3 ps (FF) earlier than release 1.6's.

====== ============= =============== =====================
Corner Read back     Model's table   Release 1.6's table
====== ============= =============== =====================
SS     559.3 ps      499.0 ps        501.4 ps
TT     396.3 ps      354.3 ps        358.3 ps
FF     293.7 ps      273.0 ps        277.3 ps
====== ============= =============== =====================

Each model also states a minimum period for ``clk``, which the SoC's timer
checks against the clock that it applies. It is 952.8 ps at SS, 689.4 ps at TT
and 526.7 ps at FF in both modes (990.3, 709.2 and 538.1 ps in release 1.6),
so at SS the 1 GHz grade meets it by 47.2 ps. For ``reg_clk`` it is 607.8,
415.0 and 300.7 ps.

SPEF and constraints
~~~~~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, so ``rrob.spef`` holds the kit's only
RC and serves every corner. The flow's repair stage extracted it from the
final layout, and its names match ``rrob.v``. It holds 58,484 nets with
112.6 pF of capacitance in all. The sign-off extracted its own parasitics from
the same rules, with 112.6 pF of wire capacitance at every corner (run 77),
since the flow of release 1.7 extracts as the sign-off does. In release 1.6
the SPEF held 105.8 pF and the sign-off read 99.4 pF.

``rrob_func.sdc`` and ``rrob_shift.sdc`` are the committed constraints that the
sign-off reads, with the files that they source merged in place. They still
source the sign-off's clock-arrival procedures, which place each port budget
at the mean clock arrival of the block's registers once the tree is built, and
they take their derates from ``SIGNOFF_CORNER`` or ``SIGNOFF_ROLE`` (slow when
neither is set). They set the driver and loads of the port budgets below. Both
were read on the final layout by the model sessions of their mode.

Checks of the views
~~~~~~~~~~~~~~~~~~~

================================= =============================================
Check                             Result (views of release 1.7)
================================= =============================================
abstract size                     154.224 by 231.390 um, equal to the die
signal pins                       744, each on the layer, edge and shape that
                                  the layout gives it (316 west and 314 east on
                                  M4, 114 north on M5)
supply pins                       VDD and VSS, 14 shapes each, all on M9
obstructions                      M1 to M9 and the threshold layers, SLVT
                                  included, over the whole die
pins of each model                744 in each of the six, the abstract's signal
                                  pins
model against the block           within 2.8 ps at every compared port, SS, TT
                                  and FF, both modes
clock-to-output by corner         shorter at each faster corner in both modes
merged against committed          equal item by item at SS, TT and FF in both
constraints                       modes
================================= =============================================

The constraint comparison reads each file into the timer at each corner on the
hand-off netlist with propagated clocks, writes it back and queries every
clock and port. It passed on the views of release 1.7::

    PASS check-handoff-sdc: the merged SDCs of func, shift at SS, TT, FF match the committed ones item by item (clocks 48, derates 28, port budgets 15660, exceptions 105, design 6, clock queries 72, port queries 71424, timing 36, reading 6)

At the release commit the comparison reads release 1.5's views, which are
also release 1.6's tall views, since release 1.6 kept release 1.5's tall
layout. It passed::

    PASS handoff-compare: outline, pins and pin order equal, constraints equal once the grade is set back to 1g; models, netlist and parasitics reported

================================= =============================================
Release 1.7 against 1.6           Result (views of release 1.7)
================================= =============================================
outline                           equal
pins                              746 in both, each on the same layer, with
                                  the same shape at the same place
pin order in the abstract         equal
obstructions                      differ, since the abstract of release 1.7
                                  also obstructs SLVTN and SLVTP over the die
constraints, func and shift       equal, with no statement set by the grade
SS models                         1,086 tables of another size, the values of
                                  the others changed by 14.4 ps (func) and
                                  14.3 ps (shift) on average
TT models                         730 tables of another size, the others
                                  changed by 12.9 and 12.7 ps on average
FF models                         1,363 tables of another size, the others
                                  changed by 7.1 ps on average in both
netlist                           56,803 cells without fill and taps, against
                                  56,434
parasitics                        58,484 nets and 112.6 pF, against 58,162
                                  nets and 105.8 pF
================================= =============================================

No table is in one release alone. The functional models have 2,897 (FF) to
3,530 (TT) tables in common with release 1.6's, and each shift model 64 more.
The abstract obstructs SLVTN and SLVTP because the layout of release 1.7
holds 1,010 SLVT cells (1.8% of its standard cells, ``make check-vt``), where
release 1.6's held none.

The floorplan places every signal pin where release 1.2 has it
(``flow/pin_places.tcl``), as releases 1.3 to 1.6 did, and the supply pins
are the same M9 straps. A SoC floorplan made for release 1.6 therefore takes
release 1.7 with its routing to the block unchanged. The sign-off does not
compare the layout with release 1.6's, so the pins are held in place by this
comparison, which fails ``make handoff`` on any pin that differs in layer,
shape, place or order. The pin sections of the two final DEFs are also
byte-equal.

Pins
----

The figures here are those of release 1.7's abstract, whose pins equal those
of releases 1.2 to 1.6. ``scripts/pin_order.py`` writes identical pin order
tables, edge by edge, from the final DEFs of releases 1.6 and 1.7.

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
macro columns (y = 19.1 to 212.3 um), with the centres of the ``axi_rdata``
pins between y = 19.5 and 149.5 um and those of ``ret_data`` between 19.5 and
157.7 um. Directions and meanings are given in the Interface of rrob, section
Ports. The supply pins are described under Power.

Clocks
------

Both clocks enter at the north edge, ``clk`` at x = 58.8 um and ``reg_clk`` at
x = 64.6 um. They are asynchronous to each other, and every path between them
inside the block passes a synchronizer or a held register. The register port
works with ``clk`` at any rate from 50 MHz to 1 GHz and ``reg_clk`` at
100 MHz (Interface of rrob, section Clock rates). The block is timed, and its
models written, at 1 GHz, and the same layout is signed off at 900 MHz. In
shift both run at 100 MHz.

=========== ================= ================================ ==========================
Clock       Period            Mean arrival at the registers    Skew (run 77)
                              (SS / TT / FF, run 77)
=========== ================= ================================ ==========================
``clk``     1000 ps (1 GHz),  285 / 212 / 168 ps               46.4 ps (41.2 ps), port
            1111 ps (900 MHz) (304 / 228 / 183 ps)             registers within 13.5 /
                                                               10.6 / 9.4 ps of the
                                                               mean (16.5 / 13.4 /
                                                               12.1 ps)
``reg_clk`` 10 ns             65 / 47 / 36 ps                  port registers within
                              (63 / 45 / 35 ps)                0.6 / 0.6 / 0.6 ps of
                                                               the mean (0.6 / 0.5 /
                                                               0.5 ps)
=========== ================= ================================ ==========================

The figures in brackets are those of release 1.6 (run 55). The skew is the
sign-off's ``clock_skew_ns``, and its clock latency (``clock_latency_ns``) is
the mean ``clk`` arrival at SS, 285.4 ps. The 900 MHz sign-off (run 79) gives
the same arrivals and skews, since the tree does not depend on the period.

The arrivals were measured with a BUFx4 driving each clock pin. The limit on
the port registers' distance from the mean is 5% of the ``clk`` period in the
functional mode, 50.0 ps at 1 GHz and 55.6 ps at 900 MHz. The farthest of them
at SS is ``u_alloc.skid_id[6]`` at 271.9 ps, 13.5 ps ahead of the mean. With an
ideal transition at the pin, the models' clock tree arcs give 236 to 307 ps for
``clk`` at SS, 178 to 227 ps at TT and 144 to 182 ps at FF, and 41 to 49, 31 to
35 and 25 to 28 ps for ``reg_clk``. The SoC's clock tree must clock the
registers that talk to ``rrob`` at the mean arrival, or take the difference out
of the budgets below.

Inside the block, each macro is clocked through its bank's clock gate, fed
from the branch of the tree nearest the macro. The gates are internal to the
block and need nothing from the SoC.

The transition at ``clk`` and ``reg_clk`` must stay within the block's clock
slew limit of 50 ps. The models do not state that limit, since their limits on
those pins at SS are 78.8 and 78.9 ps. The worst clock slew at the registers'
clock pins is 25.0 ps at TT (run 77, 23.7 ps in release 1.6). The nets from the
pins, which the constraints' BUFx4 drives, reach 32.5 ps on ``clk`` and 32.0 ps
on ``reg_clk`` at SS (``make port-slacks``), so the SoC's own drivers decide
those two. On the block's internal clock nets the worst slew at SS is 43.8 ps
with the default delay calculator and 48.6 ps with Arnoldi, at
``clkbuf_leaf_0_u_req_table_u_command_queue__094_/A``, against the limit of
50 ps (41.8 and 43.3 ps in release 1.6, ``make check-clock-slew``)::

    PASS check-clock-slew: worst clock-net slew at SS 43.8 ps (default calculator) and 48.6 ps (Arnoldi), 10774 clock pins checked, limit 50 ps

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
clock arrival of the block's registers at that corner, with a
BUFx4_ASAP7_75t_L driving every input and 5 fF on every output, and every
minimum is 0. The west and east budgets keep their share of the period in each
grade, and the 900 MHz budgets are those of release 1.4.

============== =========== ===== ============ ============
Ports          Clock       Ports Budget at    Budget at
                                 1 GHz        900 MHz
============== =========== ===== ============ ============
west inputs    ``clk``     47    550 ps       610 ps
west outputs   ``clk``     269   500 ps       555 ps
east inputs    ``clk``     268   400 ps       445 ps
east outputs   ``clk``     46    400 ps       445 ps
north inputs   ``reg_clk`` 43    5 ns         5 ns
north outputs  ``reg_clk`` 34    5 ns         5 ns
============== =========== ===== ============ ============

The north groups are the register port. The resets have no budget and are
bounded as described under Resets. In the functional mode ``scan_en`` and
``scan_in`` are held at 0 and ``scan_out`` is not timed, and in shift the scan
ports have 5 ns.

The worst slack at the pins of each group in the functional mode, in ps, is
below. The 1 GHz figures are from ``make port-slacks`` on the views of release
1.7. The 900 MHz figures come from the endpoint slacks of the 900 MHz sign-off
(run 79). For an output group the figure is the worst slack at its pins, and
for an input group the worst slack of an endpoint whose worst path starts at
one of its pins. Read in the same way, run 77 comes within 0.5 ps of ``make
port-slacks`` at 1 GHz (below). Hold does not depend on the period, and run 79
gives the same hold slacks as run 77.

============== ======== ======== ======== ======== ========= =========
Ports          1 GHz    1 GHz    1 GHz    1 GHz    900 MHz   900 MHz
               setup SS hold SS  setup FF hold FF  setup SS  setup FF
============== ======== ======== ======== ======== ========= =========
west inputs    +41.8    +26.2    +204.0   +12.3    +92.4     +254.9
west outputs   +163.4   +96.8    +314.8   +42.9    +219.8    +370.9
east inputs    +73.9    +34.9    +298.6   +8.7     +139.4    +364.5
east outputs   +249.2   +94.0    +400.2   +42.1    +315.6    +466.3
north inputs   +4,821.2 +36.5    +4,897.8 +12.4    +4,821.2  +4,897.8
north outputs  +4,635.8 +138.3   +4,817.8 +62.3    +4,635.8  +4,817.8
============== ======== ======== ======== ======== ========= =========

In release 1.6 the west inputs kept +24.2 ps of setup at SS, the east inputs
+50.2 ps, and the west and east inputs +14.2 ps of hold at FF (run 57).

``make port-slacks`` times ``rrob.v`` with ``rrob.spef`` and
``rrob_func.sdc`` at SS and FF, one corner a session, with the grade's copies
of the kit's Liberty files and the macro's view, and with propagated clocks.
The BUFx4 drivers and 5 fF loads of the merged constraints are kept, as in the
sign-off. It writes ``build/checks/port_slacks/SS.rpt`` and ``FF.rpt`` with
the worst pin of each group and the worst paths in full, and fails on a budget
that is not met, on constraints without a driving cell and on a missing input.
Both corners passed at 1 GHz::

    PASS port-slacks: 6 port groups met at SS with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L
    PASS port-slacks: 6 port groups met at FF with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L

The smallest setup margin is at ``axi_arvalid`` at SS, on its path to
``u_alloc.arready``, and the smallest hold margin at ``ret_data[28]`` at FF,
on its path to ``u_ret_write.return_data[28]``. The worst east input for setup
is ``cmd_ready`` at both corners, on its path to a clock gate of the command
queue. The worst west input for hold is ``axi_arlen[2]`` at SS and
``axi_arid[7]`` at FF. The sign-off at 1 GHz (run 77) names the same 24 pins
and gives slacks within 0.5 ps of these. The mean ``clk`` arrival from the SPEF
is 285.4 ps at SS, the sign-off's figure, since the flow now extracts as the
sign-off does.

The SoC must hold the following at every corner, with the budgets of the grade
that it runs.

* At an input, the SoC's part of the path, from its clock edge through its
  register's clock-to-output and its wires and cells to the pin, takes no more
  than the input budget and no less than 0.
* At an output, the path from the pin to the SoC's capturing register, with
  that register's setup time, takes no more than the output budget, and the
  path less that register's hold time is not negative.
* The block's side already allows for 33 ps of setup and 8 ps of hold
  uncertainty on both clocks.
* A weaker driver or a larger load than above uses up the block's margin and
  must be timed with the models. At 1 GHz the west inputs keep +41.8 ps of
  setup at SS, and the hold margins at the inputs at FF are +12.3 ps at the
  west edge and +8.7 ps at the east edge, both with the BUFx4 drive, so setup
  at SS and hold at FF and TT must be timed with the models.

Power
-----

The supply pins are the block's M9 straps, 14 for each net, 0.64 um wide, and
the straps of each net stand 10.8 um apart. The VSS straps start at x = 5.76 um
and the VDD straps at x = 11.16 um. The VSS straps run from y = 1.04 to
230.32 um and the VDD straps from y = 1.07 to 230.35 um. They are the same
shapes as in releases 1.2 to 1.6. The SoC's grid must join every strap along
its length, as the drop below assumes.

================================ ===================== ===================== =====================
Figure                           Release 1.7, 1 GHz    Release 1.7, 900 MHz  Release 1.6, 1 GHz
                                 (run 77)              (run 79)              (run 55)
================================ ===================== ===================== =====================
power at TT, workload            47.25 mW              45.20 mW              48.44 mW
macros                           30.09 mW (63.7%)      29.62 mW (65.5%)      30.09 mW (62.1%)
combinational cells              8.84 mW               8.04 mW               10.08 mW
sequential cells                 5.25 mW               4.76 mW               4.99 mW
clock network                    3.07 mW               2.77 mW               3.28 mW
internal / switching / leakage   14.11 / 8.06 /        12.80 / 7.32 /        14.62 / 8.76 /
                                 1.07 mW               1.07 mW               1.06 mW
workload                         10,833 ns, 511.8 nJ   11,953 ns, 540.2 nJ   10,833 ns, 524.7 nJ
static IR drop, VDD              0.67% (4.70 mV)       0.61% (4.26 mV)       0.99% (6.92 mV)
static IR drop, VSS              0.64% (4.50 mV)       0.58% (4.09 mV)       0.55% (3.83 mV)
================================ ===================== ===================== =====================

The power is that of the testbench's workload run in the functional mode at the
grade's ``clk``, at TT, with activity from a run without cell delays, so glitch
power is left out. The workload is the same number of cycles at both grades.
The four groups add up to the total. The macro figure holds the
specification's fixed 3 mW for each macro, 24.0 mW for the eight, which no
design change moves. The split into internal, switching and leakage power
covers the rest, 23.25 mW at 1 GHz. Leakage is 1.07 mW, and the macros draw
1.03 mW of it. The SoC's power budget should take the 1 GHz figure where the
block may run at either grade.

Power by unit and group
~~~~~~~~~~~~~~~~~~~~~~~

The table below is printed by ``scripts/power_breakdown.py units`` from the
power of each instance in run 77 and the final netlist of its build (run from
the repository root with ``--signoff build/signoff/rrob_1g --flow build/flow
--limits signoff/rrob_1g.limits.toml``). It places each instance in one group.
The clock group holds every cell all of whose outputs carry a clock, traced
from ``clk`` and ``reg_clk`` through buffers, inverters and the clock pins of
clock gates, so the eight bank gates count as clock in ``u_buffer``. The
sequential group holds the cells that have a flip-flop or latch in Liberty. A
unit's cells start with its name, and the flow's own cells are named by kind.
The generator stops with ``FAIL`` where its sums miss the sign-off's figures,
and here they meet them to 0.00001 mW. Power is in mW, at 1 GHz.

=============================== ====== ===== ========== ============= ===== ===== =========
Unit or kind                    Cells  Macro Sequential Combinational Clock Total Share (%)
=============================== ====== ===== ========== ============= ===== ===== =========
``u_alloc``                     2,720  0     0.577      0.055         0     0.631 1.3
``u_req_table``                 6,086  0     0.223      0.048         0.039 0.310 0.7
``u_ret_write``                 4,942  0     1.34       0.097         0.015 1.45  3.1
``u_head_scan``                 5,680  0     0.322      0.283         0.013 0.618 1.3
``u_buffer``                    6,413  30.09 2.50       1.05          0.025 33.67 71.3
``u_regs``                      3,822  0     0.161      0.013         0.003 0.177 0.4
reset synchronizers             15     0     0.005      0.000         0     0.005 0.0
top level                       5,605  0     0          0.321         0     0.321 0.7
timing repair                   6,746  0     0          1.22          0     1.22  2.6
slew repair                     8,732  0     0          5.17          0     5.17  10.9
hold repair                     1,482  0     0          0.139         0     0.139 0.3
logic remapped by timing repair 1,897  0     0          0.099         0     0.099 0.2
port buffers                    714    0     0          0.342         0     0.342 0.7
clock tree                      961    0     0          0             2.97  2.97  6.3
spare cells                     988    0     0.127      0.001         0     0.128 0.3
taps                            1,829  0     0          0             0     0     0.0
------------------------------- ------ ----- ---------- ------------- ----- ----- ---------
total                           58,632 30.09 5.25       8.84          3.07  47.25 100.0
sign-off figures                       30.09 5.25       8.84          3.07  47.25
=============================== ====== ===== ========== ============= ===== ===== =========

Outside the macros the block draws 17.16 mW at 1 GHz, against 18.35 mW in
release 1.6 (run 55). The same generator on run 79 gives 15.57 mW at 900 MHz,
against 16.65 mW in release 1.6 (run 56). Hold repair adds 1,482 cells and
0.139 mW (3,129 cells and 0.329 mW in release 1.6), timing repair 6,746 cells
and 1.22 mW (5,615 cells and 0.857 mW), and slew repair 8,732 cells and 5.17 mW
(8,568 cells and 6.68 mW). The clock tree holds 961 cells and draws 2.97 mW
(1,009 cells and 3.18 mW).

The trees from the two write-data registers to the macros' data pins hold 1,351
slew repair cells for the west half and 1,280 for the east half, and draw 1.62
and 1.49 mW, 3.11 mW together at 1 GHz and 2.83 mW at 900 MHz
(``scripts/power_breakdown.py trees`` on runs 77 and 79). The single register
of release 1.6 had 2,111 such cells, which drew 5.17 and 4.70 mW (runs 55 and
56). The generator's tables of added cells and of hold cells by endpoint need
timing sessions on the clock tree and global route databases, which were not
run on release 1.7, so they are left out.

Power of the macros
~~~~~~~~~~~~~~~~~~~

The macros draw 30.09 mW at 1 GHz (run 77) and 29.62 mW at 900 MHz (run 79), as
in release 1.6 (30.09 and 29.63 mW, runs 55 and 56). Each macro's clock is
gated by its bank's chip enable, as in release 1.6. The ``fakeram7_64x256``
view charges its clock pin 1.345 pJ on every rising and every falling edge,
whether or not the macro is accessed, so the eight clock pins draw 4.71 mW at
1 GHz where an ungated clock would draw 21.5 mW by the same energy
(``scripts/power_breakdown.py macros`` on run 77). What silicon saves depends
on the real macro's standby clock energy, the energy that its clock draws in
cycles without an access, so that saving is an estimate.

The sign-off's power also leaves the macros' data and address bus pins
(``wd_in`` and ``addr_in``) uncharged. By the view's own energies they add
6.07 mW at 1 GHz and 5.51 mW at 900 MHz (``scripts/power_breakdown.py macros``
on runs 77 and 79), against 12.06 and 10.97 mW in release 1.6, because a write
now reaches the data pins of four macros and not eight. The macro figure is
therefore low by about that amount.

Static drop
~~~~~~~~~~~

The drop was computed at TT with the workload's power and ideal supplies on the
28 M9 pin shapes, and is given as a share of 0.70 V. At 1 GHz the worst VDD
drop lies at ``u_buffer.u_r_queue._3249_`` (77.1, 112.6 um), at the west edge
of the channel between the macro columns, and the worst VSS drop at the clock
driver ``clkbuf_0_u_buffer__02914_`` (87.75, 88.02 um). The write-data trees'
cells, moved off the rails fed from one end, gather just east of the VDD strap
at x = 87.08 um, half-way between two VSS straps, and that move raised the VSS
drop at the workload from 0.51% to 0.64% (record 047). At 900 MHz the worst
points are the same two cells (run 79). In release 1.6 the worst points were
``load_slew107508`` (77.0, 107.7 um) and ``clkbuf_2_1_0_u_ret_write__00259_``
(98.0, 148.0 um). No drop was computed at SS.

The block has no say over the data that it is given, and data that flips every
bit in every cycle draws more than the workload. At most one half's
write-data register loads in a cycle, so the worst case is one half's trees at
one toggle a cycle with the other half's still. With the read path at one
toggle a cycle too, the project's analysis reads 1.53% on VDD and 1.21% on
VSS, both with the west half written (Static drop with the worst-case write
and read data, record 046, on the layout of run 77). With the write data alone
and every other net at 0.11 toggles a cycle it reads 0.65% on VDD and 0.94% on
VSS (record 047, run 76, the same layout). Release 1.6 read 2.01% on VDD with
the write data alone. Record 046 runs the gated clock trees at two transitions
a cycle, which is high for the bank clocks, so its figures are bounds.

The specification limits static drop to 2% of the supply on each rail, and the
drops of the levels of a hierarchy add. The SoC's grid must therefore keep its
own drop from the bumps to the block's pins within what is left of the SoC's
budget, provided every strap is joined along its length, and the integrator
shares that out among the SoC's levels. If the SoC holds 2% on each rail from
bump to cell, the following is left for its grid between the bumps and the
block's M9 pins at 1 GHz.

=============================== ============= ============= =================
Data                            Block's drop, Share of the  Left to the SoC,
                                VDD / VSS     2% budget     VDD / VSS
=============================== ============= ============= =================
workload (run 77)               0.67 / 0.64%  34 / 32%      1.33% (9.3 mV) /
                                                            1.36% (9.5 mV)
worst-case write and read data  1.53 / 1.21%  77 / 61%      0.47% (3.3 mV) /
(record 046)                                                0.79% (5.5 mV)
worst-case write data alone     0.65 / 0.94%  33 / 47%      1.35% (9.5 mV) /
(record 047)                                                1.06% (7.4 mV)
release 1.6, workload (run 55)  0.99 / 0.55%  49 / 27%      1.01% (7.1 mV) /
                                                            1.45% (10.2 mV)
=============================== ============= ============= =================

An SoC whose traffic can flip the write or read data in every cycle, as LPDDR5
training with checkerboards does, should take the row of record 046. At
900 MHz the block's drop at the workload is lower (run 79), so the 1 GHz
shares hold for both grades.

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

The signal wire is 623,439 um with 631,752 vias, all of it on M2 to M7 (run 77,
564,953 um and 589,755 vias in release 1.6). The sign-off found no signal above
M7 and no supply above M9. The abstract obstructs M1 to M9 over the whole die,
so SoC signals must go round the block.

======== ============ ======
Layer    Wire (um)    Share
======== ============ ======
M2       71,669       11.5%
M3       139,644      22.4%
M4       120,879      19.4%
M5       125,771      20.2%
M6       89,723       14.4%
M7       75,755       12.2%
M1, M8,  0
M9
======== ============ ======

Scan
----

``scan_en`` = 1 selects scan shift, at 100 MHz on both clocks, and in
functional use it must be 0. The SRAMs are not enabled while it is 1. There
are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every scan flip-flop
has only an inverting output, and every chain also passes inverters, so a
chain inverts when its flip-flops and inverters add up to an odd number. The
synchronizer flip-flops are on no chain.

===== =========== ======== ========== =======
Chain Clock       Length   Inverters  Inverts
===== =========== ======== ========== =======
0     ``clk``     567      14         yes
1     ``clk``     567      36         yes
2     ``clk``     567      88         yes
3     ``clk``     567      76         yes
4     ``clk``     568      66         no
5     ``clk``     567      82         yes
6     ``clk``     567      86         yes
7     ``clk``     567      72         yes
8     ``clk``     567      264        yes
9     ``clk``     568      112        no
10    ``clk``     567      96         yes
11    ``clk``     567      100        yes
12    ``clk``     567      114        yes
13    ``clk``     567      190        yes
14    ``clk``     568      76         no
15    ``reg_clk`` 54       10         no
===== =========== ======== ========== =======

The chains hold 8,562 flip-flops, 104 of them the spare flip-flops (plan of
rrob, section Spare cells), against 8,305 in release 1.6. The scan shift check
traced the chains of the final netlist, counting the inverters on each
chain's path, then shifted a pattern through all 16 of them in 824 shift
cycles and measured these lengths and inversions (``make check-scan`` in the
clone of the release commit)::

    PASS check-scan: 16 chains flushed, 8562 flip-flops, lengths 54 to 568, 824 shift cycles

Test patterns must be generated for these inversions. The flow's chain report
(``build/flow/place/scan_chains.rpt``) names the first and last flip-flop of
each chain. No spare starts or ends a chain.

Spare cells
-----------

The block carries 988 spare cells for fixes made in metal alone, in 26 clusters
of 38 placed as in release 1.6 (the flow's spare site report of run 77's
build). Every point of the cell rows lies within 24.0 um of a cluster, by
``make check-spares`` in the clone of the release commit::

    PASS check-spares: 988 spares in 26 clusters, inputs tied, outputs open, flip-flops on the scan chains, every cell row within 24.0 um of a cluster

Each cluster holds six inverters, two buffers, four NAND2, four NOR2, two each
of AOI21, OAI21, AOI22 and OAI22, four AO22 (the kit's stand-in for a
multiplexer), an XOR2, four scan flip-flops and a clock gate, with three low
ties and a high tie. The plan of rrob, section Spare cells, gives the kinds,
counts and places. The spares have no function, but the spare flip-flops are on
the scan chains and clocked by ``clk``, so they appear in the chain lengths
above and in the clock tree's load. They appear in ``rrob.v`` and ``rrob.def``
under names that start with ``spare_``.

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
``clk`` tree, built and signed off with the rest, and its ``SE``, ``SI`` and
``QN`` are on its chain, so a fix wires only ``D`` and adds its loads to
``QN``, and the new register is tested and flushed with the chain. No fix has
yet wired a spare flip-flop into logic while it stays on its chain. The spare
clock gate's ``CLK`` is tied low like its other inputs, so a fix that gates
registers joins it to their clock leaf and its ``GCLK`` to their clock pins,
which moves those clock pins.

The sign-off run of a fix compares the layout with the release's final DEF
under ``[frozen]``, which keeps the ports, pins, outline, placement, base
layers and clock tree and lists the metal layers that the fix leaves as they
were. Release 1.2 was such a fix, and its configuration stays at commit
68b3517::

    [frozen]
    start = "build/flow/final/rrob.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
    layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]

None of these items compares connections, so the spares that the fix takes
need no except entry. A gating fix changes the clock tree's sinks, and the
registers that it gates are then listed under except. The fix's stage writes
the spares that it took, and ``make check-spares`` reads that list
(``CHECK_SPARES_USED``). It fails on a listed spare that is still tied or
open, and on any other spare that is not. Release 1.7 uses no spare.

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
by layer. On the final DEF of release 1.7, 95.9% of the 12,653 um of trunk
wire lay on M5 to M7 (7.8% on M5, 41.9% on M6 and 46.2% on M7), against a
target of 90% (95.6% of 11,894 um in release 1.6)::

    PASS check-trunk: 95.9% of 12652.5 um of clock trunk wire on M5 to M7, target 90% or more

Limits of the hand-off
----------------------

* The block is signed off at its own level only. It has not been timed flat
  with the SoC, and the models have not been timed in the SoC.
* The kit has no antenna rules, so no antenna check was run, and the abstract
  gives its pins no antenna values.
* The sign-off's DRC ran the kit's deck on the GDS with the macros as black
  boxes, on 77 of the die's 384 windows (run 77), and 77,063 markers in 20
  rules that the kit's stock blocks also break were not judged. No DRC of
  further seeds on the release 1.7 layout is recorded yet, so the other 307
  windows are unchecked on it.
* The paths through the SRAMs rest on the macro's typical-only view in every
  model, the TT models included.
* The power of the macros is the fakeram view's, with the bus pins
  uncharged, and the saving of the gated macro clocks is an estimate (Power
  of the macros).
* The worst-case drop comes from the project's own analysis (records 046 and
  047), which the sign-off does not repeat, and rests on the static grid
  alone. The dynamic drop was not analysed (Static drop).
* The SoC's extraction of the block's nets was not compared with the block's
  own.
* The port slacks in shift were not measured by edge group on release 1.7,
  and the 900 MHz port slacks come from the sign-off alone (Port budgets).
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins with the macros as black boxes, and extracted no device.
* The kit has no layout for ``fakeram7_64x256``, so its eight instances are
  empty cells in ``rrob.gds``.
