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

This page describes release 1.5, the 1 GHz grade. Its RTL is byte-equal to
release 1.4's, and it keeps release 1.4's outline, pins, macro places, power
grid, corner, derates, uncertainties and limits. What changes is the period of
``clk`` (1.000 ns against 1.111 ns) and the west and east port budgets, which
keep their share of the period (Port budgets, below). The layout was built
again for the grade. Setup repair closes it within LVT and RVT, with no SLVT
cell, each macro's clock gate is fed from the tree branch nearest its macro,
and the strongest clock drivers stand clear of the rails fed from one end
beside the macro columns (plan of rrob, section Speed grade, and Levers of the
1 GHz grade, record 037). The workload at TT draws 48.44 mW at 1 GHz, and
46.28 mW at 900 MHz against 45.88 mW in release 1.4. The standard cells cover
7,893 um2 against 7,916 um2 (Power, below).

Every pin is placed where release 1.4 has it, on the same layer and with the
same shape, so the SoC's routing to the block stays as it is (Checks of the
views). ``CTRL`` still resets to 0x0000_0002 (Boot sequence, below), and the
spare cells are placed and stitched into the scan chains as in release 1.4
(Spare cells, below). The timing models come from the new layout, so the SoC
must be timed again with them, at either grade.

Figures that name run 55 come from the sign-off of the release 1.5 layout at
1 GHz with ``--record``, which passed with 27 checks passed and the rest not
applicable. Run 56 signed off the same layout at 900 MHz with ``--record`` and
passed in the same way. Figures that name run 57 come from ``make handoff``'s
views of run 55's build and from ``make port-slacks`` on those views. Figures
of release 1.4, in brackets where they help, are those of its sign-off (run 41)
and its views (run 43).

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

``make handoff`` writes the views of release 1.5 into ``build/handoff/`` from
the final database, and first rebuilds whatever of the layout is out of date.
It then reads the abstract and the six timing models back in OpenROAD, one
session for each mode, and compares the merged constraint files with the
committed ones in the timer. Last, it compares the views with release 1.4's
(``scripts/handoff_compare.py``), which ``make release-1.4`` builds from
commit 6a4437b into ``build/release-1.4`` when they are missing. The outline,
the pins, their order in the abstract and the constraints, once the grade is
set back to 900 MHz, must be equal. The models, the netlist and the
parasitics come from a new layout, so their differences are reported and not
judged.

The constraints and the models are those of the 1 GHz grade, and every view
keeps its name whatever the grade. Each merged constraint file starts with
``set grade 1g``, and a 900 MHz socket sets ``grade`` to ``900m`` there. That
changes only the period of ``clk``, the west and east budgets, the scan ports'
budgets on ``clk`` and the bounds of the crossings and resets, which are the
statements that the comparison with release 1.4 lists (run 57). No models
were written at 900 MHz. A model's arcs and its setup and hold checks are
taken against the clock edges, so the SoC times a 900 MHz socket with the same
six.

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
``scan_in`` and ``scan_out``. In run 57 the models gave the block's slacks and
arrivals within 2.7 ps (2.5 ps in release 1.4).

