Integration of rrob in the wide outline
=======================================

The wide outline is a second layout of ``rrob``, for a second SoC. The block
is a hard macro on ASAP7, 231.390 by 154.170 um (35,673.4 um2), 1.5 times as
wide as tall, in about the area of the tall outline's 154.224 by 231.390 um.
It is closed as one flat level at 1 GHz at SS (0.63 V, 100 C) with 5% OCV and
4% aging, and it is signed off at the 1 GHz grade alone. Its behaviour at the
ports is that of the Interface of rrob.

Everything that this page does not describe is as in the Integration of rrob:
the boot sequence, the register port, the resets, scan use, the use of a spare
cell, the grade set-up script and the clock trunk report. The SoC takes those
sections as they stand.

This page describes the wide layout and views of commit f9a9001, made after
release 1.7. They are not a release. Their RTL is that of release 1.7 with a
head scan that keeps copies of the two requests behind each queue's head (plan
of rrob, section Head scan). The flow puts at most two macro clock gates on a
net of the clock tree, runs a clock round at the start of the ECO stage and
repairs setup there to +22 ps. The shift constraints leave ``scan_en`` free
and time it against both clocks (Integration of rrob, section Scan). The
pins, pin order, die, macro places, power grid, supply pins and functional
constraints are those of release 1.7.

Figures that name run 92 come from the sign-off of this layout with
``--record``, which passed with 28 checks passed and the rest not applicable.
Run 90 built the layout, and the project's own checks (scan, spares,
threshold voltage, clock trunk, clock-net slew and the drop with the
worst-case data) ran on it there. Figures of the views come from ``make
handoff OUTLINE=wide`` and ``make port-slacks OUTLINE=wide`` on run 90's
layout (run 94). The views' netlist and parasitics are byte-equal to run 90's
final ones, and run 92 signed off run 90's final DEF. Figures of the tall
outline are those of its layout of the same commit (runs 91 and 94), as the
Integration of rrob gives them, and figures of release 1.7's wide layout are
those of its sign-off (run 78) and views (run 82).

The wide outline against the tall
---------------------------------

============================ =============================== ===============================
Item                         Tall outline (run 91)           Wide outline (run 92)
============================ =============================== ===============================
die                          154.224 by 231.390 um           231.390 by 154.170 um
macros                       two columns of four, 30 um      four columns of two in a band
                             channel between them            above the south strip, a
                                                             31.12 um channel in each pair,
                                                             the two pairs abutting
AXI AR and R channels        west edge, M4                   south edge, M5
command and return ports     east edge, M4                   north edge, M5
clocks, resets, register     north edge, M5                  west edge, M4
port, scan
signal pins                  744                             744, the same names
supply pins                  VDD and VSS, 14 M9 straps each  VDD and VSS, 21 M9 straps each
grades signed off            1 GHz and 900 MHz               1 GHz
constraints                  ``rrob_1g_func.sdc``,           the same files
                             ``rrob_1g_shift.sdc``
setup, func, SS              +20.9 ps                        +36.9 ps
hold, func and shift, SS /   +8.4 / +6.0 ps                  +6.2 / +6.0 ps
FF
hold cells                   2,188                           1,974
threshold voltage            LVT 24.9%, RVT 73.1%,           LVT 20.9%, RVT 76.8%,
                             SLVT 2.0%                       SLVT 2.3%
static IR drop, VDD / VSS    0.79% / 0.48%                   0.62% / 0.56%
spare cells                  988 in 26 clusters              1,064 in 28 clusters, in rows
scan chains                  16, 8,825 flip-flops            16, 8,833 flip-flops
============================ =============================== ===============================

The corner, the derates, the uncertainties, the limits, the port budgets and
the register map are those of the tall outline. The cell and module in every
view are named ``rrob``, as in the tall outline, and only the file names
differ (Views). The spare cells are the tall outline's kinds and counts in
each cluster, placed in two staggered rows along the control band, in the
north strip and down the channels and end strips (the flow's spare site
report). The flow's floorplan and spare steps are those of release 1.7, so
the sites are too. Every cell row lies within 24.7 um of a cluster, and every
spare flip-flop is on a scan chain (``make check-spares``). The main chains
hold 585 or 586 flip-flops and chain 15 holds 54. Chains 3, 7, 11, 14 and 15
do not invert and the others do, which differs from the tall layout (``make
check-scan``, 842 shift cycles).

