Integration of rrob in the wide outline
=======================================

The wide outline is a second layout of release 1.5's RTL, for a second SoC,
and is the new layout of release 1.6. The block is a hard macro on ASAP7,
231.390 by 154.170 um (35,673.4 um2), 1.5 times as wide as tall, in about the
area of the tall outline's 154.224 by 231.390 um. It is closed as one flat
level at 1 GHz at SS (0.63 V, 100 C) with 5% OCV and 4% aging, and it is
signed off at the 1 GHz grade alone. Its behaviour at the ports is that of the
Interface of rrob.

Everything that this page does not describe is as in the Integration of rrob:
the boot sequence, the register port, the resets, scan use, the use of a spare
cell, the grade set-up script and the clock trunk report. The SoC takes those
sections as they stand.

Figures that name run 66 come from the release layout, built by the flow of
commit 9a10add. Its sign-off with ``--record`` passed, with 28 checks passed
and the rest not applicable, and wrote the ``rrob_wide`` rows of
``runs/signoff.csv``. The project's own checks (scan, spares, threshold
voltage, clock-net slew and the rest) were run on the same build. Figures of
the views come from ``make handoff OUTLINE=wide`` and ``make port-slacks
OUTLINE=wide`` on run 66's build. Figures of the tall outline are those of
release 1.5 (runs 55 and 57), as the Integration of rrob gives them. Levers of
the wide outline (record 042) compares the release layout with the first wide
layout (run 61).

The wide outline against the tall
---------------------------------

============================ =============================== ===============================
Item                         Tall outline (release 1.5)      Wide outline (run 66)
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
setup, func, SS              +15.6 ps                        +28.7 ps
hold, func and shift, SS /   +21.6 / +7.6 ps                 +9.6 / +6.1 ps
FF
threshold voltage            LVT 25.2%, RVT 74.8%, SLVT 0    LVT 27.1%, RVT 72.9%, SLVT 0
static IR drop, VDD / VSS    0.99% / 0.55%                   1.03% / 0.96%
spare cells                  988 in 26 clusters              1,064 in 28 clusters, in rows
scan chains                  16, 8,305 flip-flops            16, 8,313 flip-flops
============================ =============================== ===============================

The RTL, the corner, the derates, the uncertainties, the limits, the port
budgets and the register map are those of release 1.5. The cell and module
in every view are named ``rrob``, as in the tall outline, and only the file
names differ (Views). The spare cells are the tall outline's kinds and
counts in each cluster, placed in two staggered rows along the control band,
in the north strip and down the channels and end strips. Every cell row lies
within 24.7 um of a cluster, and every spare flip-flop is on a scan chain
(``make check-spares``).

The slacks and drops are those of the sign-offs (run 66 and run 55). The wide
layout's threshold voltage shares were counted by ``make check-vt``, and the
tall layout's come from its flow's final report. Neither layout has an SLVT
cell. The wide layout's worst setup path at SS runs from ``axi_arvalid`` to
``u_alloc.arready``. Its static drop is close to the tall layout's on VDD and
0.41% of the supply higher on VSS, which leaves less of the SoC's budget on VSS
to the SoC's grid (Power).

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
byte, because the outlines read the same committed files. ``grade_setup.py``
is the same script, and the SoC uses its Liberty copies as described in the
Integration of rrob, section Grade set-up script.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff OUTLINE=wide`` reads the abstract and the six models back in
OpenROAD against the layout, one session for each mode, compares the merged
constraint files with the committed ones in the timer (``check-handoff-sdc``)
and compares the views with release 1.5's tall views (``check-handoff-wide``).
On run 66's views both read-backs passed. The first ``make handoff`` ran
beside the release run's sign-offs, and the constraint check's session at SS
timed out after 900 s; run again on the same views with the machine less
loaded, the constraint check and the comparison passed::

    PASS check-handoff-sdc: the merged SDCs of func, shift at SS, TT, FF match the committed ones item by item
    PASS handoff-compare: ports equal by name, direction and width in the abstract, the netlist and 6 timing
      models, constraints equal; outline, pin places, models, netlist and parasitics reported