====== ===== ================== ============= ========== ========== ==========
Corner Mode  Port               Figure (ps)   Block      Model      Difference
====== ===== ================== ============= ========== ========== ==========
SS     func  ``ret_data[148]``  setup slack   +317.8     +317.8     0.0
SS     func  ``ret_data[156]``  hold slack    +42.2      +42.2      0.0
SS     func  ``axi_rdata[234]`` late arrival  652.5      655.2      +2.7
SS     func  ``axi_rdata[219]`` early arrival 368.2      368.2      -0.1
TT     func  ``ret_data[148]``  setup slack   +401.4     +401.4     0.0
TT     func  ``ret_data[204]``  hold slack    +24.4      +24.4      0.0
TT     func  ``axi_rdata[234]`` late arrival  464.3      466.5      +2.1
TT     func  ``axi_rdata[219]`` early arrival 269.5      269.5      0.0
FF     func  ``ret_data[20]``   setup slack   +452.0     +452.0     0.0
FF     func  ``ret_data[175]``  hold slack    +18.2      +18.2      0.0
FF     func  ``axi_rdata[234]`` late arrival  345.8      346.3      +0.4
FF     func  ``axi_rdata[219]`` early arrival 213.3      213.3      0.0
SS     shift ``scan_in[7]``     setup slack   +4,726.9   +4,726.9   0.0
SS     shift ``scan_in[15]``    hold slack    +20.6      +20.6      0.0
SS     shift ``scan_out[8]``    late arrival  486.7      488.7      +2.0
SS     shift ``scan_out[11]``   early arrival 367.9      367.5      -0.4
TT     shift ``scan_in[7]``     setup slack   +4,807.1   +4,807.1   0.0
TT     shift ``scan_in[15]``    hold slack    +8.5       +8.5       0.0
TT     shift ``scan_out[8]``    late arrival  353.2      354.4      +1.2
TT     shift ``scan_out[11]``   early arrival 268.5      268.3      -0.2
FF     shift ``scan_in[7]``     setup slack   +4,857.1   +4,857.1   0.0
FF     shift ``scan_in[15]``    hold slack    +2.0       +2.0       0.0
FF     shift ``scan_out[8]``    late arrival  268.9      269.2      +0.3
FF     shift ``scan_out[11]``   early arrival 212.0      212.0      0.0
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
load, is the figure that the comparison with release 1.4 reads. It is 1.3 ps
(FF) to 3.0 ps (SS) later than release 1.4's.

====== ============= =============== =====================
Corner Read back     Model's table   Release 1.4's table
====== ============= =============== =====================
SS     565.9 ps      501.4 ps        498.4 ps
TT     402.8 ps      358.3 ps        356.8 ps
FF     299.3 ps      277.3 ps        276.0 ps
====== ============= =============== =====================

Each model also states a minimum period for ``clk``, which the SoC's timer
checks against the clock that it applies. It is 990.3 ps at SS, 709.2 ps at TT
and 538.1 ps at FF in both modes (1,076.6, 764.6 and 575.4 ps in release 1.4),
so at SS the 1 GHz grade meets it by 9.7 ps. For ``reg_clk`` it is 680.4,
468.2 and 339.7 ps.

SPEF and constraints
~~~~~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, so ``rrob.spef`` holds the kit's only
RC and serves every corner. The flow's repair stage extracted it from the
final layout, and its names match ``rrob.v``. It holds 58,162 nets with
105.8 pF of capacitance in all (run 57). The sign-off extracted its own
parasitics from the same rules, with 99.4 pF of wire capacitance at every
corner (run 55).

``rrob_func.sdc`` and ``rrob_shift.sdc`` are the committed constraints that the
sign-off reads, with the files that they source merged in place. They still
source the sign-off's clock-arrival procedures, which place each port budget
at the mean clock arrival of the block's registers once the tree is built, and
they take their derates from ``SIGNOFF_CORNER`` or ``SIGNOFF_ROLE`` (slow when
neither is set). They set the driver and loads of the port budgets below. Both
were read on the final layout in run 57 by the model sessions of their mode.

Checks of the views
~~~~~~~~~~~~~~~~~~~

================================= =============================================
Check                             Result (run 57)
================================= =============================================
abstract size                     154.224 by 231.390 um, equal to the die
signal pins                       744, each on the layer, edge and shape that
                                  the layout gives it (316 west and 314 east on
                                  M4, 114 north on M5)
supply pins                       VDD and VSS, 14 shapes each, all on M9
obstructions                      M1 to M9 and the threshold layers over the
                                  whole die
pins of each model                744 in each of the six, the abstract's signal
                                  pins
model against the block           within 2.7 ps at every compared port, SS, TT
                                  and FF, both modes
clock-to-output by corner         shorter at each faster corner in both modes
merged against committed          equal item by item at SS, TT and FF in both
constraints                       modes (run 60)
================================= =============================================

The constraint comparison reads each file into the timer at each corner on the
hand-off netlist with propagated clocks, writes it back and queries every
clock and port. In run 57 it stopped with no netlist at
``build/handoff/rrob.v``. In run 60, ``make handoff`` in the release build,
it passed: clocks 48, derates 28, port budgets 15,660, exceptions 105 and
71,424 port queries equal. The comparison with release 1.4's views below
reads the same files and found them equal once the grade is set back.