The slacks and drops are those of the sign-offs (runs 92 and 91), and the
project's checks and counts are those of run 90. The threshold voltage shares
were counted by ``make check-vt``, and the tall layout has 1,142 SLVT cells and
the wide one 1,334. The hold cells are the cells of the hold repair (named
``holdN``) in the final netlists. The wide layout's worst setup path at SS runs
from ``axi_rready`` to a clock gate of the R queue
(``u_buffer.u_r_queue.g_entry[1].u_gate.u_icg``). Its static drop is lower than
the tall layout's on VDD and higher on VSS (Power). Release 1.7's wide layout
had +32.9 ps of setup, +14.9 / +6.1 ps of hold, 1,342 hold cells and 0.52% /
0.58% of drop (run 78).

Port budgets
~~~~~~~~~~~~

The constraint files name the port groups by the tall outline's edges
(``west_inputs``, ``east_input_budget`` and so on). In the wide outline those
names stand for the same ports on other edges:

==================== =========================== =========== ============= ===========
Ports                Names in the constraints    Wide edge   Budget, 1 GHz Clock
==================== =========================== =========== ============= ===========
AXI inputs           ``west_inputs``             south       550 ps        ``clk``
AXI outputs          ``west_outputs``            south       500 ps        ``clk``
command and return   ``east_inputs``             north       400 ps        ``clk``
inputs
command and return   ``east_outputs``            north       400 ps        ``clk``
outputs
register port inputs ``register_inputs``         west        5 ns          ``reg_clk``
register port        ``register_outputs``        west        5 ns          ``reg_clk``
outputs
==================== =========================== =========== ============= ===========

Each budget counts from the mean clock arrival of the block's registers at that
corner, with a BUFx4_ASAP7_75t_L driving every input and 5 fF on every output,
and every minimum is 0, as in the Integration of rrob, section Port budgets.
In shift the scan ports have 5 ns, and ``scan_en`` has its 5 ns against both
``clk`` and ``reg_clk``, as in the tall outline (Integration of rrob, section
Scan).

Views
-----

``make handoff OUTLINE=wide`` writes the views into ``build/handoff_wide/``
from the final database of ``build/flow_wide``, and first rebuilds whatever of
that layout is out of date. ``HANDOFF_FROM`` names another folder with the
final database, DEF, netlist, SPEF and GDS, which is then taken as it stands.
Each file carries the outline in its name, so that the two sets of views
cannot be mixed up. The libraries of the models are named after the files
(``rrob_wide_SS_func``), and their cell is ``rrob``.

========================== ========================== ============== ================================
File                       Content                    Corner, mode   Written by
========================== ========================== ============== ================================
``rrob_wide.gds``          routed layout, macros as   all            the GDS merge of the final DEF,
                           empty cells                               copied
``rrob_wide.lef``          abstract with size, pins   all            ``flow/abstract.tcl``
                           and obstructions
``rrob_wide_SS_func.lib``  timing model               SS, func       ``flow/timing_model.tcl``
``rrob_wide_SS_shift.lib`` timing model               SS, shift      the same
``rrob_wide_TT_func.lib``  timing model               TT, func       the same
``rrob_wide_TT_shift.lib`` timing model               TT, shift      the same
``rrob_wide_FF_func.lib``  timing model               FF, func       the same
``rrob_wide_FF_shift.lib`` timing model               FF, shift      the same
``rrob_wide.v``            final netlist, flat        all            the flow's repair stage, copied
``rrob_wide.spef``         parasitics of the final    every corner   the flow's repair stage, copied
                           layout
``rrob_wide_func.sdc``     sign-off constraints of    every corner,  ``flow/constraints.tcl``
                           the 1 GHz grade, merged    func
``rrob_wide_shift.sdc``    the same                   every corner,  ``flow/constraints.tcl``
                                                      shift
``grade_setup.py``         grade set-up script        SS, TT, FF     ``scripts/grade_setup.py``,
                                                                     copied
``clock_trunk.rpt``        clock wire by layer        none           ``make check-trunk`` on the
                                                                     final DEF
========================== ========================== ============== ================================

