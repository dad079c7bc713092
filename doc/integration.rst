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

This page describes the tall layout and views of commit f9a9001, made after
release 1.7. They are not a release. Their RTL is that of release 1.7 with a
head scan that keeps copies of the two requests behind each queue's head, so
that a one-beat head is granted in the cycle after a retirement (plan of rrob,
section Head scan). The flow puts at most two macro clock gates on a net of
the clock tree, runs a clock round at the start of the ECO stage and repairs
setup there to +22 ps. The shift constraints leave ``scan_en`` free and time
it against both clocks (Scan). The ports, register map, outline, pins, pin
order, macro places, power grid, supply pins, corner, derates, uncertainties,
port budgets and functional constraints are those of release 1.7. The
workload at TT draws 47.32 mW at 1 GHz against 47.25 mW in release 1.7, and
the standard cells cover 8,241 um2 against 8,154 um2 (Power, below).

Every pin is placed where release 1.7 has it, on the same layer and with the
same shape, so the SoC's routing to the block stays as it is (Checks of the
views, Pins). ``CTRL`` still resets to 0x0000_0002 (Boot sequence, below), and
the spare cells are placed and stitched into the scan chains as in release 1.7
(Spare cells, below). The timing models, netlist and parasitics come from the
new layout, so the SoC must be timed again with them, at either grade.

Figures that name run 91 come from the sign-off of this layout at 1 GHz with
``--record``, which passed with 28 checks passed and the rest not applicable.
Run 93 signed off the same layout at 900 MHz with ``--record`` and passed in
the same way. Run 90 built the layout, and the figures of the project's own
checks (scan, spares, threshold voltage, clock trunk, clock-net slew and the
drop with the worst-case data) come from its checks on it. Figures of the
views come from ``make handoff`` and ``make port-slacks`` and the checks that
they name, run on run 90's layout (run 94). The views' netlist and parasitics
are byte-equal to run 90's final ones, and runs 91 and 93 signed off run 90's
final DEF. Figures of release 1.7, in brackets where they help, are those of
its tall layout's sign-off (run 77, and run 79 at 900 MHz) and of its views and
checks (run 82).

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

``make handoff`` writes the views into ``build/handoff/`` from the final
database, and first rebuilds whatever of the layout is out of date. It then
reads the abstract and the six timing models back in OpenROAD, one session for
each mode, and compares the merged constraint files with the committed ones in
the timer. Last, it compares the views with release 1.6's
(``scripts/handoff_compare.py``), which ``make release-1.6`` builds from
commit cf37233 into ``build/release-1.6`` when they are missing. The outline,
the pins, their order in the abstract and the constraints must be equal. Both
releases are of the 1 GHz grade, so no statement is set back. The models, the
netlist and the parasitics come from a new layout, so their differences are
reported and not judged. On the views of this page that last step was not run
(Checks of the views).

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

The shift models are timed with both clocks at 100 MHz and ``scan_en`` free,
with its 5 ns budget against ``clk`` and against ``reg_clk``. They hold the
setup and hold checks of ``scan_en`` against both clocks, which cover its
paths to the scan enables of the flip-flops and to the test enables of the
clock gates (Scan), and the SoC must time ``scan_en`` into the block in shift
with them. In the functional models ``scan_en`` and ``scan_in`` are held at 0
and have no arcs. The model writer leaves out the exceptions given with
``-through`` or ``-to``, among them the shift period bounds on the paths of
``scan_en`` into the other clock's flip-flops. ``scan_out`` therefore has
clock-to-output arcs in the functional models that the functional constraints
do not time, and ``rst_n`` and ``reg_rst_n`` have setup checks against their
clocks in place of the block's bound of one ``clk`` period on the reset
paths.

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
``scan_in`` and ``scan_out``. The models gave the block's slacks and arrivals
within 2.7 ps (2.8 ps in release 1.7, run 82).