The comparison with release 1.4's views passed in run 57::

    PASS handoff-compare: outline, pins and pin order equal, constraints equal once the grade is set back to 900m; models, netlist and parasitics reported

================================= =============================================
Release 1.5 against 1.4           Result (run 57)
================================= =============================================
outline                           equal
pins                              746 in both, each on the same layer, with
                                  the same shape at the same place
pin order in the abstract         equal
obstructions                      equal
constraints, func and shift       equal with the grade set to 900 MHz, which
                                  sets 12 statements in func and 9 in shift
SS models                         937 tables of another size, the values of
                                  the others changed by 15.5 ps (func) and
                                  15.4 ps (shift) on average
TT models                         705 tables of another size, the others
                                  changed by 12.8 and 12.6 ps on average
FF models                         1,090 tables of another size, the others
                                  changed by 8.2 and 8.1 ps on average
netlist                           56,434 cells without fill and taps, against
                                  54,857
parasitics                        58,162 nets and 105.8 pF, against 56,579
                                  nets and 101.7 pF
================================= =============================================

No table is in one release alone. The functional models have 3,170 (FF) to
3,555 (TT) tables in common with release 1.4's, and each shift model 64 more.

The floorplan places every signal pin where release 1.2 has it
(``flow/pin_places.tcl``), as releases 1.3 and 1.4 did, and the supply pins
are the same M9 straps. A SoC floorplan made for release 1.4 therefore takes
release 1.5 with its routing to the block unchanged. The sign-off of release
1.5 does not compare the layout with release 1.4's, so the pins are held in
place by this comparison, which fails ``make handoff`` on any pin that differs
in layer, shape, place or order.

Pins
----

The figures here are those of release 1.5's abstract (run 57), whose pins
equal those of releases 1.2 to 1.4.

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
Clock       Period            Mean arrival at the registers    Skew (run 55)
                              (SS / TT / FF, run 55)
=========== ================= ================================ ==========================
``clk``     1000 ps (1 GHz),  304 / 228 / 183 ps               41.2 ps, port
            1111 ps (900 MHz) (290 / 215 / 170 ps)             registers within 16.5 /
                                                               13.4 / 12.1 ps of the
                                                               mean (15.7 / 9.5 /
                                                               8.5 ps)
``reg_clk`` 10 ns             63 / 45 / 35 ps                  port registers within
                              (63 / 46 / 36 ps)                0.6 / 0.5 / 0.5 ps of
                                                               the mean (0.5 / 0.5 /
                                                               0.6 ps)
=========== ================= ================================ ==========================

The figures in brackets are those of release 1.4 (run 41). The 900 MHz
sign-off (run 56) gives the same arrivals and skews, since the tree does not
depend on the period.

The arrivals were measured with a BUFx4 driving each clock pin. The limit on
the port registers' distance from the mean is 5% of the ``clk`` period in the
functional mode, 50.0 ps at 1 GHz and 55.6 ps at 900 MHz. The farthest of them
at SS is ``u_ret_write.return_valid`` at 287.3 ps, 16.5 ps ahead of the mean.
With an ideal transition at the pin, the models' clock tree arcs give 255 to
335 ps for ``clk`` at SS, 192 to 248 ps at TT and 156 to 200 ps at FF, and 40
to 47, 30 to 34 and 25 to 27 ps for ``reg_clk`` (run 57). The SoC's clock tree
must clock the registers that talk to ``rrob`` at the mean arrival, or take
the difference out of the budgets below.

Inside the block, each macro is clocked through its bank's clock gate, fed
from the branch of the tree nearest the macro. The gates are internal to the
block and need nothing from the SoC.

