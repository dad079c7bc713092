Routed reference and the first full sign-off
============================================

This run is the flow's present reference: RTL at commit 71fdd7f with
``NUM_QUEUES`` = 16, built by ``make signoff SIGNOFF_FLAGS=--record`` from
synthesis to the GDS, with the sign-off and the project's checks behind it. The
picture of the routed layout is ``doc/images/rrob_routed.png``.

The first full sign-off, on the layout before this one, failed four checks:

=========== =================================================== =========================
Check       Finding                                             Fix
=========== =================================================== =========================
electrical  53 ports met logic with no buffer between           a buffer on every
                                                                switching port
drc         1,320 markers of M7.W.2, largest M7 width across    M9 straps 0.64 um wide
            the track 640 nm, at the stacks under the M9        (were 1.6 um)
            straps, whose M7 pads were 1.514 um wide
ir          VSS 2.23% (15.6 mV at x 77.0 um), beside the west   M9 straps of each net
            macro column, where the nearest VSS stack in the    10.8 um apart (were
            channel was 14.6 um away                            21.6 um)
structure   bit 0 of ``axi_rresp`` constant, bits 31 to 6 of    listed under ``[[allow]]``
            ``reg_wdata`` unread                                with their reasons
=========== =================================================== =========================

The plan's drop estimate already assumed M9 straps of each net 10.8 um apart.
The narrower straps leave a smaller share of the tracks under their stacks
(12% against 15%).
A fifth failure, a reset crossing into ``u_port_reset`` with no
``[[crossing]]`` entry, is answered by an entry in the crossing list.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 500 s
   PASS  clocks       16 of 16 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 1240 s
   PASS  routing      6 of 6 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1394 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 75220 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 242 s
   SIGNOFF PASS rrob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote its first row to ``runs/signoff.csv`` in this run, so it had
nothing to compare. ``antenna`` has nothing to judge, since the kit has no
antenna rules.

=============== ======== ======== ======== ======== ========
Slack (ps)      func SS  func FF  shift SS shift FF func TT
=============== ======== ======== ======== ======== ========
setup           +53.3    +251.1   +801.9   +969.3   +175.1
hold            +31.8    +9.9     +31.8    +9.9     +17.1
output setup    +173.7   +358.4   +4,572   +4,787   +288.4
output hold     +108.7   +47.9    +95.0    +42.5    +70.6
=============== ======== ======== ======== ======== ========

No endpoint fails, so TNS is 0 everywhere. The worst setup path runs from
``axi_rready`` to a clock gate enable of the R output queue, on the west input
budget. The worst hold at FF is a scan input of the head scan
(``g_queue[10].pointer[4]``).

================================ =============================================
Figure                           Value
================================ =============================================
placed cells / cell area         59,540 / 8,033 um2, 58.9% of the core with
                                 taps and macros
SLVT share                       0% (LVT 21.0%, RVT 79.0%)
mean clock arrival, clk          274 ps at SS, 204 at TT, 161 at FF
clock skew / port skew at SS     37.0 ps / 22.5 ps (at most 55.6)
clock slew at TT                 24.5 ps (at most 50)
data slew, worst at SS           67.6 ps (at most 80)
global route overflow            22 tracks over the adjusted capacity, 32
                                 after repair, no edge short of tracks
router markers                   0 at the router's end, 0 at sign-off
wire length / vias               537,868 um / 591,024
clock trunk on M5 to M7          97.0% of 11,756 um (target 90%)
static IR drop                   VDD 1.36% (9.5 mV), VSS 1.19% (8.3 mV)
power at TT, workload            61.8 mW, 44.7 of them in the macros
================================ =============================================

The project's checks all passed on the final netlist and DEF: the four-state
reset check (five runs), the scan shift (16 chains, 8,201 flip-flops, 54 to 544
long), the SLVT share and the clock trunk.

Repair stage
------------

The repair stage had nothing to do in this run. In the run before, the routed
design had 11 pins over a limit at SS (three data slews up to 119.5 ps, and
clock pins up to 1.3 ps over 50), and the stage ran one round: three cells
resized and two buffers for the slews, 451 hold buffers, and a detailed route of
the changed nets from 70 markers to 0. The clock pins stayed 1.3 ps over the
flow's estimate, since design repair leaves clock nets alone, and sign-off,
which extracts afresh, found them within the limit.

Not checked here
----------------

Paths through the macros rest on their typical-only view and are estimates,
and so is the macros' share of power and IR drop. The DRC deck ran on 77 of
the 384 windows of 10 um. The macros are black boxes in the GDS and at LVS.