====== ===== ================== ============= ========== ========== ==========
Corner Mode  Port               Figure (ps)   Block      Model      Difference
====== ===== ================== ============= ========== ========== ==========
SS     func  ``ret_data[63]``   setup slack   +336.0     +336.0     0.0
SS     func  ``ret_data[17]``   hold slack    +15.9      +15.9      0.0
SS     func  ``axi_rdata[61]``  late arrival  629.2      631.9      +2.7
SS     func  ``axi_rdata[32]``  early arrival 372.5      372.4      -0.1
TT     func  ``ret_data[207]``  setup slack   +415.3     +415.3     0.0
TT     func  ``ret_data[17]``   hold slack    +6.3       +6.3       0.0
TT     func  ``axi_rdata[47]``  late arrival  451.1      453.5      +2.3
TT     func  ``axi_rdata[32]``  early arrival 272.3      272.3      0.0
FF     func  ``ret_data[143]``  setup slack   +462.0     +462.0     0.0
FF     func  ``ret_data[17]``   hold slack    +4.3       +4.3       0.0
FF     func  ``axi_rdata[47]``  late arrival  341.0      341.4      +0.5
FF     func  ``axi_rdata[32]``  early arrival 215.7      215.7      0.0
SS     shift ``scan_in[2]``     setup slack   +4,729.4   +4,729.4   0.0
SS     shift ``scan_in[15]``    hold slack    +20.2      +20.2      0.0
SS     shift ``scan_out[0]``    late arrival  499.7      501.9      +2.2
SS     shift ``scan_out[12]``   early arrival 389.2      388.9      -0.3
TT     shift ``scan_in[2]``     setup slack   +4,810.6   +4,810.6   0.0
TT     shift ``scan_in[15]``    hold slack    +8.2       +8.2       0.0
TT     shift ``scan_out[0]``    late arrival  358.8      360.6      +1.8
TT     shift ``scan_out[12]``   early arrival 284.7      284.6      -0.2
FF     shift ``scan_in[2]``     setup slack   +4,859.5   +4,859.5   0.0
FF     shift ``scan_in[15]``    hold slack    +1.8       +1.8       0.0
FF     shift ``scan_out[1]``    late arrival  267.8      268.2      +0.4
FF     shift ``scan_out[4]``    early arrival 229.8      229.8      0.0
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
load, is the figure that the comparison between releases reads. It is 24.9 ps
(SS) to 19.1 ps (FF) later than release 1.7's.

====== ============= =============== =====================
Corner Read back     Model's table   Release 1.7's table
====== ============= =============== =====================
SS     590.4 ps      523.9 ps        499.0 ps
TT     422.1 ps      376.0 ps        354.3 ps
FF     314.8 ps      292.1 ps        273.0 ps
====== ============= =============== =====================

Each model also states a minimum period for ``clk``, which the SoC's timer
checks against the clock that it applies. It is 974.5 ps at SS, 721.1 ps at TT
and 563.0 ps at FF in both modes (952.8, 689.4 and 526.7 ps in release 1.7),
so at SS the 1 GHz grade meets it by 25.5 ps. For ``reg_clk`` it is 700.6,
477.1 and 342.6 ps.

SPEF and constraints
~~~~~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, so ``rrob.spef`` holds the kit's only
RC and serves every corner. The flow's repair stage extracted it from the
final layout, and its names match ``rrob.v``. It holds 59,119 nets with
112.9 pF of capacitance in all. The sign-off extracted its own parasitics from
the same rules, with 112.9 pF of wire capacitance at every corner (run 91),
since the flow extracts as the sign-off does. In release 1.7 both read
112.6 pF.

``rrob_func.sdc`` and ``rrob_shift.sdc`` are the committed constraints that the
sign-off reads, with the files that they source merged in place. They still
source the sign-off's clock-arrival procedures, which place each port budget
at the mean clock arrival of the block's registers once the tree is built, and
they take their derates from ``SIGNOFF_CORNER`` or ``SIGNOFF_ROLE`` (slow when
neither is set). They set the driver and loads of the port budgets below.
``rrob_shift.sdc`` also gives ``scan_en`` its ``reg_clk`` budget and bounds
its paths into the other clock's flip-flops by the shift period (Scan). Both
were read on the final layout by the model sessions of their mode.

Checks of the views
~~~~~~~~~~~~~~~~~~~

================================= =============================================
Check                             Result (views of commit f9a9001, run 94)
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
model against the block           within 2.7 ps at every compared port, SS, TT
                                  and FF, both modes
clock-to-output by corner         shorter at each faster corner in both modes
merged against committed          equal item by item at SS, TT and FF in both
constraints                       modes
against release 1.6's views       not run (below)
================================= =============================================