The transition at ``clk`` and ``reg_clk`` must stay within the block's clock
slew limit of 50 ps. The models do not state that limit, since their limits on
those pins at SS are 79.3 and 79.2 ps (run 57). The worst clock slew at the
registers' clock pins is 23.7 ps at TT (run 55, 24.1 ps in release 1.4). The
nets from the pins, which the constraints' BUFx4 drives, reach 30.4 ps on
``clk`` and 30.7 ps on ``reg_clk`` at SS (``make port-slacks``, run 57), so
the SoC's own drivers decide those two. The worst slew on the block's internal
clock nets at SS was not measured on release 1.5 (Limits of the hand-off).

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
below. The 1 GHz figures are from ``make port-slacks`` on the views of run 57.
The 900 MHz figures come from the endpoint slacks of the 900 MHz sign-off
(run 56). For an output group the figure is the worst slack at its pins, and
for an input group the worst slack of an endpoint whose worst path starts at
one of its pins. Read in the same way, run 55 comes within 5.9 ps of ``make
port-slacks`` at 1 GHz (below). Hold does not depend on the period, and run 56
gives the same hold slacks as run 55.

============== ======== ======== ======== ======== ========= =========
Ports          1 GHz    1 GHz    1 GHz    1 GHz    900 MHz   900 MHz
               setup SS hold SS  setup FF hold FF  setup SS  setup FF
============== ======== ======== ======== ======== ========= =========
west inputs    +24.2    +29.3    +204.2   +14.2    +70.6     +254.6
west outputs   +121.5   +105.4   +304.5   +46.6    +182.3    +361.7
east inputs    +50.2    +21.6    +291.7   +14.2    +122.1    +359.9
east outputs   +241.0   +98.7    +410.1   +41.7    +311.5    +477.8
north inputs   +4,823.3 +33.1    +4,898.8 +10.6    +4,824.5  +4,899.4
north outputs  +4,620.1 +140.2   +4,805.0 +63.5    +4,622.0  +4,805.7
============== ======== ======== ======== ======== ========= =========

``make port-slacks`` times ``rrob.v`` with ``rrob.spef`` and
``rrob_func.sdc`` at SS and FF, one corner a session, with the grade's copies
of the kit's Liberty files and the macro's view, and with propagated clocks.
The BUFx4 drivers and 5 fF loads of the merged constraints are kept, as in the
sign-off. It writes ``build/checks/port_slacks/SS.rpt`` and ``FF.rpt`` with
the worst pin of each group and the worst paths in full, and fails on a budget
that is not met, on constraints without a driving cell and on a missing input.
Both corners passed at 1 GHz (run 57)::

    PASS port-slacks: 6 port groups met at SS with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L
    PASS port-slacks: 6 port groups met at FF with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L

The smallest setup margin is at ``axi_rready`` at SS, on its path to
``u_buffer.u_r_queue.stored[2]``, and the smallest hold margin at ``reg_req``
at FF, on its path to ``u_regs.request_seen``. The worst east input is
``cmd_ready`` for setup at both corners, on its path to the head clock gate of
the command queue, and ``ret_slot[3]`` for hold. The worst west input is
``axi_rready`` for setup at both corners, at FF on its path to a clock gate of
the R queue, and ``axi_araddr[11]`` for hold. The sign-off at 1 GHz (run 55)
gives slacks within 5.9 ps of these at SS and within 2.2 ps at FF at each of
the 24 pins that the reports name. It is lower at ``axi_rready`` for setup at
SS, +19.6 ps against +24.2 ps, and higher at ``cmd_ready``, +56.1 ps against
+50.2 ps. The mean ``clk`` arrival from the SPEF is 300.9 ps at SS, 2.8 ps
below the sign-off's, which extracts its own parasitics.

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
  must be timed with the models. At 1 GHz the west inputs keep only +24.2 ps
  of setup at SS (+19.6 ps in the sign-off), and the hold margins at the inputs
  at FF are +14.2 ps at the west and east edges, both with the BUFx4 drive, so
  setup at SS and hold at FF and TT must be timed with the models.

Power
-----

The supply pins are the block's M9 straps, 14 for each net, 0.64 um wide, and
the straps of each net stand 10.8 um apart. The VSS straps start at x = 5.76 um
and the VDD straps at x = 11.16 um. The VSS straps run from y = 1.04 to
230.32 um and the VDD straps from y = 1.07 to 230.35 um (run 57). They are the
same shapes as in releases 1.2 to 1.4. The SoC's grid must join every strap
along its length, as the drop below assumes.