Each model is written in a session of its own, which loads that corner's
libraries alone, as for the tall outline (Integration of rrob, section Timing
models). The merged constraints are the tall outline's merged files, byte for
byte, because the outlines read the same committed files. The shift models
therefore carry the setup and hold checks of ``scan_en`` against both clocks,
at the scan enables of the flip-flops and at the test enables of the clock
gates, and the SoC must time ``scan_en`` into the block in shift.
``grade_setup.py`` is the same script, and the SoC uses its Liberty copies as
described in the Integration of rrob, section Grade set-up script.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff OUTLINE=wide`` reads the abstract and the six models back in
OpenROAD against the layout, one session for each mode, compares the merged
constraint files with the committed ones in the timer (``check-handoff-sdc``)
and compares the views with the tall views of the reference release
(``check-handoff-wide``). That reference is release 1.5, whose tall views
release 1.6 kept, and ``make release-1.6`` builds them into
``build/release-1.6``. On these views both read-backs and the constraint check
passed (run 94)::

    PASS check-handoff-sdc: the merged SDCs of func, shift at SS, TT, FF match the committed ones item by item (clocks 48, derates 28, port budgets 15666, exceptions 108, design 6, clock queries 72, port queries 71424, timing 36, reading 6)

The comparison with the reference's tall views was not run. Release 1.6's
build is not on the machine that made these views, and building it would
build that release's layouts again, so the step stopped at reading the
reference and ``make handoff OUTLINE=wide`` ended with an error once every
view had been written, read back and checked::

    FAIL handoff-compare: cannot read the views: [Errno 2] No such file or directory: 'build/release-1.6/build/handoff/rrob.lef'

Had it run, it would also have found the shift constraints unequal, because
those of release 1.6 hold ``scan_en`` at 1 in shift. The ports that it judges
rest here on the read-back, which finds the abstract's 744 signal pins in each
of the six models and in the layout, and on the tall views of the same
commit, whose merged constraint files are byte-equal to these.

================================= =============================================
Check                             Result (views of commit f9a9001, run 94)
================================= =============================================
abstract size                     231.390 by 154.170 um, equal to the die
signal pins                       744, each on the layer, edge and shape that
                                  the layout gives it (316 south and 314 north
                                  on M5, 114 west on M4)
supply pins                       VDD and VSS, 21 shapes each, all on M9
obstructions                      M1 to M9 and the threshold layers over the
                                  whole die
pins of each model                744 in each of the six, the abstract's signal
                                  pins
model against the block           within 3.3 ps at every compared port, SS, TT
                                  and FF, both modes
clock-to-output by corner         shorter at each faster corner in both modes
merged against committed          equal item by item (``check-handoff-sdc``)
constraints
against the reference's tall      not run, release 1.6's build is not on the
views                             machine (``check-handoff-wide``)
================================= =============================================

The read-back compares the models with the block at the same ports as for
the tall outline. The largest difference is +3.3 ps, at the late arrival of
``axi_rdata[141]`` at SS, within the check's 5 ps.

The comparison with the tall views (``scripts/handoff_compare.py
--other-outline``) judges the ports and the constraints and reports the rest.
The constraints are compared without setting any grade back, since both
layouts are of the 1 GHz grade. It fails on a port that is renamed, missing or
added, on a port of another direction or bus width in any view, on any
constraint that is added, removed or changed, and on a view that is missing or
can't be read. ``make check-handoff-wide-fault OUTLINE=wide`` feeds it copies
of the views with one such fault each, and ``make port-slacks-fault
OUTLINE=wide`` feeds the port slacks a port group off one edge and a missing
abstract. Both refused every case on run 66's views, and neither was run on
release 1.7's views or on these.

Pins
----

Each signal pin is a shape 0.084 um deep and 0.024 um wide at the die edge.
The 256-bit buses ``axi_rdata`` and ``ret_data`` run along the macro band on
the south and north edges. The main scan chains' ports stand on the west edge
at the heights of their chains' strips, chains 0 to 10 below the group of the
register port and chains 11 to 14 above it. Chain 15 (``reg_clk``) starts that
group, whose middle holds ``clk`` and the resets. Every pin is where release
1.7 has it. ``scripts/pin_order.py`` writes from the final DEF of run 90 the
same tables, row for row, as from that of release 1.7's wide layout (run 78).

.. pin order, written by scripts/pin_order.py

The tables below were written by ``scripts/pin_order.py`` from the final DEF of
run 90. A row is a single pin or a run of a bus's bits, and places are the
pins' centres along the edge in um.

South edge
~~~~~~~~~~

