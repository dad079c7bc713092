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
aging. Its behaviour at the ports is given in the Interface of rrob.

This page describes release 1.4, which lowers the power and cell area of
release 1.3 with the same function, clocks, corners, limits, outline and pins.
Each of the eight macros is now clocked through a clock gate of its own
(``u_buffer.g_bank[N].u_bank_gate``), enabled by the bank's registered chip
enable, so that a macro sees a clock edge only in the cycles that access it.
The behaviour at the ports and at every register is that of release 1.3. The
flow repairs hold without padding and with the kit's HB delay cells, and setup
repair leaves the buffer trees of the write-data register alone. The workload
at TT draws 45.9 mW against 61.8 mW in release 1.3, and the standard cells
cover 7,916 um2 against 8,408 um2 (Power, below).

Every pin is placed where release 1.3 has it, which is where release 1.2 has
it, on the same layer and with the same shape, so the SoC's routing to the
block stays as it is (Checks of the views). ``CTRL`` still resets to
0x0000_0002 (Boot sequence, below), and the spare cells are placed and
stitched into the scan chains as in release 1.3 (Spare cells, below). The
timing models come from the new layout, so the SoC must be timed again with
them.

Figures that name run 41 come from the sign-off of the release 1.4 layout.
Its only failure is the check against the recorded figures of release 1.3,
since power, cell area and wire length moved by more than that check allows.
Run 42 signed off the same layout with ``--record`` and passed
(``SIGNOFF PASS``, 28 checks), with the figures of run 41. Figures that name
run 43 come from the project's checks and ``make handoff`` on the same build,
and from ``make port-slacks`` on its views. Figures of release 1.3, in
brackets where they help, are those of its sign-off (run 33).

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
so a waiting AR is accepted before ``reg_ack`` rises (22 or 23 ``clk`` cycles
before it at 900 and 100 MHz). The Interface of rrob, section Bring-up, gives
the timing. In release 1.1, ``CTRL`` reset to 0x0000_0003, and QMAP writes
made straight after reset were refused.

Views
-----

``make handoff`` writes the views of release 1.4 into ``build/handoff/`` from
the final database, and first rebuilds whatever of the layout is out of date.
It then reads the abstract and the six timing models back in OpenROAD, one
session for each mode, and compares the merged constraint files with the
committed ones in the timer. Last, it compares the views with release 1.3's
(``scripts/handoff_compare.py``), which ``make release-1.3`` builds from
commit 58469f5 into ``build/release-1.3`` when they are missing. The outline,
the pins, their order in the abstract and the constraints must be equal. The
models, the netlist and the parasitics come from a new layout, so their
differences are reported and not judged.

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
``rrob_func.sdc``          sign-off constraints,      every corner,  ``flow/constraints.tcl``
                           with the files that they   func
                           source merged in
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
``scan_in`` and ``scan_out``. In run 43 the models gave the block's slacks and
arrivals within 2.5 ps (2.4 ps in release 1.3).