================================ ===================== ===================== =====================
Figure                           Release 1.5, 1 GHz    Release 1.5, 900 MHz  Release 1.4, 900 MHz
                                 (run 55)              (run 56)              (run 41)
================================ ===================== ===================== =====================
power at TT, workload            48.44 mW              46.28 mW              45.88 mW
macros                           30.09 mW (62.1%)      29.63 mW (64.0%)      29.61 mW (64.5%)
combinational cells              10.08 mW              9.17 mW               9.14 mW
sequential cells                 4.99 mW               4.52 mW               4.59 mW
clock network                    3.28 mW               2.96 mW               2.54 mW
internal / switching / leakage   14.62 / 8.76 /        13.27 / 7.95 /        13.03 / 7.79 /
                                 1.06 mW               1.06 mW               1.06 mW
workload                         10,833 ns, 524.7 nJ   11,953 ns, 553.2 nJ   11,953 ns, 548.4 nJ
static IR drop, VDD              0.99% (6.92 mV)       0.90% (6.28 mV)       1.01% (7.06 mV)
static IR drop, VSS              0.55% (3.83 mV)       0.50% (3.47 mV)       0.70% (4.92 mV)
================================ ===================== ===================== =====================

The power is that of the testbench's workload run in the functional mode at the
grade's ``clk``, at TT, with activity from a run without cell delays, so glitch
power is left out. The workload is the same number of cycles at both grades.
The four groups add up to the total. The macro figure holds the
specification's fixed 3 mW for each macro, 24.0 mW for the eight, which no
design change moves. The split into internal, switching and leakage power
covers the rest, 24.44 mW at 1 GHz. Leakage is 1.06 mW, and the macros draw
1.03 mW of it. The SoC's power budget should take the 1 GHz figure where the
block may run at either grade.

Power by unit and group
~~~~~~~~~~~~~~~~~~~~~~~