316 pins on M5, from x = 26.412 to 177.612 um, 0.480 um apart or more, listed
from west to east.

============================= ===== ========= ========= =======
Pins                          Count Direction From (um) To (um)
============================= ===== ========= ========= =======
``axi_arvalid``               1     input     26.412    26.412
``axi_arready``               1     output    26.892    26.892
``axi_arid[0]`` to ``[7]``    8     input     27.372    30.732
``axi_araddr[0]`` to ``[33]`` 34    input     31.212    47.052
``axi_arlen[0]`` to ``[2]``   3     input     47.532    48.492
``axi_rvalid``                1     output    48.972    48.972
``axi_rready``                1     input     49.452    49.452
``axi_rlast``                 1     output    49.932    49.932
``axi_rid[0]`` to ``[7]``     8     output    50.412    53.772
``axi_rresp[0]`` to ``[1]``   2     output    54.252    54.732
``axi_rdata[0]`` to ``[255]`` 256   output    55.212    177.612
============================= ===== ========= ========= =======

North edge
~~~~~~~~~~

314 pins on M5, from x = 27.372 to 178.092 um, 0.480 um apart or more, listed
from west to east.

============================ ===== ========= ========= =======
Pins                         Count Direction From (um) To (um)
============================ ===== ========= ========= =======
``cmd_valid``                1     output    27.372    27.372
``cmd_ready``                1     input     27.852    27.852
``cmd_tag[0]`` to ``[7]``    8     output    28.332    31.692
``cmd_addr[0]`` to ``[33]``  34    output    32.172    48.012
``cmd_len[0]`` to ``[2]``    3     output    48.492    49.452
``ret_valid``                1     input     50.412    50.412
``ret_err``                  1     input     50.892    50.892
``ret_slot[0]`` to ``[8]``   9     input     51.372    55.212
``ret_data[0]`` to ``[255]`` 256   input     55.692    178.092
============================ ===== ========= ========= =======

West edge
~~~~~~~~~

114 pins on M4, from y = 5.292 to 150.876 um, 0.480 um apart or more, listed
from south to north.

============================ ===== ========= ========= =======
Pins                         Count Direction From (um) To (um)
============================ ===== ========= ========= =======
``scan_in[0]``               1     input     5.292     5.292
``scan_out[0]``              1     output    5.772     5.772
``scan_in[1]``               1     input     10.284    10.284
``scan_out[1]``              1     output    10.764    10.764
``scan_in[2]``               1     input     14.604    14.604
``scan_out[2]``              1     output    15.084    15.084
``scan_in[3]``               1     input     18.876    18.876
``scan_out[3]``              1     output    19.356    19.356
``scan_in[4]``               1     input     22.908    22.908
``scan_out[4]``              1     output    23.388    23.388
``scan_in[5]``               1     input     27.324    27.324
``scan_out[5]``              1     output    27.804    27.804
``scan_in[6]``               1     input     31.596    31.596
``scan_out[6]``              1     output    32.076    32.076
``scan_in[7]``               1     input     35.580    35.580
``scan_out[7]``              1     output    36.060    36.060
``scan_in[8]``               1     input     39.708    39.708
``scan_out[8]``              1     output    40.188    40.188
``scan_in[9]``               1     input     53.484    53.484
``scan_out[9]``              1     output    53.964    53.964
``scan_in[10]``              1     input     55.500    55.500
``scan_out[10]``             1     output    55.980    55.980
``scan_in[15]``              1     input     57.036    57.036
``scan_out[15]``             1     output    57.516    57.516
``reg_clk``                  1     input     57.996    57.996
``reg_rst_n``                1     input     58.476    58.476
``reg_req``                  1     input     58.956    58.956
``reg_write``                1     input     59.436    59.436
``reg_addr[0]`` to ``[8]``   9     input     59.916    63.756
``reg_wdata[0]`` to ``[31]`` 32    input     64.236    79.116
``scan_en``                  1     input     79.596    79.596
``clk``                      1     input     80.076    80.076
``rst_n``                    1     input     80.556    80.556
``reg_ack``                  1     output    81.036    81.036
``reg_error``                1     output    81.516    81.516
``reg_rdata[0]`` to ``[31]`` 32    output    81.996    96.876
``scan_in[11]``              1     input     97.500    97.500
``scan_out[11]``             1     output    97.980    97.980
``scan_in[12]``              1     input     132.684   132.684
``scan_out[12]``             1     output    133.164   133.164
``scan_in[13]``              1     input     144.684   144.684
``scan_out[13]``             1     output    145.164   145.164
``scan_in[14]``              1     input     150.396   150.396
``scan_out[14]``             1     output    150.876   150.876
============================ ===== ========= ========= =======