====== ===== ================== ============= ========== ========== ==========
Corner Mode  Port               Figure (ps)   Block      Model      Difference
====== ===== ================== ============= ========== ========== ==========
SS     func  ``ret_data[143]``  setup slack   +400.4     +400.4     0.0
SS     func  ``ret_data[33]``   hold slack    +15.1      +15.1      0.0
SS     func  ``axi_rdata[59]``  late arrival  619.6      622.1      +2.5
SS     func  ``axi_rdata[185]`` early arrival 352.5      352.4      -0.1
TT     func  ``ret_data[143]``  setup slack   +481.6     +481.6     0.0
TT     func  ``ret_data[33]``   hold slack    +6.7       +6.7       0.0
TT     func  ``axi_rdata[96]``  late arrival  439.2      441.3      +2.1
TT     func  ``axi_rdata[185]`` early arrival 256.3      256.3      0.0
FF     func  ``ret_data[67]``   setup slack   +529.5     +529.5     0.0
FF     func  ``ret_data[33]``   hold slack    +7.5       +7.5       0.0
FF     func  ``axi_rdata[96]``  late arrival  327.8      328.3      +0.5
FF     func  ``axi_rdata[185]`` early arrival 201.4      201.4      0.0
SS     shift ``scan_in[3]``     setup slack   +4,740.3   +4,740.3   0.0
SS     shift ``scan_in[8]``     hold slack    +27.3      +27.3      0.0
SS     shift ``scan_out[14]``   late arrival  502.6      504.2      +1.7
SS     shift ``scan_out[0]``    early arrival 362.9      362.5      -0.4
TT     shift ``scan_in[3]``     setup slack   +4,818.1   +4,818.1   0.0
TT     shift ``scan_in[12]``    hold slack    +13.9      +13.9      0.0
TT     shift ``scan_out[14]``   late arrival  354.9      355.8      +0.9
TT     shift ``scan_out[0]``    early arrival 262.9      262.7      -0.2
FF     shift ``scan_in[3]``     setup slack   +4,865.7   +4,865.7   0.0
FF     shift ``scan_in[15]``    hold slack    +7.6       +7.6       0.0
FF     shift ``scan_out[14]``   late arrival  262.6      262.8      +0.3
FF     shift ``scan_out[0]``    early arrival 205.7      205.5      -0.1
====== ===== ================== ============= ========== ========== ==========

The differences are those of the check's report, which subtracts before
rounding. The hold check of ``scan_in[15]`` at FF is against ``reg_clk``,
which clocks chain 15, and every other row is against ``clk``. The shift
models were also compared at the ``axi_rdata`` ports of the functional rows,
with the same figures. Neither the block's session nor the read-back has an
input driver, so these input slacks are not those of the port budgets below.

The clock-to-output at ``axi_rvalid`` is the same in both modes. The read-back
times it through the clock tree arcs with the top's derates and 5 fF of load.
The models' own late rising table, at an ideal clock edge and the smallest
load, is the figure that the comparison with release 1.3 reads. It is 6.9 ps
(SS) to 13.8 ps (FF) later than release 1.3's.

====== ============= =============== =====================
Corner Read back     Model's table   Release 1.3's table
====== ============= =============== =====================
SS     562.6 ps      498.4 ps        491.5 ps
TT     401.2 ps      356.8 ps        344.7 ps
FF     299.7 ps      276.0 ps        262.2 ps
====== ============= =============== =====================

SPEF and constraints
~~~~~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, so ``rrob.spef`` holds the kit's only
RC and serves every corner. The flow's repair stage extracted it from the
final layout, and its names match ``rrob.v``. It holds 56,579 nets with
101.7 pF of capacitance in all (run 43). The sign-off extracted its own
parasitics from the same rules, with 95.6 pF of wire capacitance at every
corner (run 41).

``rrob_func.sdc`` and ``rrob_shift.sdc`` are the committed constraints that the
sign-off reads, with the files that they source merged in place. They still
source the sign-off's clock-arrival procedures, which place each port budget
at the mean clock arrival of the block's registers once the tree is built, and
they take their derates from ``SIGNOFF_CORNER`` or ``SIGNOFF_ROLE`` (slow when
neither is set). They set the driver and loads of the port budgets below. Both
were read on the final layout in run 43 by the model sessions of their mode.

Checks of the views
~~~~~~~~~~~~~~~~~~~

================================= =============================================
Check                             Result (run 43)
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
model against the block           within 2.5 ps at every compared port, SS, TT
                                  and FF, both modes
clock-to-output by corner         shorter at each faster corner in both modes
merged against committed          equal item by item in both modes at SS, TT
constraints                       and FF, 0 differences
================================= =============================================

