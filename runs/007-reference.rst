Reference placement
===================

This run is the flow's present reference: RTL at commit f2a3bd2 with
``NUM_QUEUES`` = 32, the functional constraints of ``constraints/rrob_flow.sdc``
and ``make ci-flow`` from synthesis to the checks.

Floorplan
---------

The floorplan was fixed from the first synthesis: 42,500 cells of 5,700 um2,
with 9,400 flip-flops that grow by 0.073 um2 each as scan flip-flops, and
12,449 um2 of macros give 52.5% of the core at the start.

====================== =====================================================
Item                   Value
====================== =====================================================
die                    157.680 by 236.520 um, height over width 1.5000
core                   2,880 sites by 868 rows, 1.08 um inside the die
control region         48.0 um (x 1.08 to 49.08)
west macro column      four macros, MY, pins east, x 49.08 to 82.33
data channel           26.0 um (x 82.33 to 108.33)
east macro column      four macros, R0, pins west, x 108.33 to 141.58
east strip             15.02 um
columns                y 21.70 to 214.90, 2.0 um between macros, 21.6 um
                       to the die edge above and below
macro halo             1.5 um, no rows inside it
taps                   2,250, every 25 um, also in the short rows
utilization            52.5% at the start, 58% after placement
====================== =====================================================

Pins are on M4 at the west and east edges and on M5 at the north edge, at
least 0.48 um apart. ``axi_rdata`` lies on the west edge and ``ret_data`` on
the east edge within the height of the macro columns (y 21.9 to 149.5).

The power grid has M1 and M2 rails, 16 M8 straps of each net 0.288 um wide
and 14.58 um apart, each on a rail of its own net (VSS on rail 8 + 54k, VDD 27
rows above), and 1.6 um M9 straps every 10.8 um. Via stacks join the rails and
the macros' M4 stripes to every M9 strap that crosses them, with a cut pitch
of 0.114 um, and M8 joins M9 where they cross. No strap runs on M3 to M7. The
M8 straps stop where a macro column begins, so they cover the control region
and the rows above and below the columns, while the channel and the east
strip are fed by M9 alone. Both nets pass the grid check.

Timing at placement
-------------------

================================ ===========
Figure                           Value
================================ ===========
WNS / TNS, setup at SS           +11.8 / 0 ps
hold at SS, ideal clocks         -1.2 ps
pins over the slew limit         0
SLVT share                       0% (LVT 30.4%, RVT 69.6%)
cells / standard cell area       60,322 / 8,801 um2
================================ ===========

The flow lists the worst path from each of the worst start points. Cells
count every cell between the registers, logic leaves out buffers and
inverters:

======== ===== ===== ================================================ ==================================================
Slack    Cells Logic Start                                            End
======== ===== ===== ================================================ ==================================================
+11.8    36    20    ``u_head_scan.g_queue[5].pending``               ``u_head_scan.g_queue[26].following[5]``
+31.0    35    22    ``u_head_scan.g_queue[12].pending``              ``u_head_scan.g_queue[12].following[3]``
+53.1    29    19    ``u_alloc.lookup_size[2]``                       ``u_req_table.command_tag[0]``
+55.0    25    14    ``u_head_scan.grant_lookup_slot[2]``             ``u_head_scan.g_queue[25].current``
+55.2    31    18    ``u_buffer.in_flight[1]``                        ``u_buffer.g_bank[7].port_address[0]``
+56.9    26    13    ``u_ret_write.write_mask[5]``                    ``u_head_scan.grant_entry[4]``
+57.6    28    15    ``u_alloc.free_map[75]``                         ``u_alloc.arready``
+64.0    12    7     ``axi_rready``                                   ``u_buffer.in_flight[2]``
======== ===== ===== ================================================ ==================================================

The worst path runs from a queue's pending flag through the round-robin grant
over all queues and the lookup of the granted entry into each queue's
``following`` register, 1,028 ps of the 1,040 ps available. With 12 ps in hand
under ideal clocks it is the first candidate for an RTL change, since the
clock tree will cost skew. Next come the single-cycle allocation loop
(``u_alloc`` into ``u_req_table``) and the bank mask from the east input
register (``u_ret_write.write_mask``) into the arbiter, as the plan expects.
The run before the RTL commit f2a3bd2 had +62.4 ps, with its worst paths in
the grant lookup of ``u_head_scan`` and the allocation loop.

Scan
----

9,403 flip-flops are scan flip-flops; the twelve synchronizer stages stay plain.
Chains 0 to 14 run on ``clk`` with 623 or 624 cells each, in strips of equal
count from west to east, each down the west half of its strip and up the east
half, so both ends lie below their pins at the north edge. Chain 15 runs on
``reg_clk`` with 54 cells. ``scan_en`` reaches every SE pin through its
buffer tree.

Checks
------

================================= ======================================
Check                             Result
================================= ======================================
equivalence of the placed netlist proved equal, exit 0, 10 s
early sign-off                    SIGNOFF PARTIAL: lock, placement,
                                  constrained, exceptions and sdc passed
floorplan and scan check          PASS, 0 targets missed
same check, faulty settings       FAIL as it must, 4 targets missed
================================= ======================================

Not checked here: routing, the clock tree, hold with a built tree, IR drop and
the sign-off decks. The picture is ``doc/images/rrob_placed.png``.