.. end of the pin order

Supply pins
~~~~~~~~~~~

The supply pins are the block's M9 straps, 21 for each net, 0.64 um wide, and
the straps of each net stand 10.8 um apart. The VSS straps start at
x = 5.76 um and run from y = 1.04 to 153.10 um, and the VDD straps start at
x = 11.16 um and run from y = 1.07 to 153.13 um, the shapes of release 1.7.
The SoC's grid must join every strap along its length.

Port slacks
-----------

The worst slack at the pins of each group in the functional mode at 1 GHz, in
ps, from ``make port-slacks OUTLINE=wide`` on the views (run 94). Each group
is named by the edge that the abstract gives its pins, and the check fails
where a group's pins lie on more than one edge or off the edges (``make
port-slacks-fault``). The figure of the same ports in the tall outline (run
94) is given in brackets.

================ ============= ============ ============= ============
Ports            Setup SS      Hold SS      Setup FF      Hold FF
================ ============= ============ ============= ============
south inputs     +36.5 (+22.7) +17.5        +210.9        +7.6 (+14.4)
south outputs    +145.6        +97.4        +306.4        +42.0
north inputs     +54.3 (+78.2) +42.1        +287.6        +6.6 (+11.8)
north outputs    +214.3        +190.7       +386.0        +90.9
west inputs      +4,826.1      +31.2        +4,901.6      +8.8 (+15.6)
west outputs     +4,493.5      +140.4       +4,747.7      +64.4
================ ============= ============ ============= ============

Both corners passed::

    PASS port-slacks: 6 port groups met at SS with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L
    PASS port-slacks: 6 port groups met at FF with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L

The south inputs keep the least setup at SS, +36.5 ps at ``axi_rready`` on its
path to a clock gate of the R queue, and the north inputs the least hold at
FF, +6.6 ps at ``ret_slot[6]`` on its path to ``u_ret_write.return_slot[6]``.
In release 1.7 the least were +39.7 ps at ``axi_rready`` and +8.0 ps at
``axi_araddr[15]``, both in the south inputs (run 82). The SoC must therefore
time setup at SS and hold at FF with the models where its driver or wire is
weaker than the constraints' BUFx4. The sign-off (run 92), read as in the
Integration of rrob, section Port budgets, names the same 24 pins and gives
slacks within 0.5 ps of these in every group. The reports
``build/checks_wide/port_slacks/SS.rpt`` and ``FF.rpt`` give the worst path of
each group in full.

Clocks
------

Both clocks enter at the west edge, ``clk`` at y = 80.076 um and ``reg_clk``
at y = 57.996 um. They run as in the tall outline (Integration of rrob,
section Clocks).

=========== =================== ===================== ============================
Clock       Mean arrival at the Port registers from   Models' clock tree arcs
            registers (SS / TT  the mean (SS / TT /   (SS / TT / FF, views of
            / FF, run 92)       FF, run 92)           run 94)
=========== =================== ===================== ============================
``clk``     306.4 / 228.8 /     within 15.0 / 14.0 /  256.6 to 327.8 /
            182.0 ps (309.4 /   13.3 ps (17.1 / 13.5  193.0 to 248.9 /
            231.8 / 184.8 ps)   / 11.9 ps)            156.5 to 203.8 ps
                                                      (261.5 to 315.0 /
                                                      198.0 to 236.7 /
                                                      161.8 to 195.0 ps)
``reg_clk`` 70.9 / 51.6 /       within 1.3 / 1.2 /    42.3 to 47.7 /
            40.6 ps (63.5 /     1.2 ps (0.5 / 0.4 /   32.7 to 36.9 /
            45.8 / 35.2 ps)     0.4 ps)               27.3 to 31.1 ps
                                                      (39.6 to 43.3 /
                                                      29.8 to 32.4 /
                                                      24.3 to 26.3 ps)
=========== =================== ===================== ============================