The constraint comparison reads each file into the timer at each corner on the
hand-off netlist with propagated clocks, writes it back and queries every
clock and port. Each functional session compared 8 clock statements, 2,610
port budget statements, 26 exceptions and 11,904 port queries, and each shift
session the same with 9 exceptions.

The comparison with release 1.3's views passed in run 43, and ``make handoff``
ended without error::

    PASS handoff-compare: outline, pins and pin order equal, constraints equal; models, netlist and parasitics reported

================================= =============================================
Release 1.4 against 1.3           Result (run 43)
================================= =============================================
outline                           equal
pins                              746 in both, each on the same layer, with
                                  the same shape at the same place
pin order in the abstract         equal
obstructions                      equal
constraints, func and shift       equal
SS models                         1,097 tables of another size, the values of
                                  the others changed by 18.9 ps (func) and
                                  19.2 ps (shift) on average
TT models                         769 tables of another size, the others
                                  changed by 15.9 and 16.0 ps on average
FF models                         1,185 tables of another size, the others
                                  changed by 10.3 and 10.4 ps on average
netlist                           54,857 cells without fill and taps, against
                                  62,256
parasitics                        56,579 nets and 101.7 pF, against 63,989
                                  nets and 104.7 pF
================================= =============================================

Each functional model holds 4,260 tables and each shift model 4,324 in both
releases, and no table is in one release alone. Release 1.3 was the first
with TT and shift models, so all six are compared now.

The floorplan places every signal pin where release 1.2 has it
(``flow/pin_places.tcl``), as release 1.3 did, and the supply pins are the
same M9 straps. A SoC floorplan made for release 1.3 therefore takes release
1.4 with its routing to the block unchanged. The sign-off of release 1.4 does
not compare the layout with release 1.3's, so the pins are held in place by
this comparison, which fails ``make handoff`` on any pin that differs in
layer, shape, place or order.

Pins
----

The figures here are those of release 1.4's abstract (run 43), whose pins
equal release 1.3's and release 1.2's.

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
works with ``clk`` at any rate from 50 to 900 MHz and ``reg_clk`` at 100 MHz
(Interface of rrob, Register port), but the block is timed, and its models
written, at 900 MHz only. In shift both run at 100 MHz.

=========== ======== ================================ ==========================
Clock       Period   Mean arrival at the registers    Skew (run 41)
                     (SS / TT / FF, run 41)
=========== ======== ================================ ==========================
``clk``     1111 ps  290 / 215 / 170 ps               34.9 ps, port
                     (297 / 220 / 174 ps)             registers within 15.7 /
                                                      9.5 / 8.5 ps of the mean
                                                      (18.8 / 15.2 / 13.1 ps)
``reg_clk`` 10 ns    63 / 46 / 36 ps                  port registers within
                     (68 / 49 / 38 ps)                0.5 / 0.5 / 0.6 ps of
                                                      the mean (0.8 / 0.8 /
                                                      0.8 ps)
=========== ======== ================================ ==========================

The figures in brackets are those of release 1.3 (run 33).

The arrivals were measured with a BUFx4 driving each clock pin. The limit on
the port registers' distance from the mean is 55.6 ps for ``clk`` (5% of its
period) in the functional mode, and the worst of them at SS is
``u_req_table.u_command_queue.write_pointer`` at 305.3 ps. With an ideal
transition at the pin, the models' clock tree arcs give 242 to 307 ps for
``clk`` at SS, 182 to 222 ps at TT and 146 to 178 ps at FF, and 40 to 48, 31
to 35 and 25 to 28 ps for ``reg_clk`` (run 43). The SoC's clock tree must
clock the registers that talk to ``rrob`` at the mean arrival, or take the
difference out of the budgets below.

Inside the block, each macro is clocked through its bank's clock gate, which
stands where a buffer of the tree stood in release 1.3. The gates are internal
to the block and need nothing from the SoC.