The constraint comparison reads each file into the timer at each corner on the
hand-off netlist with propagated clocks, writes it back and queries every
clock and port. It passed on these views::

    PASS check-handoff-sdc: the merged SDCs of func, shift at SS, TT, FF match the committed ones item by item (clocks 48, derates 28, port budgets 15666, exceptions 108, design 6, clock queries 72, port queries 71424, timing 36, reading 6)

The comparison with release 1.6's views was not run. Release 1.6's build is
not on the machine that made these views, and building it would build that
release's layouts again, so the step stopped at reading the older views and
``make handoff`` ended with an error once every view had been written, read
back and checked::

    FAIL handoff-compare: cannot read the views: [Errno 2] No such file or directory: 'build/release-1.6/build/handoff/rrob.lef'

No figure of the models, netlist or parasitics against an earlier release is
therefore given. Had the comparison run, it would also have found the shift
constraints unequal, because those of release 1.6 hold ``scan_en`` at 1 in
shift. The abstract obstructs SLVTN and SLVTP because the layout holds 1,142
SLVT cells (2.0% of its standard cells, ``make check-vt``).

The floorplan places every signal pin where release 1.2 has it
(``flow/pin_places.tcl``), as releases 1.3 to 1.7 did, and the supply pins
are the same M9 straps. A SoC floorplan made for release 1.7 therefore takes
these views with its routing to the block unchanged. The sign-off does not
compare the layout with an earlier release's, so in place of the comparison
the pins rest on the following.

============================== ================================================
Evidence                       Result
============================== ================================================
abstract against               the 744 signal pins of ``rrob.lef`` equal the
``flow/pin_places.tcl``        744 places of that file pin by pin in name,
                               layer, shape and place, and so do those of the
                               final DEF of run 90
read-back of the views         the abstract's pins agree with the layout and
                               with each of the six models
``scripts/pin_order.py``       writes each edge's order from the final DEF of
                               run 90 (114 north on M5 and 316 west and 314
                               east on M4), which follows from the places
sign-off placement and macros  pass in runs 91 and 93: every cell and macro
                               placed inside the die and legal, the macros on
                               the manufacturing grid, without overlaps and
                               equal to the LEF that the layout was made with
============================== ================================================

The macros stand at the places that ``flow/outline_tall.tcl`` gives them, and
the supply pins are the straps that ``flow/pdn.tcl`` draws. Neither file has
changed since release 1.7.

Pins
----

The figures here are those of the abstract of these views, whose pins equal
``flow/pin_places.tcl`` and therefore those of releases 1.2 to 1.7.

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
Clock       Period            Mean arrival at the registers    Skew (run 91)
                              (SS / TT / FF, run 91)
=========== ================= ================================ ==========================
``clk``     1000 ps (1 GHz),  309 / 232 / 185 ps               38.7 ps (46.4 ps), port
            1111 ps (900 MHz) (285 / 212 / 168 ps)             registers within 17.1 /
                                                               13.5 / 11.9 ps of the
                                                               mean (13.5 / 10.6 /
                                                               9.4 ps)
``reg_clk`` 10 ns             64 / 46 / 35 ps                  port registers within
                              (65 / 47 / 36 ps)                0.5 / 0.4 / 0.4 ps of
                                                               the mean (0.6 / 0.6 /
                                                               0.6 ps)
=========== ================= ================================ ==========================

The figures in brackets are those of release 1.7 (run 77). The skew is the
sign-off's ``clock_skew_ns``, and its clock latency (``clock_latency_ns``) is
the mean ``clk`` arrival at SS, 309.4 ps. The 900 MHz sign-off (run 93) gives
the same arrivals and skews, since the tree does not depend on the period.

The arrivals were measured with a BUFx4 driving each clock pin. The limit on
the port registers' distance from the mean is 5% of the ``clk`` period in the
functional mode, 50.0 ps at 1 GHz and 55.6 ps at 900 MHz. The farthest of them
at SS is ``u_buffer.u_r_queue.out_data[101]`` at 326.5 ps, 17.1 ps behind the
mean. With an ideal transition at the pin, the rising tables of the models'
clock tree arcs give 261 to 315 ps for ``clk`` at SS, 198 to 237 ps at TT and
162 to 195 ps at FF, and 40 to 43, 30 to 32 and 24 to 26 ps for ``reg_clk``.
The SoC's clock tree must clock the registers that talk to ``rrob`` at the mean
arrival, or take the difference out of the budgets below.