The table below is printed by ``scripts/power_breakdown.py units`` from the
power of each instance in run 55 and the final netlist of its build (run from
the repository root with ``--signoff build/signoff/rec-1g --flow build/flow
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
``u_alloc``                     2,795  0     0.574      0.056         0     0.630 1.3
``u_req_table``                 6,516  0     0.217      0.049         0.038 0.303 0.6
``u_ret_write``                 4,769  0     1.20       0.057         0.014 1.27  2.6
``u_head_scan``                 5,675  0     0.307      0.280         0.013 0.600 1.2
``u_buffer``                    5,950  30.09 2.40       1.02          0.029 33.54 69.2
``u_regs``                      4,712  0     0.154      0.011         0.003 0.168 0.3
reset synchronizers             13     0     0.005      0.000         0     0.005 0.0
top level                       5,206  0     0          0.326         0     0.326 0.7
timing repair                   5,615  0     0          0.857         0     0.857 1.8
slew repair                     8,568  0     0          6.68          0     6.68  13.8
hold repair                     3,129  0     0          0.329         0     0.329 0.7
logic remapped by timing repair 775    0     0          0.079         0     0.079 0.2
port buffers                    714    0     0          0.341         0     0.341 0.7
clock tree                      1,009  0     0          0             3.18  3.18  6.6
spare cells                     988    0     0.127      0.001         0     0.128 0.3
taps                            1,829  0     0          0             0     0     0.0
------------------------------- ------ ----- ---------- ------------- ----- ----- ---------
total                           58,263 30.09 4.99       10.08         3.28  48.44 100.0
sign-off figures                       30.09 4.99       10.08         3.28  48.44
=============================== ====== ===== ========== ============= ===== ===== =========

Outside the macros the block draws 18.35 mW at 1 GHz. The same generator on
run 56 gives 16.65 mW at 900 MHz, against 16.28 mW in release 1.4. At 900 MHz
hold repair adds 3,129 cells and 0.299 mW (1,814 cells and 0.165 mW in release
1.4), timing repair 5,615 cells and 0.780 mW (6,090 cells and 0.900 mW), and
slew repair 8,568 cells and 6.07 mW (8,555 cells and 6.15 mW). The clock tree
holds 1,009 cells and draws 2.87 mW (778 cells and 2.45 mW). The write-data
register's trees to the macros' data pins hold 2,111 slew repair cells and
draw 4.70 mW at 900 MHz and 5.17 mW at 1 GHz (``scripts/power_breakdown.py
trees`` on runs 56 and 55), against 2,006 cells and 4.60 mW in release 1.4.
The generator's tables of added cells and of hold cells by endpoint need
timing sessions on the clock tree and global route databases, which were not
run on release 1.5, so they are left out.

Power of the macros
~~~~~~~~~~~~~~~~~~~

The macros draw 30.09 mW at 1 GHz (run 55) and 29.63 mW at 900 MHz (run 56),
against 29.61 mW in release 1.4 (run 41). Each macro's clock is gated by its
bank's chip enable, as in release 1.4. The ``fakeram7_64x256`` view charges
its clock pin 1.345 pJ on every rising and every falling edge, whether or not
the macro is accessed, so the eight clock pins draw 4.71 mW at 1 GHz where an
ungated clock would draw 21.5 mW by the same energy
(``scripts/power_breakdown.py macros`` on run 55). What silicon saves depends
on the real macro's standby clock energy, the energy that its clock draws in
cycles without an access, so that saving is an estimate.

The sign-off's power also leaves the macros' data and address bus pins
(``wd_in`` and ``addr_in``) uncharged. By the view's own energies they add
12.06 mW at 1 GHz and 10.97 mW at 900 MHz (``scripts/power_breakdown.py
macros`` on runs 55 and 56), the same 10.97 mW as release 1.4 at 900 MHz. The
macro figure is therefore low by about that amount on any release.

Static drop
~~~~~~~~~~~

The drop was computed at TT with the workload's power and ideal supplies on
the 28 M9 pin shapes, and is given as a share of 0.70 V. At 1 GHz the worst
VDD drop lies at the slew repair buffer ``load_slew107508`` (77.0, 107.7 um),
at the west edge of the channel between the macro columns, and the worst VSS
drop at ``clkbuf_2_1_0_u_ret_write__00259_`` (98.0, 148.0 um), a buffer of
the return write's gated clock tree 7 um west of the east macro column. At
900 MHz the VDD drop is worst at ``load_slew108132`` (77.1, 107.7 um) and the
VSS drop at the same clock buffer. In release 1.4 they lay at ``hold125212``
(103.7, 96.9 um) and ``clkbuf_leaf_2_clk`` (140.4, 106.9 um). No drop was
computed at SS.

The specification limits static drop to 2% of the supply on each rail, and the
drops of the levels of a hierarchy add. The SoC's grid must therefore keep its
own drop from the bumps to the block's pins within what is left of the SoC's
budget. At 1 GHz the block uses 49% of the 2% budget on VDD and 27% on VSS
(50% and 35% in release 1.4). If the SoC holds 2% on each rail from bump to
cell, 1.01% (7.1 mV) on VDD and 1.45% (10.2 mV) on VSS are left for the SoC's
grid between the bumps and the block's M9 pins, provided every strap is joined
along its length, and the integrator shares that out among the SoC's levels.
At 900 MHz the block's drop is lower (run 56), so the 1 GHz shares hold for
both grades.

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

The signal wire is 564,953 um with 589,755 vias, all of it on M2 to M7 (run 55,
545,252 um and 569,272 vias in release 1.4). The sign-off found no signal above
M7 and no supply above M9. The abstract obstructs M1 to M9 over the whole die,
so SoC signals must go round the block.

======== ============ ======
Layer    Wire (um)    Share
======== ============ ======
M2       64,954       11.5%
M3       125,885      22.3%
M4       108,348      19.2%
M5       119,098      21.1%
M6       81,313       14.4%
M7       65,354       11.6%
M1, M8,  0
M9
======== ============ ======

Scan
----

``scan_en`` = 1 selects scan shift, at 100 MHz on both clocks, and in
functional use it must be 0. The SRAMs are not enabled while it is 1. There
are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every scan flip-flop
has only an inverting output, and a chain may also pass inverters, so a chain
inverts when its flip-flops and inverters add up to an odd number. The
synchronizer flip-flops are on no chain.

===== =========== ========
Chain Clock       Length
===== =========== ========
0     ``clk``     550
1     ``clk``     550
2     ``clk``     550
3     ``clk``     550
4     ``clk``     550
5     ``clk``     550
6     ``clk``     550
7     ``clk``     550
8     ``clk``     550
9     ``clk``     550
10    ``clk``     550
11    ``clk``     550
12    ``clk``     550
13    ``clk``     550
14    ``clk``     551
15    ``reg_clk`` 54
===== =========== ========

The chains hold 8,305 flip-flops, 104 of them the spare flip-flops (plan of
rrob, section Spare cells). The lengths are those of the flow's chain report
(``build/flow/place/scan_chains.rpt``) of run 55's build, which also names the
first and last flip-flop of each chain. No spare starts or ends a chain. The
scan shift check (``make check-scan``), which traces the chains of the final
netlist, counts the inverters on each and flushes a pattern through all 16,
was not run on release 1.5, so the inversion of each chain must be taken from
it before test patterns are generated.

Spare cells
-----------

The block carries 988 spare cells for fixes made in metal alone, in 26 clusters
of 38 placed as in release 1.4 (the flow's spare site report of run 55's
build). ``make check-spares``, which measures how far every point of the cell
rows lies from a cluster, was not run on release 1.5. Each cluster holds six inverters, two buffers, four
NAND2, four NOR2, two each of AOI21, OAI21, AOI22 and OAI22, four AO22 (the
kit's stand-in for a multiplexer), an XOR2, four scan flip-flops and a clock
gate, with three low ties and a high tie. The plan of rrob, section Spare cells,
gives the kinds, counts and places. The spares have no function, but the spare
flip-flops are on the scan chains and clocked by ``clk``, so they appear in the
chain lengths above and in the clock tree's load. They appear in ``rrob.v`` and
``rrob.def`` under names that start with ``spare_``.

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
open, and on any other spare that is not. Release 1.5 uses no spare.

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
by layer. On the final DEF of run 55's build, 95.6% of the 11,894 um of trunk
wire lay on M5 to M7 (11.2% on M5, 38.9% on M6 and 45.4% on M7), against a
target of 90% (96.9% of 10,678 um in release 1.4)::

    PASS check-trunk: 95.6% of 11894.2 um of clock trunk wire on M5 to M7, target 90% or more

Limits of the hand-off
----------------------

* The block is signed off at its own level only. It has not been timed flat
  with the SoC, and the models have not been timed in the SoC.
* The kit has no antenna rules, so no antenna check was run, and the abstract
  gives its pins no antenna values.
* The sign-off's DRC ran the kit's deck on the GDS with the macros as black
  boxes, on 77 of the die's 384 windows (run 55), and 77,384 markers in 20
  rules that the kit's stock blocks also break were not judged. No DRC of
  further seeds on the release 1.5 layout is recorded yet, so the other 307
  windows are unchecked on it.
* The paths through the SRAMs rest on the macro's typical-only view in every
  model, the TT models included.
* The power of the macros is the fakeram view's, with the bus pins
  uncharged, and the saving of the gated macro clocks is an estimate (Power
  of the macros).
* The worst clock-net slew at SS, under the default and the Arnoldi delay
  calculators (``make check-clock-slew``), was not measured on the views of
  release 1.5. The SoC's extraction of the block's nets was not compared
  with the block's own.
* The merged constraints were not compared item by item with the committed
  ones on release 1.5 (Checks of the views).
* The port slacks in shift were not measured by edge group on release 1.5,
  and the 900 MHz port slacks come from the sign-off alone (Port budgets).
* The chains' inversions and the spares' reach were not checked on release
  1.5 (Scan, Spare cells).
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins with the macros as black boxes, and extracted no device.
* The kit has no layout for ``fakeram7_64x256``, so its eight instances are
  empty cells in ``rrob.gds``.