The transition at ``clk`` and ``reg_clk`` must stay within the block's clock
slew limit of 50 ps. The models do not state that limit, since their limits on
those pins at SS are 79.4 and 79.3 ps. The worst clock slew at the registers'
clock pins is 24.1 ps at TT (run 41, 24.9 ps in release 1.3). On any clock net
at SS it is 45.3 ps with the timer's default delay calculator and 46.6 ps with
Arnoldi (42.7 and 44.2 ps in release 1.3), in the gated subtree behind the
clock gate ``u_ret_write.g_group[7].u_gate`` (``make check-clock-slew``, 10,149
clock pins, run 43). The nets from the pins, which the constraints' BUFx4
drives, reach 30.3 ps on ``clk`` and 30.5 ps on ``reg_clk``, so the SoC's own
drivers decide those two.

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
minimum is 0. Release 1.4 keeps the budgets of releases 1.2 and 1.3.

============== =========== ======= ======== ======== ======== ======== ========
Ports          Clock       Budget  Ports    Setup at Hold at  Setup at Hold at
                                            SS       SS       FF       FF
============== =========== ======= ======== ======== ======== ======== ========
west inputs    ``clk``     610 ps  47       +58.4    +40.0    +253.7   +15.9
west outputs   ``clk``     555 ps  269      +197.1   +102.4   +365.3   +45.2
east inputs    ``clk``     445 ps  268      +74.6    +28.8    +348.7   +15.1
east outputs   ``clk``     445 ps  46       +298.0   +102.1   +468.3   +43.5
north inputs   ``reg_clk`` 5 ns    43       +4,804.1 +30.9    +4,890.0 +9.2
north outputs  ``reg_clk`` 5 ns    34       +4,625.6 +137.0   +4,810.4 +62.7
============== =========== ======= ======== ======== ======== ======== ========

The slacks are the worst at the pins of each group in the functional mode, in
ps, from ``make port-slacks`` on the views of run 43. The north groups are the
register port. The resets have no budget and are bounded as described under
Resets, and the scan ports are held or not timed in the functional mode. The
scan ports' budget in shift is 5 ns, and they were not measured by group on
release 1.4.

``make port-slacks`` times ``rrob.v`` with ``rrob.spef`` and
``rrob_func.sdc`` at SS and FF, one corner a session, with the grade's copies
of the kit's Liberty files and the macro's view, and with propagated clocks.
The BUFx4 drivers and 5 fF loads of the merged constraints are kept, as in the
sign-off. It writes ``build/checks/port_slacks/SS.rpt`` and ``FF.rpt`` with
the worst pin of each group and the worst paths in full, and fails on a budget
that is not met, on constraints without a driving cell and on a missing input.
Both corners passed::

    PASS port-slacks: 6 port groups met at SS, inputs driven by BUFx4_ASAP7_75t_L
    PASS port-slacks: 6 port groups met at FF, inputs driven by BUFx4_ASAP7_75t_L

The smallest setup margin is at ``axi_rready`` at SS, on its path to
``u_buffer.in_flight[2]``, and the smallest hold margin at ``reg_req`` at FF,
on its path to ``u_regs.request_seen``. The worst east input is ``cmd_ready``
for setup at both corners, on its path to a clock gate of the command queue,
and ``ret_data[33]`` for hold. The worst west input is ``axi_rready`` at SS and
``axi_arvalid`` at FF for setup, and ``axi_araddr[5]`` at SS and
``axi_araddr[30]`` at FF for hold. The sign-off (run 41) times the same path
at each of the 24 pins that the reports name, with slacks within 4.7 ps of
these at SS and within 1.4 ps at FF. The largest difference is output setup at
``axi_rdata[59]`` at SS, +201.7 ps in the sign-off. The mean ``clk`` arrival
from the SPEF is 287.7 ps at SS, 2.0 ps below the sign-off's, which extracts
its own parasitics.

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
  must be timed with the models. The hold margins at the inputs at FF are
  small and rest on the BUFx4 drive. Without a driver they fall, at
  ``ret_data[33]`` for example from +15.1 ps at FF (``make port-slacks``) to
  +7.5 ps at FF and +6.7 ps at TT in the models' sessions (run 43), so hold
  at FF and TT must be timed with the models.