The merged files are byte-equal to release 1.5's merged files.

================================= =============================================
Check                             Result (views of run 66)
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
model against the block           within 2.7 ps at every compared port, SS, TT
                                  and FF, both modes
clock-to-output by corner         shorter at each faster corner in both modes
merged against committed          equal item by item (``check-handoff-sdc``)
constraints
against release 1.5's views       ports and constraints equal
                                  (``check-handoff-wide``)
================================= =============================================

The comparison with release 1.5's views (``scripts/handoff_compare.py
--other-outline``) judges the ports and the constraints and reports the rest.
The constraints are compared without setting any grade back, since both
layouts are of the 1 GHz grade. It fails on a port that is renamed, missing or
added, on a port of another direction or bus width in any view, on any
constraint that is added, removed or changed, and on a view that is missing or
can't be read. ``make check-handoff-wide-fault OUTLINE=wide`` feeds it copies
of the views with one such fault each. It refused each of them on the views
of run 66, and ``make port-slacks-fault OUTLINE=wide`` refused a port group
off one edge and a missing abstract.

Pins
----

Each signal pin is a shape 0.084 um deep and 0.024 um wide at the die edge.
The 256-bit buses ``axi_rdata`` and ``ret_data`` run along the macro band on
the south and north edges. The main scan chains' ports stand on the west edge
at the heights of their chains' strips, chains 0 to 10 below the group of the
register port and chains 11 to 14 above it. Chain 15 (``reg_clk``) starts that
group, whose middle holds ``clk`` and the resets.

.. pin order, written by scripts/pin_order.py

The tables below were written by ``scripts/pin_order.py`` from the final DEF of
run 66 (flow of commit 9a10add). A row is a single pin or a run of a bus's
bits, and places are the pins' centres along the edge in um.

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
x = 11.16 um and run from y = 1.07 to 153.13 um (views of run 66). The SoC's
grid must join every strap along its length.

Port slacks
-----------

The worst slack at the pins of each group in the functional mode at 1 GHz, in
ps, from ``make port-slacks OUTLINE=wide`` on the views of run 66. Each group
is named by the edge that the abstract gives its pins, and the check fails
where a group's pins lie on more than one edge or off the edges (``make
port-slacks-fault``). The release 1.5 figure of the same ports in the tall
outline (run 57) is given in brackets.

================ ============= ============ ============= ============
Ports            Setup SS      Hold SS      Setup FF      Hold FF
================ ============= ============ ============= ============
south inputs     +27.9 (+24.2) +30.1        +206.7        +11.2 (+14.2)
south outputs    +146.0        +100.5       +318.6        +44.1
north inputs     +40.6 (+50.2) +23.9        +302.6        +9.3 (+14.2)
north outputs    +195.3        +194.3       +384.8        +96.0
west inputs      +4,827.4      +34.3        +4,900.7      +10.9 (+10.6)
west outputs     +4,586.6      +139.5       +4,789.4      +63.9
================ ============= ============ ============= ============

Both corners passed::

    PASS port-slacks: 6 port groups met at SS with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L
    PASS port-slacks: 6 port groups met at FF with a clk period of 1000 ps, inputs driven by BUFx4_ASAP7_75t_L

The north inputs keep 9.6 ps less setup at SS than the tall outline's east
inputs, at ``cmd_ready``, so the SoC must time setup at SS with the models
where its driver or wire is weaker than the constraints' BUFx4. At FF the
north inputs keep the least hold, +9.3 ps at ``ret_slot[4]``, against +14.2 ps
in the tall outline. The reports ``build/checks_wide/port_slacks/SS.rpt`` and
``FF.rpt`` give the worst path of each group in full.

Clocks
------

