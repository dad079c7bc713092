Levers of the 1 GHz grade
=========================

Release 1.4's layout misses the 1 GHz grade by 64.2 ps, and record 036 puts
the miss on the RVT share of deep logic rather than on depth or wire. This
record builds the layout again for the grade and takes the levers one at a
time on one base, each built to the GDS on eight threads (runs 47 to 56). The
RTL is release 1.4's throughout. The design review of the grade (design
review, I1 to I10) then found that the first trials had been steered by a
scan path, and the release layout is trial G7, built after it.

Base
----

Trial G0 is release 1.4's flow as it stood at commit 562cff9, with the 1 GHz
constraints (``constraints/rrob_1g_flow.sdc``) and nothing else changed. Its
setup repair turns to SLVT once LVT and RVT leave a miss, as release 1.4's
did, and at 1 GHz it does so at the clock tree and on the global routes. The
sign-off of ``signoff/rrob_1g.toml`` on it passed every check but the record,
which had no row for the new configuration yet (run 47)::

    SIGNOFF FAIL rrob_1g (not signed off): 27 passed; failed: record
    figures: setup_slack_ns=0.027025 hold_slack_ns=0.005774 power_mw=48.141 cell_area_um2=7688.6

G0 closes the grade without a change of RTL or floorplan, and is the base of
the levers below. Its worst internal path is the allocation path of the plan's
cycle budget (Speed grade), at +27.0 ps. Its weak points were those of release
1.4 made worse: the clock-net slew read 46.9 ps (48.8 ps with the Arnoldi
calculator), on a tree net that carried the clock gates of banks 2, 3, 6 and 7
to both macro columns, and the VSS drop read 0.72% at the clock gates and
gated-tree roots that the legalizer had put at the east strip's west edge.

Threshold voltage (L1)
----------------------

Trial L1 bars SLVT from every repair. It missed setup by 49.6 ps after the
clock tree and by 62.3 ps on the global routes (1.56 ns of negative slack),
and the flow stopped there, since routing gains some tens of picoseconds at
most (run 48). Judged on the global routes:

========================= ============ ============
Figure                    G0           L1
========================= ============ ============
setup at SS               +2.3 ps      -62.3 ps
negative slack in all     0            1.56 ns
LVT / SLVT after the tree 16.6 / 14.2% 32.6 / 0%
LVT / SLVT on the routes  21.5 / 9.4%  not reached
========================= ============ ============

No routed layout of L1 exists, so its power, leakage and area were not
measured. The design review later showed that the miss after the tree was
``scan_en`` into the test enable of ``u_req_table.u_command_queue.u_head_gate``
(design review, I1), not a functional path, so L1 does not show that the
function needs SLVT. Trial G4 below does not.

Clock tree and drop (G2)
------------------------

Trial G2 changes the clock tree stage (``flow/cts.tcl``):

* each macro's clock gate is fed from the net of the branch buffer nearest to
  the macro's clock buffer, among those that feed register leaf buffers, and
  stands within 20 um of the macro's buffer (design review, H5);
* a tree net that takes gates has its driver sized up until it meets the
  tree's 44 ps slew limit;
* the clock gates and the BUFx12f and BUFx16f clock drivers between the east
  strip's west edge and its VSS strap move onto the strap;
* the write-data walk also follows the HB delay cells (H4), which holds 2,688
  nets on the global routes where G0 held 2,034.

The first attempts failed in the tree stage. With the reach as a hard bound,
banks 3 and 7 had no branch buffer within 20 or even 40 um (32.0 and 43.0 um).
With the gates kept at their old branches but moved towards their macros, the
net ``clknet_7_4_0_clk`` carried four gates and read 52.9 ps even behind a
BUFx12f, which the stage refused. The kept version chooses the branch by its
distance to the macro, so each net carries fewer and nearer gates: the four
nets with gates read 32.1 to 40.3 ps. The first move of the strip's drivers
took 201 cells, repair buffers among them, and was narrowed to cells that
drive a clock net (13 cells). G2's sign-off was stopped in favour of G3
(run 49), so only the flow's figures and the clock-net check are given.

