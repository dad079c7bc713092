Power and area levers of release 1.4
====================================

Release 1.4 took its levers from the breakdown of release 1.3 (record 032)
and measured each on the layout before it was kept. Every build below went
from synthesis to the GDS on eight threads. Runs 38, 40 and 41 were then
signed off in full. The trials of run 39 were judged on the flow's own final
reports and the final DEF, and only the column registers' trial also got the
sign-off's power. A build from synthesis to the GDS took about four minutes, so
each lever was judged on its routed layout rather than at placement or global
route, and every trial of run 39 started from the same synthesized netlist but
those that change the RTL or synthesis.

Macro clocks (run 38)
---------------------

The RTL change of commit 6986453 clocks each macro through a clock gate
enabled by its registered chip enable. Run 38 built it with the clock tree
stage that hangs each gate where the tree branches (plan, Power), the kit's
delay cells in hold repair and margins of 6, 5 and 5 ps, but with the repair's
own padding of narrow endpoints still on. The macros' power does not depend on
the layout, so the macro figure shows the gates alone::

    power        4 of 4 items passed
    macro_power_mw 29.61 (release 1.3: 44.71)

======================== ================== =================
Figure (sign-off)        Release 1.3 (33)   Run 38
======================== ================== =================
power at TT              61.79 mW           46.19 mW
macros                   44.71 mW           29.61 mW
standard cells           17.08 mW           16.58 mW
cell area                8,408 um2          8,142 um2
placed cells             62,248             61,205
setup, func, SS          +43.5 ps           +38.8 ps
hold, FF                 +12.4 ps           +10.2 ps
static drop, worst rail  1.46%              1.17%
======================== ================== =================

The macros drew 15.10 mW less, against 15.09 mW estimated from release 1.3's
activity. The bench passed all 12 runs, and the two assertions on the gated
clocks held in each. Every other group of the sign-off passed. The record
check failed, as it must, because power and area moved by more than 2% from
the recorded release 1.3.

Flow trials (run 39)
--------------------

Each trial changed one thing against a base, A being run 38 and X6 the flow
that was kept. Cells are placed cells without taps, and area is the cell area
without taps, both from the final DEF by the kit's LEF sizes. Setup and hold
are the flow's own at SS and FF after the routed repair.

===== ========================================== ====== ======= ======= ====== ========== ========
Trial Change                                     Base   Cells   Area    Setup  Hold cells Hold FF
===== ========================================== ====== ======= ======= ====== ========== ========
A     run 38                                            61,205  8,142   +34.5  4,417      +8.3
X1    estimates from the extraction rules        A      61,828  8,198   +31.5  3,953      +8.7
X2    setup repair gives spare slack to area     A      61,687  8,211   +23.7  5,613      +7.9
X3    power recovery after setup repair at       A      61,815  8,196   +38.6  5,969      +9.4
      placement
X5    hold repair only under the margin          A      58,471  7,984   +52.7  1,795      +5.2
X6    X5 and the write-data trees held during    X5     54,849  7,917   +34.4  1,814      +5.1
      setup repair
X7    slew margin 5% in place of 10%             X6     54,220  7,894   +34.8  1,479      +5.1
X8    power recovery on global routes            X6     54,848  7,917   +34.8  1,813      +5.1
X9    synthesis at high effort                   X6     54,281  7,855   +31.7  1,943      +5.1
X10   a write-data register for each column      X6     56,986  8,177   +31.9  1,756      +5.1
X11   X10 with a slew margin of 5%               X10    56,909  8,181   +38.8  2,251      +5.1
===== ========================================== ====== ======= ======= ====== ========== ========

Hold repair without padding (X5) took 2,600 cells off, most of them the 2,100
that global-route repair had added to endpoints that met hold: the repair's
log said so itself::

    [INFO RSZ-9495] 1580 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area

Holding the write-data trees (X6) took a further 3,600 cells off. At
placement these trees reach the macros with 686 ps to spare before setup
repair, and setup repair had replaced their 4 to 5 slew buffers a net with
chains of up to ten, 2,761 cells, although no endpoint behind them was
late.

The two recovery trials changed nothing: the router's recovery on global
routes ends with ``The repair is taken back ... it saved no area, or it cost
slack``, and on placement it resized cells that later repair sized back.

X9 was signed off in full as run 40: 45.61 mW, 15.95 mW in the standard
cells, 7,855 um2 and hold +7.1 ps at FF. Its netlist, however, left one
compare point undecided against release 1.3's final netlist after 17 minutes
(``open u_alloc.arready$_SDFF_PP0_:data``), so the release comparison fails
on it, and synthesis stays at its default effort.

X10 is the RTL of ``runs/033-column-registers.patch``: a write-data register
for the west banks and one for the east banks, each loaded only for writes to
its column, and the history register fed from the column last written. The
sign-off's power step alone was run on it (the rest of that sign-off run was
stopped to free the cores):

===================== ======== ========
Figure                X6 (41)  X10
===================== ======== ========
standard cells (mW)   16.28    15.10
of which slew repair  5.95     4.56
placed cells          54,849   56,986
cell area (um2)       7,917    8,177
===================== ======== ========

It meets the standard-cell power target and breaks the placed-cell target,
because each column's 256 nets get buffer trees of their own. It was not
taken; the plan (Power) gives the reason.

The kept flow (run 41)
----------------------

X6 is commit 39e73e9 with synthesis at its default effort, signed off in full
as run 41:

======================== ================== ================= =====================
Figure (sign-off)        Release 1.3 (33)   Run 41            Target of release 1.4
======================== ================== ================= =====================
power at TT              61.79 mW           45.88 mW          55.6 mW, aim 49.4 mW
standard cells           17.08 mW           16.28 mW          15.4 mW
cell area                8,408 um2          7,916 um2         7,567 um2
placed cells             62,248             54,849            56,000
setup, func, SS          +43.5 ps           +46.8 ps          +20 ps
hold, SS / FF            +33.7 / +12.4 ps   +17.8 / +6.3 ps   +5 ps
data slew, SS            67.8 ps            68.9 ps           80 ps (limit)
clock-net slew, TT       24.9 ps            24.1 ps           50 ps (limit)
static drop, worst rail  1.46%              1.01%             2% (limit)
clock skew               35.3 ps            34.9 ps
======================== ================== ================= =====================

The standard cells' power and the cell area stay short of their targets.
Three levers aimed at each: for power the hold cells, the write-data trees
and the column registers, for area the hold cells, the write-data trees and
synthesis at high effort, with the recovery trials beside them. The data slew
is 1.1 ps above release 1.3's, at ``load_slew108105/A``, a slew repair buffer
whose net the repair fills to its 10% margin.

Not checked
-----------

The trials' power was not measured except for X10, and X10's other sign-off
groups did not run. The trials ran once each, so the spread between draws of
the same flow is not known for cell counts. Record 028 saw a one-register
change of the netlist move setup by 32.6 ps.