Both clocks enter at the west edge, ``clk`` at y = 80.076 um and ``reg_clk``
at y = 57.996 um. They run as in the tall outline (Integration of rrob,
section Clocks).

=========== =================== ===================== ============================
Clock       Mean arrival at the Port registers from   Models' clock tree arcs
            registers (SS / TT  the mean (SS / TT /   (SS / TT / FF, views of
            / FF, run 66)       FF, run 66)           run 66)
=========== =================== ===================== ============================
``clk``     295.5 / 219.6 /     within 16.5 / 10.8 /  249.4 to 320.7 /
            173.8 ps (304 / 228 8.0 ps (16.5 / 13.4 / 188.5 to 232.5 /
            / 183 ps)           12.1 ps)              151.0 to 186.2 ps
                                                      (254.5 to 335.1 /
                                                      192.2 to 247.6 /
                                                      156.4 to 199.6 ps)
``reg_clk`` 69.1 / 50.3 /       within 0.8 / 0.8 /    42.3 to 50.5 /
            39.4 ps (63 / 45 /  0.8 ps (0.6 / 0.5 /   32.6 to 37.6 /
            35 ps)              0.5 ps)               27.1 to 30.9 ps
                                                      (40.2 to 47.0 /
                                                      30.2 to 33.9 /
                                                      24.5 to 26.9 ps)
=========== =================== ===================== ============================

The figures in brackets are those of the tall outline (run 55 and the views of
run 57). The arrivals were measured by the sign-off with a BUFx4 driving each
clock pin, and the port budgets count from them. The limit on the port
registers' distance from the mean is 5% of the ``clk`` period, 50.0 ps. The
farthest of them at SS is ``u_ret_write.return_slot[3]`` at 311.9 ps, 16.5 ps
behind the mean. The sign-off's clock skew is 33.3 ps (41.2 ps in the tall
outline), and the worst clock slew at the registers' clock pins is 24.3 ps at
TT (23.7 ps). The models' arcs are the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables at an ideal transition on the pin. ``make
port-slacks`` reads a mean ``clk`` arrival of 295.5 ps at SS and 173.8 ps at FF
from the hand-off SPEF, the sign-off's figures, since the flow extracts as the
sign-off does. The flow's final reports (run 66) give the ``clk`` latency at SS
as 254.7 ps with the early derate to 348.4 ps with the late one. The SoC's
clock tree must clock the registers that talk to ``rrob`` at the mean arrival,
or take the difference out of the budgets.

The models state a minimum ``clk`` period of 969.6 ps at SS, 686.4 ps at TT
and 528.1 ps at FF in both modes (990.3, 709.2 and 538.1 ps in the tall
outline), so at SS the 1 GHz grade meets it by 30.4 ps. For ``reg_clk`` it is
682.8, 472.6 and 343.7 ps. The clock-to-output at ``axi_rvalid`` read back
through the clock tree arcs is 559.3 ps at SS, 401.5 ps at TT and 300.7 ps at
FF (565.9, 402.8 and 299.3 ps in the tall outline).

The clock trunk report of run 66's final DEF puts 95.5% of the 11,025 um of
trunk wire on M5 to M7 (8.4% on M5, 56.7% on M6 and 30.4% on M7), against a
target of 90%. The worst clock-net slew at SS is 41.4 ps with the default
delay calculator and 43.2 ps with Arnoldi, against the limit of 50 ps (``make
check-clock-slew``, at ``clkbuf_3_1__f_clk/A``).

Power
-----