Inside the block, each macro is clocked through its bank's clock gate, fed
from the branch of the tree nearest the macro, and no net of the tree feeds
more than two of these gates. The gates are internal to the block and need
nothing from the SoC.

The transition at ``clk`` and ``reg_clk`` must stay within the block's clock
slew limit of 50 ps. The models do not state that limit, since their limits on
those pins at SS are 79.3 and 78.8 ps. The worst clock slew at the registers'
clock pins is 25.7 ps at TT (run 91, 25.0 ps in release 1.7). The nets from the
pins, which the constraints' BUFx4 drives, reach 30.3 ps on ``clk`` and 32.5 ps
on ``reg_clk`` at SS (``make port-slacks``), so the SoC's own drivers decide
those two. On the block's internal clock nets the worst slew at SS is 44.8 ps
with the default delay calculator and 47.6 ps with Arnoldi, at
``clkbuf_2_1__f_u_ret_write__00259_/A``, against the limit of 50 ps (43.8 and
48.6 ps in release 1.7, ``make check-clock-slew``)::

    PASS check-clock-slew: worst clock-net slew at SS 44.8 ps (default calculator) and 47.6 ps (Arnoldi), 11089 clock pins checked, limit 50 ps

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
``scan_in`` are held at 0 and ``scan_out`` is not timed. In shift the scan
ports have 5 ns, and ``scan_en`` has its 5 ns against both ``clk`` and
``reg_clk`` (Scan).

The worst slack at the pins of each group in the functional mode, in ps, is
below. The 1 GHz figures are from ``make port-slacks`` on the views (run 94).
The 900 MHz figures come from the endpoint slacks of the 900 MHz sign-off
(run 93). For an output group the figure is the worst slack at its pins, and
for an input group the worst slack of an endpoint whose worst path starts at
one of its pins. Read in the same way, run 91 comes within 1.9 ps of
``make port-slacks`` at 1 GHz (below). Hold does not depend on the period, and
run 93 gives the same hold slacks as run 91.

============== ======== ======== ======== ======== ========= =========
Ports          1 GHz    1 GHz    1 GHz    1 GHz    900 MHz   900 MHz
               setup SS hold SS  setup FF hold FF  setup SS  setup FF
============== ======== ======== ======== ======== ========= =========
west inputs    +22.7    +32.0    +202.2   +14.4    +71.9     +253.0
west outputs   +153.5   +101.2   +313.8   +44.2    +211.3    +370.0
east inputs    +78.2    +30.8    +306.9   +11.8    +142.4    +372.7
east outputs   +250.6   +106.7   +413.0   +45.6    +318.4    +479.2
north inputs   +4,813.3 +42.1    +4,893.4 +15.6    +4,813.3  +4,893.3
north outputs  +4,590.7 +140.0   +4,796.5 +63.3    +4,590.7  +4,796.5
============== ======== ======== ======== ======== ========= =========

In release 1.7 the west inputs kept +41.8 ps of setup at SS and the east
inputs +73.9 ps, and the west and east inputs kept +12.3 and +8.7 ps of hold
at FF (run 82).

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

The smallest setup margin is at ``axi_rready`` at SS, on its path to
``u_buffer.u_r_queue.stored[2]`` (at FF to a clock gate of the R queue), and
the smallest hold margin at ``ret_data[17]`` at FF, on its path to
``u_ret_write.return_data[17]``. The worst east input for setup is
``cmd_ready`` at both corners, on its path to a clock gate of the command
queue. The worst west input for hold is ``axi_arid[4]`` at both corners. The
sign-off at 1 GHz (run 91) names the same 24 pins and gives slacks within 1.9
ps of these. The mean ``clk`` arrival from the SPEF is 309.4 ps at SS, the
sign-off's figure, since the flow extracts as the sign-off does.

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
  must be timed with the models. At 1 GHz the west inputs keep +22.7 ps of
  setup at SS, and the hold margins at the inputs at FF are +14.4 ps at the
  west edge and +11.8 ps at the east edge, both with the BUFx4 drive, so setup
  at SS and hold at FF and TT must be timed with the models.