========================= ============ ============
Figure                    G0           G2
========================= ============ ============
setup at SS, global route +2.3 ps      +14.4 ps
setup at SS, final (flow) +15.8 ps     +38.9 ps
hold at FF, final (flow)  +5.1 ps      +5.2 ps
clock-net slew, default / 46.9 / 48.8  42.3 / 43.4
Arnoldi                   ps           ps
LVT / SLVT, final         21.5 / 9.4%  19.9 / 13.0%
========================= ============ ============

Hold margins (G3)
-----------------

Trial G3 is G2 with the routed layout's hold margin at 6 ps and a hold
uncertainty of 11 ps at the macros' clock pins in the flow (plan, Hold
repair). The margins come from G0: the flow's own hold at FF on its final
database was set beside the sign-off's for each of its 19,091 hold endpoints.
Where the flow read under 15 ps, the sign-off read at most 0.54 ps lower, and
under 20 ps at most 0.94 ps lower. At the macros' data pins it read up to
2.40 ps lower (``u_buffer.g_bank[3].u_sram.u_ram/addr_in[2]``). Release 1.3 gave
0.85 and 2.83 ps (record 032).

G3's sign-off passed every check but the record (run 50).

========================= ============ ============
Figure (sign-off)         G0           G3
========================= ============ ============
setup, func, SS           +27.0 ps     +39.3 ps
hold, func, SS / FF       +16.3 / +5.8 +17.8 / +7.7
                          ps           ps
power of the workload, TT 48.14 mW     48.33 mW
standard cells            18.07 mW     18.26 mW
leakage                   1.108 mW     1.121 mW
cell area                 7,688.6 um2  7,849.1 um2
placed cells              54,754       55,811
hold cells                1,491        1,476
LVT / SLVT                21.7% / 9.4% 21.8% / 10.5%
static drop VDD / VSS     0.96 / 0.72% 0.96 / 0.57%
clock-net slew, default / 46.9 / 48.8  43.1 / 44.4
Arnoldi                   ps           ps
data slew at SS           71.6 ps      73.7 ps
========================= ============ ============

The worst VSS drop moved from the east strip's clock drivers to the write-data
buffers at the channel's east edge. The added setup slack cost 161 um2 and
1,057 cells, most of them setup repair buffers (10,848 against 9,071).

After the design review
-----------------------

The flow's constraints gave the scan ports half the functional period, 500 ps
at 1 GHz, and setup repair spent SLVT cells on the ``scan_en`` tree: 954 in G0
and 1,714 in G3, 29% of G3's SLVT cells (design review, I1). The review also
found that the hold uncertainty at the macros' clock pins had taken away
their setup uncertainty in the flow (I2), and that SLVT repair had lifted the
bar on the SLVT ``xp`` and delay cells (I3).

Trial G4 gives the scan ports the whole period in the flow's constraints,
keeps the macros' setup uncertainty and the dont-use list, and bars SLVT again
after setup repair (run 51). It closed with no SLVT cell at all. Its sign-off
timed setup at +23.2 ps and hold at FF at +6.9 ps; the run was stopped after
its power check, in favour of G6. The clock-net check failed on it: a BUFx4
of the return gate's subtree drove two leaf buffers 53 um away, and the net
read 49.3 / 51.8 ps routed while the tree had built it to 44 ps on estimated
wires.

Trial G5 added a setup margin of 10 ps to G4's repair, for the +20 ps aim. It
missed by 29.7 ps after the tree and by 46.5 ps on the global routes, and the
flow stopped there (run 52), so the margin was not taken.