The figures below come from the sign-off report of the wide layout
(``report.json`` of the sign-off's output folder). They are the report's
figures named in the last column, so that a later sign-off run replaces them
row by row, with its run in the column's head. Power is that of the
testbench's workload in the functional mode at 1 GHz and TT, with activity from
a run without cell delays, and drop is a share of 0.70 V at TT.

=============================== ================= ================= ===========================
Figure                          Wide outline      Tall outline,     Figure in the sign-off
                                (run 66)          release 1.5       report
                                                  (run 55)
=============================== ================= ================= ===========================
power at TT, workload           49.02 mW          48.44 mW          ``power_mw``
macros                          30.13 mW          30.09 mW          ``macro_power_mw``
combinational cells             10.45 mW          10.08 mW          ``combinational_power_mw``
sequential cells                5.32 mW           4.99 mW           ``sequential_power_mw``
clock network                   3.12 mW           3.28 mW           ``clock_power_mw``
internal power                  14.73 mW          14.62 mW          ``internal_power_mw``
switching power                 9.23 mW           8.76 mW           ``switching_power_mw``
leakage                         1.06 mW           1.06 mW           ``leakage_power_mw``
workload                        10,833 ns,        10,833 ns,        ``workload_ns``,
                                531.1 nJ          524.7 nJ          ``workload_energy_nj``
static IR drop, VDD             1.03% (7.22 mV)   0.99% (6.92 mV)   item ``drop/VDD`` of the
                                                                    check ``ir``
static IR drop, VSS             0.96% (6.74 mV)   0.55% (3.83 mV)   item ``drop/VSS``
=============================== ================= ================= ===========================

The four groups add up to the total. The macro figure holds the
specification's fixed 3 mW for each macro, and the macros' data and address
pins are left uncharged, as in the tall outline (Integration of rrob, section
Power of the macros). The worst VDD drop lies at ``load_slew112516``
(81.9, 117.5 um) and the worst VSS drop at ``load_slew111698``
(151.7, 113.4 um). Both are slew repair buffers of the write-data trees at the
one-ended rail ends beside the channels, 5.75 um from the far net's strap
(Levers of the wide outline, record 042). If the SoC holds 2% on each rail from
bump to cell, 0.97% (6.8 mV) on VDD and 1.04% (7.3 mV) on VSS are left for the
SoC's grid between the bumps and the block's M9 pins, provided every strap is
joined along its length. The VSS drop is within the specification's 2% but
misses the project's aim of 0.61%.

Rebuilding on a new wide layout
-------------------------------

Once ``build/flow_wide`` holds a new final layout, the views, their checks,
the port slacks and this page's pin tables are rebuilt with::

    make handoff OUTLINE=wide
    make check-handoff-wide-fault OUTLINE=wide
    make port-slacks port-slacks-fault OUTLINE=wide
    python3 scripts/pin_order.py --def build/flow_wide/final/rrob.def \
        --source "the final DEF of run N (flow of commit C)" --doc doc/integration_wide.rst

``make handoff OUTLINE=wide`` builds release 1.5's tall views with ``make
release-1.5`` when ``build/release-1.5/build/handoff`` holds none, and
``RELEASE_15_HANDOFF`` names another folder of them. A layout that must not be
rebuilt is given with ``HANDOFF_FROM`` (and ``HANDOFF_LOGS`` for the logs of
the view sessions). The figures of the tables above are then read again from
the new reports, and each table names the run that made them.

Not measured
------------

* The block is signed off at its own level only, and the wide models have not
  been timed in a SoC.
* The wide outline is not signed off at 900 MHz, and no port slacks at
  900 MHz were measured.
* The port slacks in shift were not measured by edge group.
* The sign-off's DRC ran on 77 of the die's 384 windows (run 66), and 77,353
  markers in 18 rules that the kit's stock blocks also break were not judged.
  The other windows are left to record 043.
* The static drop rests on the workload's power. With every write-data bit
  flipping each cycle the project's own analysis reads 2.20% on VDD and 2.13%
  on VSS, over 2% (record 044), which the SoC's budget for the block must
  take into account if its traffic can do that.
* The port slacks come from the hand-off SPEF, and the sign-off's own port
  slacks by edge group were not read.
* The kit has no antenna rules and no device-level LVS deck. The sign-off's LVS
  traced the GDS's metal and vias to the cells' pins with the macros as black
  boxes, and the macros are empty cells in ``rrob_wide.gds``, as in the tall
  outline.