The figures in brackets are those of the tall outline (run 91 and its
views). The arrivals were measured by the sign-off with a BUFx4 driving each
clock pin, and the port budgets count from them. The limit on the port
registers' distance from the mean is 5% of the ``clk`` period, 50.0 ps. The
farthest of them at SS is ``u_ret_write.return_slot[1]`` at 321.4 ps, 15.0 ps
behind the mean. The sign-off's clock skew (``clock_skew_ns``) is 59.9 ps
(38.7 ps in the tall outline), its clock latency (``clock_latency_ns``) is
the mean ``clk`` arrival at SS, 306.4 ps, and the worst clock slew at the
registers' clock pins is 26.3 ps at TT (25.7 ps). In release 1.7 (run 78)
the arrival was 290.2 ps and the skew 40.0 ps. The models' arcs are the rising
tables of ``min_clock_tree_path`` and ``max_clock_tree_path`` at an ideal
transition on the pin. ``make port-slacks`` reads a mean ``clk`` arrival of
306.4 ps at SS and 182.0 ps at FF from the hand-off SPEF, the sign-off's
figures to 0.1 ps, since the flow extracts as the sign-off does. The flow's
final reports of run 90 give the ``clk`` latency at SS as 263.7 ps with the
early derate to 379.2 ps with the late one. The SoC's clock tree must clock the
registers that talk to ``rrob`` at the mean arrival, or take the difference
out of the budgets.