Power
-----

The supply pins are the block's M9 straps, 14 for each net, 0.64 um wide, and
the straps of each net stand 10.8 um apart. The VSS straps start at x = 5.76 um
and the VDD straps at x = 11.16 um. The VSS straps run from y = 1.04 to
230.32 um and the VDD straps from y = 1.07 to 230.35 um. They are the same
shapes as in releases 1.2 to 1.7. The SoC's grid must join every strap along
its length, as the drop below assumes.

================================ ===================== ===================== =====================
Figure                           This layout, 1 GHz    This layout, 900 MHz  Release 1.7, 1 GHz
                                 (run 91)              (run 93)              (run 77)
================================ ===================== ===================== =====================
power at TT, workload            47.32 mW              45.27 mW              47.25 mW
macros                           30.09 mW (63.6%)      29.63 mW (65.4%)      30.09 mW (63.7%)
combinational cells              8.72 mW               7.93 mW               8.84 mW
sequential cells                 5.33 mW               4.83 mW               5.25 mW
clock network                    3.19 mW               2.88 mW               3.07 mW
internal / switching / leakage   14.18 / 8.07 /        12.86 / 7.33 /        14.11 / 8.06 /
                                 1.08 mW               1.07 mW               1.07 mW
workload                         10,833 ns, 512.7 nJ   11,953 ns, 541.1 nJ   10,833 ns, 511.8 nJ
static IR drop, VDD              0.79% (5.50 mV)       0.71% (4.96 mV)       0.67% (4.70 mV)
static IR drop, VSS              0.48% (3.38 mV)       0.44% (3.08 mV)       0.64% (4.50 mV)
================================ ===================== ===================== =====================

The power is that of the testbench's workload run in the functional mode at the
grade's ``clk``, at TT, with activity from a run without cell delays, so glitch
power is left out. The workload is the same number of cycles at both grades.
The four groups add up to the total. The macro figure holds the
specification's fixed 3 mW for each macro, 24.0 mW for the eight, which no
design change moves. The split into internal, switching and leakage power
covers the rest, 23.32 mW at 1 GHz. Leakage is 1.08 mW, and the macros draw
1.03 mW of it. The SoC's power budget should take the 1 GHz figure where the
block may run at either grade.

Power by unit and group
~~~~~~~~~~~~~~~~~~~~~~~

The table of power by unit and group (``scripts/power_breakdown.py units``) is
not given for this layout. The generator places every instance in a unit or a
kind of flow cell by its name, and it stops at the two buffers that the ECO
stage's clock round added (``eco_clock_0133647`` and ``eco_clock_1133648``),
whose names match no kind::

    FAIL power-breakdown: eco_clock_0133647 has a name of no known kind

By the sign-off's totals the block draws 17.23 mW outside the macros at
1 GHz (run 91), against 17.16 mW in release 1.7 (run 77), and 15.64 mW at
900 MHz (run 93), against 15.57 mW (run 79). Counted by the generator's name
patterns in the final netlist of run 90, hold repair added 2,188 cells (1,482
in release 1.7), timing repair 5,751 (6,746) and slew repair 9,025 (8,732),
and the clock tree holds 953 cells (961) besides the clock round's two.

The trees from the two write-data registers to the macros' data pins hold 1,379
slew repair cells for the west half and 1,263 for the east half, and those
cells draw 1.55 and 1.45 mW, 3.00 mW together at 1 GHz and 2.73 mW at 900 MHz
(``scripts/power_breakdown.py trees`` on runs 91 and 93). In release 1.7 they
held 1,351 and 1,280 cells, which drew 3.11 mW together at 1 GHz and 2.83 mW at
900 MHz (runs 77 and 79). The generator's tables of added cells and of hold
cells by endpoint need timing sessions on the clock tree and global route
databases, which were not run on this layout, so they are left out.

Power of the macros
~~~~~~~~~~~~~~~~~~~

The macros draw 30.09 mW at 1 GHz (run 91) and 29.63 mW at 900 MHz (run 93), as
in release 1.7 (30.09 and 29.62 mW, runs 77 and 79). Each macro's clock is
gated by its bank's chip enable. The ``fakeram7_64x256`` view charges its
clock pin 1.345 pJ on every rising and every falling edge, whether or not the
macro is accessed, so the eight clock pins draw 4.71 mW at 1 GHz where an
ungated clock would draw 21.5 mW by the same energy
(``scripts/power_breakdown.py macros`` on run 91). What silicon saves depends
on the real macro's standby clock energy, the energy that its clock draws in
cycles without an access, so that saving is an estimate.

