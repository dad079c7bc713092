Floorplan for 16 queues
=======================

``NUM_QUEUES`` is 16 from RTL commit accfbdd. The floorplan had been fixed at 32
queues, and at 16 the synthesized cells (as scan flip-flops) and the macros filled
only 49.7% of that core, against the 52% of the plan. The core was therefore
sized afresh from the first synthesis at 16 queues: 5,692 um2 of cells with their
scan twins and 12,449 um2 of macros need 34,886 um2 of core at 52%. With the
1.08 um margin and a die 1.5 times as tall as wide, that is 2,816 sites by 849
rows. The width is a whole number of M1 tracks.

==================== ====================== ======================
Item                 Run 7 (32 queues)      Run 8 (16 queues)
==================== ====================== ======================
core                 2,880 sites, 868 rows  2,816 sites, 849 rows
die                  157.680 by 236.520 um  154.224 by 231.390 um
height over width    1.5000                 1.5004
start utilization    52.5%                  52.0%
control region       48.0 um                45.0 um
channel              26.0 um                26.0 um
east strip           15.02 um               14.56 um
columns              y 21.70 to 214.90      y 18.06 to 211.26
==================== ====================== ======================

The control region is the free width, so it lost the 3 um that the core lost and
the east strip stayed above its 14 um. The columns stay centred, with 18 um of
rows above and below them.

``make ci-flow`` on this floorplan, with the placement settings of run 7:

================================= =============================================
Figure                            Value
================================= =============================================
cells, synthesis / placement      36,336 / 46,958
WNS / TNS at SS, ideal clocks     +42.3 / 0 ps
hold at SS, ideal clocks          -1.1 ps
SLVT share                        0% (LVT 22.2%, RVT 77.8%)
design area, macros left out      7,269 um2
floorplan and scan check          PASS, 0 targets missed, 8,201 scan flip-flops
early sign-off                    SIGNOFF PARTIAL, all five checks passed
equivalence of the placed netlist equal, exit 0
================================= =============================================

The worst path is still the head scan's grant lookup (``g_queue[3].pending`` to
``g_queue[10].following[4]``). The control region and channel widths were
changed again by the routing runs (``010-channel-congestion.rst``).