The models state a minimum ``clk`` period of 961.2 ps at SS, 702.3 ps at TT
and 591.9 ps at FF in both modes (974.5, 721.1 and 563.0 ps in the tall
outline), so at SS the 1 GHz grade meets it by 38.8 ps. For ``reg_clk`` it is
606.7, 419.3 and 305.4 ps. The clock-to-output at ``axi_rvalid`` read back
through the clock tree arcs is 498.0 ps at SS, 361.5 ps at TT and 275.7 ps at
FF (590.4, 422.1 and 314.8 ps in the tall outline, 581.8, 422.0 and 318.0 ps
in release 1.7's wide views).

The clock trunk report of run 90's final DEF puts 93.6% of the 12,353 um of
trunk wire on M5 to M7 (7.9% on M5, 46.8% on M6 and 39.0% on M7), against a
target of 90%. The worst clock-net slew at SS is 43.5 ps with the default
delay calculator and 44.6 ps with Arnoldi, against the limit of 50 ps (``make
check-clock-slew``, at ``clkbuf_5_0__f_u_buffer__02924_/A``). Release 1.7 read
95.0% of 11,160 um and 45.0 and 45.8 ps.

Power
-----

The figures below come from the sign-off report of the wide layout
(``report.json`` of the sign-off's output folder). They are the report's
figures named in the last column, so that a later sign-off run replaces them
row by row, with its run in the column's head. Power is that of the
testbench's workload in the functional mode at 1 GHz and TT, with activity from
a run without cell delays, and drop is a share of 0.70 V at TT.

=============================== ================= ================= ===========================
Figure                          Wide outline      Tall outline      Figure in the sign-off
                                (run 92)          (run 91)          report
=============================== ================= ================= ===========================
power at TT, workload           47.73 mW          47.32 mW          ``power_mw``
macros                          30.19 mW          30.09 mW          ``macro_power_mw``
combinational cells             8.60 mW           8.72 mW           ``combinational_power_mw``
sequential cells                5.47 mW           5.33 mW           ``sequential_power_mw``
clock network                   3.47 mW           3.19 mW           ``clock_power_mw``
internal power                  14.45 mW          14.18 mW          ``internal_power_mw``
switching power                 8.20 mW           8.07 mW           ``switching_power_mw``
leakage                         1.08 mW           1.08 mW           ``leakage_power_mw``
workload                        10,833 ns,        10,833 ns,        ``workload_ns``,
                                517.1 nJ          512.7 nJ          ``workload_energy_nj``
static IR drop, VDD             0.62% (4.37 mV)   0.79% (5.50 mV)   item ``drop/VDD`` of the
                                                                    check ``ir``
static IR drop, VSS             0.56% (3.94 mV)   0.48% (3.38 mV)   item ``drop/VSS``
=============================== ================= ================= ===========================

The four groups add up to the total. The macro figure holds the
specification's fixed 3 mW for each macro, and the macros' data and address
pins are left uncharged, as in the tall outline (Integration of rrob, section
Power of the macros). Release 1.7's wide layout drew 47.55 mW, with 0.52% on
VDD and 0.58% on VSS (run 78). The trees from the two write-data registers to
the macros' data pins hold 1,250 slew repair cells for the west half and 1,458
for the east half, and those cells draw 1.43 and 1.47 mW
(``scripts/power_breakdown.py trees`` on run 92). In release 1.7 they were
1,361 and 1,548 cells drawing 1.40 and 1.39 mW (run 78).

The worst VDD drop at the workload lies at the clock buffer
``clkbuf_2_2__f_u_buffer__02914_`` (158.60, 75.87 um) and the worst VSS drop at
the clock buffer ``clkbuf_8_0_0_clk`` (216.14, 127.44 um). In release 1.7 they
lay at the clock buffers ``clkbuf_leaf_0_clk`` and ``clkbuf_2_2__f_clk``. The
VSS drop meets the project's aim of 0.61%.

The block has no say over the data that it is given. At most one half's
write-data register loads in a cycle, so the worst case is one half's trees at
one toggle a cycle with the other half's still. With the read path at one
toggle a cycle too and every other net at 0.11, ``make check-drop-data`` (the
analysis of Static drop with the worst-case write and read data, record 046)
reads 1.23% on VDD and 1.14% on VSS, both with the east half written (run 90),
against 1.36% and 1.19% on release 1.7's layout. The case with the write data
alone (record 047), which read 1.25% and 1.19% on release 1.7's layout, was
not run on this one.

If the SoC holds 2% on each rail from bump to cell, the following is left for
its grid between the bumps and the block's M9 pins, provided every strap is
joined along its length.

=============================== ============= ============= =================
Data                            Block's drop, Share of the  Left to the SoC,
                                VDD / VSS     2% budget     VDD / VSS
=============================== ============= ============= =================
workload (run 92)               0.62 / 0.56%  31 / 28%      1.38% (9.6 mV) /
                                                            1.44% (10.1 mV)
worst-case write and read data  1.23 / 1.14%  61 / 57%      0.77% (5.4 mV) /
(run 90)                                                    0.86% (6.0 mV)
=============================== ============= ============= =================

An SoC whose traffic can flip the write or read data in every cycle, as LPDDR5
training with checkerboards does, should take the row of the worst-case data.

Rebuilding on a new wide layout
-------------------------------

Once ``build/flow_wide`` holds a new final layout, the views, their checks,
the port slacks and this page's pin tables are rebuilt with::

    make handoff OUTLINE=wide
    make check-handoff-wide-fault OUTLINE=wide
    make port-slacks port-slacks-fault OUTLINE=wide
    python3 scripts/pin_order.py --def build/flow_wide/final/rrob.def \
        --source "the final DEF of run N (flow of commit C)" --doc doc/integration_wide.rst

``make handoff OUTLINE=wide`` builds release 1.6's views with ``make
release-1.6`` when ``build/release-1.6/build/handoff`` holds none, and
``RELEASE_16_HANDOFF`` names another folder of them. ``make
check-handoff-releases OUTLINE=wide`` compares the views with release 1.6's
wide views (``RELEASE_16_WIDE_HANDOFF``). A layout that must not be rebuilt is
given with ``HANDOFF_FROM`` (and ``HANDOFF_LOGS`` for the logs of the view
sessions). The figures of the tables above are then read again from the new
reports, and each table names the run that made them.

Not measured
------------

* The block is signed off at its own level only, and the wide models have not
  been timed in a SoC.
* The wide outline is not signed off at 900 MHz, and no port slacks at
  900 MHz were measured.
* The port slacks in shift were not measured by edge group.
* The views were not compared with the reference's tall views nor with
  release 1.7's or 1.6's wide views (Checks of the views). The pins rest on
  the read-back and on the pin order tables (Pins).
* The sign-off's DRC ran on 77 of the die's 384 windows (run 92), and 81,266
  markers in 19 rules that the kit's stock blocks also break were not judged.
  No DRC of further seeds on this layout is recorded, so the other 307 windows
  are unchecked on it.
* The worst-case drop comes from the project's own analysis (``make
  check-drop-data``), which the sign-off does not repeat, and rests on the
  static grid alone. The case with the write data alone was not run, and the
  dynamic drop was not analysed (Power).
* The kit has no antenna rules and no device-level LVS deck. The sign-off's LVS
  traced the GDS's metal and vias to the cells' pins with the macros as black
  boxes, and the macros are empty cells in ``rrob_wide.gds``, as in the tall
  outline.