The sign-off's power also leaves the macros' data and address bus pins
(``wd_in`` and ``addr_in``) uncharged. By the view's own energies they add
6.06 mW at 1 GHz and 5.51 mW at 900 MHz (``scripts/power_breakdown.py macros``
on runs 91 and 93), against 6.07 and 5.51 mW in release 1.7. The macro figure
is therefore low by about that amount.

Static drop
~~~~~~~~~~~

The drop was computed at TT with the workload's power and ideal supplies on the
28 M9 pin shapes, and is given as a share of 0.70 V. At 1 GHz the worst VDD
drop lies at the port buffer ``output105907`` (1.22, 76.95 um) at the west
edge, and the worst VSS drop at the clock buffer
``clkbuf_leaf_2_u_buffer__02914_`` (87.10, 112.86 um). At 900 MHz the worst
points are the same two cells (run 93). In release 1.7 they were
``u_buffer.u_r_queue._3249_`` (77.1, 112.6 um) and the clock driver
``clkbuf_0_u_buffer__02914_`` (87.75, 88.02 um). No drop was computed at SS.

The block has no say over the data that it is given, and data that flips every
bit in every cycle draws more than the workload. At most one half's
write-data register loads in a cycle, so the worst case is one half's trees at
one toggle a cycle with the other half's still. With the read path at one
toggle a cycle too and every other net at 0.11, ``make check-drop-data`` (the
analysis of Static drop with the worst-case write and read data, record 046)
reads 1.45% on VDD and 1.11% on VSS, both with the west half written (run 90),
against 1.53% and 1.21% on release 1.7's layout. The case with the write data
alone (record 047), which read 0.65% on VDD and 0.94% on VSS on release 1.7's
layout, was not run on this one. The analysis runs the gated clock trees at two
transitions a cycle, which is high for the bank clocks, so its figures are
bounds::

    PASS check-drop-data: worst 1.45% against the limit of 2.0%, aim of 1.6% met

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
workload (run 91)               0.79 / 0.48%  39 / 24%      1.21% (8.5 mV) /
                                                            1.52% (10.6 mV)
worst-case write and read data  1.45 / 1.11%  73 / 56%      0.55% (3.8 mV) /
(run 90)                                                    0.89% (6.2 mV)
release 1.7, workload (run 77)  0.67 / 0.64%  34 / 32%      1.33% (9.3 mV) /
                                                            1.36% (9.5 mV)
=============================== ============= ============= =================

An SoC whose traffic can flip the write or read data in every cycle, as LPDDR5
training with checkerboards does, should take the row of the worst-case data.
At 900 MHz the block's drop at the workload is lower (run 93), so the 1 GHz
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

The signal wire is 628,572 um with 638,280 vias, all of it on M2 to M7 (run 91,
623,439 um and 631,752 vias in release 1.7). The sign-off found no signal above
M7 and no supply above M9. The abstract obstructs M1 to M9 over the whole die,
so SoC signals must go round the block.

======== ============ ======
Layer    Wire (um)    Share
======== ============ ======
M2       74,428       11.8%
M3       143,442      22.8%
M4       120,336      19.1%
M5       124,516      19.8%
M6       88,536       14.1%
M7       77,313       12.3%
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
0     ``clk``     584      34         no
1     ``clk``     585      58         yes
2     ``clk``     585      84         yes
3     ``clk``     584      90         no
4     ``clk``     585      66         yes
5     ``clk``     585      74         yes
6     ``clk``     585      54         yes
7     ``clk``     584      104        no
8     ``clk``     585      198        yes
9     ``clk``     585      72         yes
10    ``clk``     585      60         yes
11    ``clk``     584      54         no
12    ``clk``     585      58         yes
13    ``clk``     585      202        yes
14    ``clk``     585      106        yes
15    ``reg_clk`` 54       4          no
===== =========== ======== ========== =======