Trial G6 is G4 with the clock nets checked again on the global routes: a net
over the tree's 44 ps limit has its buffer or clock gate sized up along its
list (run 53). Two drivers were sized, the return gate's branch to BUFx6f
(36.2 ps) and one of the R output queue's to BUFx8. Three nets read 47.2 to
56.3 ps on the global-route estimate with the largest size already in place
and were left. Routed, two of them read 37.8 ps at most, and the third, the
root of a command queue entry's gated subtree behind a BUFx16f, reads 43.5 ps
(45.4 ps under the Arnoldi calculator). The global-route estimate of these
nets is pessimistic by up to 18 ps, so the check there sizes only where a
larger size exists. G6 signed off at 1 GHz with setup +23.3 ps, but its static
drop rose to 1.54% on VDD and 0.67% on VSS, at a BUFx12f of the history
register's gated subtree that the legalizer had put at the channel's west
edge, the unfed end of the VDD rails there.

Trial G7 moves the strongest clock drivers out of every band of one-ended
rails beside the macro columns, not only the east strip's (plan, Power grid):
102 cells moved. Its sign-off failed the electrical check (run 54): a delay
cell that the routed layout's hold round had put ahead of a BUFx24 of the
write-data tree drove it at 89.6 ps. The flow's own final report showed the
pin, but no stage stopped on it. The repair stage now stops on any pin over a
limit on the extracted layout, and was seen to refuse G7, and gives such pins
up to two rounds of slew repair on the extracted wires with the delay cells
free to it. Two rounds cleared G7's four pins. This layout is the release
layout: its sign-offs with ``--record`` passed at 1 GHz (run 55) and at
900 MHz (run 56).

========================= ============ ============ ============
Figure (sign-off, 1 GHz)  G0 (run 47)  G3 (run 50)  release
                                                    (run 55)
========================= ============ ============ ============
setup, func, SS           +27.0 ps     +39.3 ps     +15.6 ps
hold, func, SS / FF       +16.3 / +5.8 +17.8 / +7.7 +21.6 / +7.6
                          ps           ps           ps
power of the workload, TT 48.14 mW     48.33 mW     48.44 mW
standard cells            18.07 mW     18.26 mW     18.34 mW
leakage, macros / LVT /   1.031 /      not          1.031 /
RVT / SLVT (TT)           0.017 /      measured     0.020 /
                          0.006 /                   0.007 / 0 mW
                          0.054 mW
cell area                 7,688.6 um2  7,849.1 um2  7,892.9 um2
placed cells              54,754       55,811       56,426
hold cells                1,491        1,476        3,129
LVT / SLVT                21.7 / 9.4%  21.8 / 10.5% 25.0 / 0%
static drop VDD / VSS     0.96 / 0.72% 0.96 / 0.57% 0.99 / 0.55%
clock-net slew, default / 46.9 / 48.8  43.1 / 44.4  41.8 / 43.3
Arnoldi                   ps           ps           ps
data slew at SS           71.6 ps      73.7 ps      75.3 ps
========================= ============ ============ ============

The release layout keeps every figure within the grade's targets. Against
G3 it gives up 23.7 ps of setup slack: the scan ports no longer pull the
logic round them into SLVT, and the drivers moved out of the one-ended rails
lengthen some clock wires. Setup stays above 0 but below the +20 ps aim. With
no SLVT cell the standard cells leak 27 uW at TT against 77 uW in G0. The hold
cells doubled from G3 to the release layout; G3's setup and slew repair had
used 666 SLVT delay cells (design review, I3), which hold repair no longer
finds in place, but the count has not been traced further.

Not done
--------

The data slew rose from 68.9 ps in release 1.4 to 71.6 ps in G0 and 75.3 ps in
the release layout, at a slew repair buffer's input, within the 80 ps limit.
No trial with a tighter slew margin was built, so the trade is not measured.
The +20 ps setup aim is missed by 4.4 ps; the one trial aimed at it (G5) made
repair worse. G2 and G4 have no whole sign-off, and L1 has no routed layout.
Each trial was built once, so the differences between trials include the
different path that repair took after each change, which one build each does
not separate from the levers themselves.