Power
-----

The supply pins are the block's M9 straps, 14 for each net, 0.64 um wide, and
the straps of each net stand 10.8 um apart. The VSS straps start at x = 5.76 um
and the VDD straps at x = 11.16 um. The VSS straps run from y = 1.04 to
230.32 um and the VDD straps from y = 1.07 to 230.35 um. They are the same
shapes as in releases 1.2 and 1.3. The SoC's grid must join every strap along
its length, as the drop below assumes.

================================ ======================== ========================
Figure                           Release 1.4 (run 41)     Release 1.3 (run 33)
================================ ======================== ========================
power at TT, workload            45.9 mW                  61.8 mW
macros                           29.6 mW (64.5%)          44.7 mW (72%)
combinational cells              9.1 mW                   9.7 mW
sequential cells                 4.6 mW                   4.5 mW
clock network                    2.5 mW                   2.9 mW
internal / switching / leakage   13.0 / 7.8 / 1.1 mW      28.8 / 8.0 / 1.1 mW
workload                         11,953 ns, 548.4 nJ      11,953 ns, 738.6 nJ
static IR drop, VDD              1.01% (7.06 mV) of       1.46% (10.20 mV), at
                                 0.70 V, at               ``hold121394``
                                 ``hold125212``           (77.2, 114.8) um
                                 (103.7, 96.9) um
static IR drop, VSS              0.70% (4.92 mV) of       0.72% (5.04 mV), at
                                 0.70 V, at               ``clkbuf_6_10_0_clk``
                                 ``clkbuf_leaf_2_clk``    (77.3, 205.2) um
                                 (140.4, 106.9) um
================================ ======================== ========================

The power is that of the testbench's workload run in the functional mode at
900 MHz, at TT, with activity from a run without cell delays, so glitch power
is left out. The four groups add up to the total. The macro figure holds the
specification's fixed 3 mW for each macro, 24.0 mW for the eight, which no
design change moves. The split into internal, switching and leakage power
covers the rest, 21.9 mW. Leakage is 1.06 mW, and the macros draw 1.03 mW of
it.

Power by unit and group
~~~~~~~~~~~~~~~~~~~~~~~

The table below is printed by ``scripts/power_breakdown.py units`` from the
power of each instance in run 41 and the final netlist of its build (run from
the repository root with ``--signoff build/signoff/r14c --flow build/flow``).
It places each instance in one group. The clock group holds every cell all of
whose outputs carry a clock, traced from ``clk`` and ``reg_clk`` through
buffers, inverters and the clock pins of clock gates, so the eight bank gates
count as clock in ``u_buffer``. The sequential group holds the cells that
have a flip-flop or latch in Liberty. A unit's cells start with its name, and
the flow's own cells are named by kind. The generator stops with ``FAIL``
where its sums miss the sign-off's figures, and here they meet them to
0.00001 mW. Power is in mW.