The chains hold 8,825 flip-flops, 104 of them the spare flip-flops (plan of
rrob, section Spare cells), against 8,562 in release 1.7. The scan shift check
traced the chains of the final netlist, counting the inverters on each
chain's path, then shifted a pattern through all 16 of them in 841 shift
cycles and measured these lengths and inversions (``make check-scan`` in run
90)::

    PASS check-scan: 16 chains flushed, 8825 flip-flops, lengths 54 to 585, 841 shift cycles

Test patterns must be generated for these inversions. The flow's chain report
(``build/flow/place/scan_chains.rpt``) names the first and last flip-flop of
each chain. No spare starts or ends a chain.

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

In shift ``scan_en`` is free and has its 5 ns budget against both clocks:
against ``clk`` for the scan flip-flops of chains 0 to 14, the test enables of
the clock gates and the chip enables of the macros, and against ``reg_clk`` for
the 54 scan flip-flops of chain 15. Its paths from one clock's budget into the
other clock's flip-flops are bounded by the shift period, 10 ns
(``set_max_delay`` from ``scan_en`` in the shift constraints), because the
tester gives ``scan_en`` a whole shift period before the next edge of either
clock. The shift models hold its setup and hold checks against both clocks, and
the SoC must time ``scan_en`` into the block in shift with them. In the
functional mode it is held at 0 and the models have no arcs on it.

The sign-off's worst slacks of ``scan_en`` in shift, in ps, with the budgets
above:

=============================== ===== ========== ======== ========
Endpoints                       Pins  Setup SS   Hold SS  Hold FF
=============================== ===== ========== ======== ========
scan enables, ``clk`` chains    8,771 +4,271.6   +14.3    +11.4
scan enables, chain 15          54    +4,442.1   +28.4    +16.1
test enables of the clock gates 166   +4,189.2   +235.5   +129.3
=============================== ===== ========== ======== ========

The figures are those of run 91. The grade does not change the shift mode's
clocks, and run 93 gives the same.

Spare cells
-----------

The block carries 988 spare cells for fixes made in metal alone, in 26 clusters
of 38 (the flow's spare site report of run 90's build). The flow's floorplan
and spare steps are those of release 1.7, so the clusters stand where they did
in that release. Every point of the cell rows lies within 24.0 um of a
cluster, by ``make check-spares`` in run 90::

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
open, and on any other spare that is not. These layouts use no spare.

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
by layer. On the final DEF of run 90, 95.5% of the 12,562 um of trunk wire lay
on M5 to M7 (10.5% on M5, 40.2% on M6 and 44.8% on M7), against a target of
90% (95.9% of 12,653 um in release 1.7)::

    PASS check-trunk: 95.5% of 12561.5 um of clock trunk wire on M5 to M7, target 90% or more

Limits of the hand-off
----------------------

* The block is signed off at its own level only. It has not been timed flat
  with the SoC, and the models have not been timed in the SoC.
* The kit has no antenna rules, so no antenna check was run, and the abstract
  gives its pins no antenna values.
* The sign-off's DRC ran the kit's deck on the GDS with the macros as black
  boxes, on 77 of the die's 384 windows (run 91), and 78,878 markers in 21
  rules that the kit's stock blocks also break were not judged. No DRC of
  further seeds on this layout is recorded, so the other 307 windows are
  unchecked on it.
* The views were not compared with release 1.6's or 1.7's views (Checks of the
  views). The pins rest on the abstract's agreement with
  ``flow/pin_places.tcl``.
* The paths through the SRAMs rest on the macro's typical-only view in every
  model, the TT models included.
* The power of the macros is the fakeram view's, with the bus pins
  uncharged, and the saving of the gated macro clocks is an estimate (Power
  of the macros).
* The table of power by unit and group could not be made for this layout
  (Power by unit and group).
* The worst-case drop comes from the project's own analysis (``make
  check-drop-data``), which the sign-off does not repeat, and rests on the
  static grid alone. The case with the write data alone was not run on this
  layout, and the dynamic drop was not analysed (Static drop).
* The SoC's extraction of the block's nets was not compared with the block's
  own.
* The port slacks in shift were not measured by edge group, and the 900 MHz
  port slacks come from the sign-off alone (Port budgets).
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins with the macros as black boxes, and extracted no device.
* The kit has no layout for ``fakeram7_64x256``, so its eight instances are
  empty cells in ``rrob.gds``.