=============================== ====== ===== ========== ============= ===== ===== =========
Unit or kind                    Cells  Macro Sequential Combinational Clock Total Share (%)
=============================== ====== ===== ========== ============= ===== ===== =========
``u_alloc``                     2,851  0     0.512      0.056         0     0.568 1.2
``u_req_table``                 6,755  0     0.212      0.050         0.035 0.297 0.6
``u_ret_write``                 4,740  0     1.13       0.059         0.012 1.20  2.6
``u_head_scan``                 5,567  0     0.285      0.247         0.013 0.545 1.2
``u_buffer``                    5,948  29.61 2.19       0.845         0.027 32.67 71.2
``u_regs``                      4,631  0     0.144      0.009         0.003 0.156 0.3
reset synchronizers             13     0     0.005      0.000         0     0.005 0.0
top level                       4,684  0     0          0.276         0     0.276 0.6
timing repair                   6,090  0     0          0.900         0     0.900 2.0
slew repair                     8,555  0     0          6.15          0     6.15  13.4
hold repair                     1,814  0     0          0.165         0     0.165 0.4
logic remapped by timing repair 729    0     0          0.060         0     0.060 0.1
port buffers                    714    0     0          0.321         0     0.321 0.7
clock tree                      778    0     0          0             2.45  2.45  5.3
spare cells                     988    0     0.114      0.001         0     0.115 0.2
taps                            1,829  0     0          0             0     0     0.0
------------------------------- ------ ----- ---------- ------------- ----- ----- ---------
total                           56,686 29.61 4.59       9.14          2.54  45.88 100.0
sign-off figures                       29.61 4.59       9.14          2.54  45.88
=============================== ====== ===== ========== ============= ===== ===== =========

Outside the macros the block draws 16.28 mW (17.08 mW in release 1.3). Hold
repair now adds 1,814 cells and 0.165 mW (6,317 cells and 1.01 mW), and timing
repair 6,090 cells and 0.900 mW (8,960 cells and 3.16 mW). Slew repair draws
6.15 mW (3.62 mW), because the write-data register's trees to the macros'
data pins are now built of slew repair cells alone. They hold 2,006 cells and
draw 4.60 mW (``scripts/power_breakdown.py trees`` on run 41), against 4,305
cells and 4.47 mW in release 1.3. The generator's tables of added cells and
of hold cells by endpoint need timing sessions on the clock tree and global
route databases, which were not run on release 1.4, so they are left out.

Power of the macros
~~~~~~~~~~~~~~~~~~~

Gating the macros' clocks took the macro power from 44.71 mW in release 1.3
(run 33) to 29.61 mW (run 41). That saving rests on the ``fakeram7_64x256``
view, which charges its clock pin 1.345 pJ on every rising and every falling
edge, whether or not the macro is accessed. What silicon saves depends on the
real macro's standby clock energy, the energy that its clock draws in cycles
without an access, so the saving of 15.10 mW is an estimate.

The sign-off's power also leaves the macros' data and address bus pins
(``wd_in`` and ``addr_in``) uncharged. By the view's own energies they add
10.97 mW on release 1.3 (Power and cell breakdown of release 1.3, record 032),
and ``scripts/power_breakdown.py macros`` gives the same 10.97 mW on run 41.
The macro figure is therefore low by about that amount on any release.

Static drop
~~~~~~~~~~~

The drop was computed at TT with the workload's power and ideal supplies on
the 28 M9 pin shapes. The worst VDD drop lies at the east edge of the data
channel, beside the east macro column, and the worst VSS drop at the west end
of the east strip's rails, beside the same column. No drop was computed at
SS.

The specification limits static drop to 2% of the supply on each rail, and the
drops of the levels of a hierarchy add. The SoC's grid must therefore keep its
own drop from the bumps to the block's pins within what is left of the SoC's
budget. The block uses 50% of the 2% budget on VDD and 35% on VSS (73% and
36% in release 1.3). If the SoC holds 2% on each rail from bump to cell,
0.99% (6.9 mV) on VDD and 1.30% (9.1 mV) on VSS are left for the SoC's grid
between the bumps and the block's M9 pins, provided every strap is joined
along its length, and the integrator shares that out among the SoC's levels.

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

The signal wire is 545,252 um with 569,272 vias, all of it on M2 to M7 (run 41,
557,477 um and 605,714 vias in release 1.3). The sign-off found no signal above
M7 and no supply above M9. The abstract obstructs M1 to M9 over the whole die,
so SoC signals must go round the block.

======== ============ ======
Layer    Wire (um)    Share
======== ============ ======
M2       62,783       11.5%
M3       121,985      22.4%
M4       109,432      20.1%
M5       116,242      21.3%
M6       73,470       13.5%
M7       61,341       11.2%
M1, M8,  0
M9
======== ============ ======

Scan
----

``scan_en`` = 1 selects scan shift, at 100 MHz on both clocks, and in
functional use it must be 0. The SRAMs are not enabled while it is 1. There
are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every scan flip-flop
has only an inverting output, and every chain but chain 15 also passes
inverters, so a chain inverts when its flip-flops and inverters add up to an
odd number. The synchronizer flip-flops are on no chain.

===== =========== ======== ========== =======
Chain Clock       Length   Inverters  Inverts
===== =========== ======== ========== =======
0     ``clk``     550      18         no
1     ``clk``     550      52         no
2     ``clk``     550      44         no
3     ``clk``     550      76         no
4     ``clk``     550      74         no
5     ``clk``     550      56         no
6     ``clk``     550      16         no
7     ``clk``     550      24         no
8     ``clk``     550      48         no
9     ``clk``     550      50         no
10    ``clk``     550      40         no
11    ``clk``     550      76         no
12    ``clk``     550      130        no
13    ``clk``     550      90         no
14    ``clk``     551      16         yes
15    ``reg_clk`` 54       0          no
===== =========== ======== ========== =======

The chains hold 8,305 flip-flops, 104 of them the spare flip-flops (plan of
rrob, section Spare cells). The scan shift check traced the chains of the final
netlist, counting the inverters on each chain's path, then shifted a pattern
through all 16 of them in 807 shift cycles and measured these lengths and
inversions (``make check-scan``, run 43)::

    PASS check-scan: 16 chains flushed, 8305 flip-flops, lengths 54 to 551, 807 shift cycles

The flow's chain report (``build/flow/place/scan_chains.rpt``) names the first
and last flip-flop of each chain. No spare starts or ends a chain.

Spare cells
-----------

The block carries 988 spare cells for fixes made in metal alone, in 26 clusters
spread so that every point of the cell rows lies within 24.0 um of one (``make
check-spares``, run 43). Each cluster holds six inverters, two buffers, four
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
open, and on any other spare that is not. Release 1.4 uses no spare.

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
by layer. In run 43, 96.9% of the 10,678 um of trunk wire lay on M5 to M7
(11.6% on M5, 39.3% on M6 and 46.0% on M7), against a target of 90%::

    PASS check-trunk: 96.9% of 10677.9 um of clock trunk wire on M5 to M7, target 90% or more

Limits of the hand-off
----------------------

* The block is signed off at its own level only. It has not been timed flat
  with the SoC, and the models have not been timed in the SoC.
* The kit has no antenna rules, so no antenna check was run, and the abstract
  gives its pins no antenna values.
* The sign-off's DRC ran the kit's deck on the GDS with the macros as black
  boxes, on 77 of the die's 384 windows (run 41), and 73,590 markers in 19
  rules that the kit's stock blocks also break were not judged. No DRC of
  further seeds on the release 1.4 layout is recorded yet, so the other 307
  windows are unchecked on it.
* The paths through the SRAMs rest on the macro's typical-only view in every
  model, the TT models included.
* The power of the macros is the fakeram view's, with the bus pins
  uncharged, and the saving of the gated macro clocks is an estimate (Power
  of the macros).
* The clock-net slew at SS has 3.4 ps in hand under the Arnoldi delay
  calculator and 4.7 ps under the default one (run 43, 5.8 and 7.3 ps in
  release 1.3). The SoC's extraction of the block's nets was not compared
  with the block's own.
* The port slacks in shift were not measured by edge group on release 1.4.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins with the macros as black boxes, and extracted no device.
* The kit has no layout for ``fakeram7_64x256``, so its eight instances are
  empty cells in ``rrob.gds``.
