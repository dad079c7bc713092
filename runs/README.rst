Runs
====

Each row is one run of the flow at full size, on eight pinned threads. Up to
run 8, timing is at SS with the functional constraints (5% OCV, 4% aging, 33 ps
setup uncertainty), ideal clocks and wires estimated from placement, so hold
before the clock tree is only indicative, and the overflow column gives the
global placement's density overflow. From run 9 on, hold is the worse of SS and
FF with propagated clocks, and from run 10 on the overflow is the global route's
tracks over its adjusted capacity (no run had an edge short of tracks). DRC is
the router's marker count at the end of detailed routing. Cells are placed
standard cells without taps or fill, and the area is that of the standard cells
with taps, without the eight macros (12,449 um2). Run 12 gives the sign-off's
own figures, whose area leaves out taps and fill.

=== =============================== ============ ======== ======== ========= ======== ===== ========== ======
Run Record                          Stage        WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Area (um2) Cells
=== =============================== ============ ======== ======== ========= ======== ===== ========== ======
1   ``001-scan-swap.rst``           scan         failed   n/a      n/a       n/a      n/a   n/a        42,547
2   ``002-first-placement.rst``     detail place +76.3    0        not run   0.10     n/a   not kept   62,839
3   ``003-buffering.rst``           detail place +39.2    0        not run   0.10     n/a   8,776      59,946
4   ``004-equivalence-job.rst``     equivalence  n/a      n/a      n/a       n/a      n/a   n/a        n/a
5   ``005-slews-after-repair.rst``  detail place +62.4    0        -0.5      0.10     n/a   8,618      59,401
6   ``006-queue-count.rst``         detail place +65.0    0        see rec.  0.10     n/a   7,350      49,995
7   ``007-reference.rst``           detail place +11.8    0        -1.2      0.10     n/a   8,801      60,322
8   ``008-floorplan-16-queues.rst`` detail place +42.3    0        -1.1      0.10     n/a   7,269      46,958
9   ``009-clock-tree.rst``          clock tree   +23.4    0        +10.0     n/a      n/a   not kept   54,836
10  ``010-channel-congestion.rst``  global route +11.6    0        +9.6      33       n/a   8,180      59,821
11  ``011-supply-cuts.rst``         detail route +38.4    0        +8.3      33       3,168 8,180      59,821
12  ``012-routed-reference.rst``    sign-off     +53.3    0        +9.9      32       0     8,033      59,540
13  Hand-off views, below           hand-off     as 12    as 12    as 12     as 12    as 12 as 12      as 12
14  ``014-clean-release.rst``       sign-off     +53.3    0        +9.9      32       0     8,033      59,540
15  ``014-clean-release.rst``       sign-off     +53.3    0        +9.9      32       0     8,033      59,540
16  ``016-drc-windows.rst``         DRC only     as 15    as 15    as 15     as 15    0     as 15      as 15
17  ``017-sram-clock-buffers.rst``  detail route +33.6    0        +10.2     n/a      0     n/a        60,246
18  ``018-release.rst``             sign-off     +53.3    0        +9.9      32       0     8,033      59,540
19  ``018-release.rst``             hand-off     as 18    as 18    as 18     as 18    as 18 as 18      as 18
20  ``020-clock-net-slew.rst``      sign-off grp +64.6    0        +11.0     16       0     n/a        58,702
21  ``021-release-1.1.rst``         sign-off     +38.0    0        +10.6     13       0     8,177      59,488
22  ``022-drc-windows-1.1.rst``     DRC only     as 21    as 21    as 21     as 21    0     as 21      as 21
23  ``021-release-1.1.rst``         sign-off     +38.0    0        +10.6     13       0     8,177      59,488
24  ``021-release-1.1.rst``         hand-off     as 23    as 23    as 23     as 23    as 23 as 23      as 23
25  ``025-drc-windows-1.1.rst``     DRC only     as 23    as 23    as 23     as 23    0     as 23      as 23
26  ``026-metal-eco.rst``           sign-off grp +38.0    0        +10.6     n/a      0     8,177      59,488
27  ``026-metal-eco.rst``           sign-off     +38.0    0        +10.6     n/a      0     8,177      59,488
28  ``027-release-1.2.rst``         sign-off     +38.0    0        +10.6     13       0     8,177      59,488
29  ``027-release-1.2.rst``         hand-off     as 28    as 28    as 28     as 28    as 28 as 28      as 28
30  ``026-metal-eco.rst``           DRC only     as 27    as 27    as 27     n/a      0     as 27      as 27
31  ``028-spare-trace.rst``         sign-off grp see rec. 0        see rec.  n/a      0     n/a        n/a
32  ``029-spare-design.rst``        sign-off grp +54.4    0        +10.3     17       0     n/a        60,281
33  ``031-release-1.3.rst``         sign-off     +43.5    0        +12.4     18       0     8,408      62,248
34  ``031-release-1.3.rst``         hand-off     as 33    as 33    as 33     as 33    as 33 as 33      as 33
35  ``030-drc-windows-1.3.rst``     DRC only     as 33    as 33    as 33     as 33    0     as 33      as 33
36  ``031-release-1.3.rst``         sign-off     +43.5    0        +12.4     18       0     8,408      62,248
37  ``031-release-1.3.rst``         hand-off     as 36    as 36    as 36     as 36    as 36 as 36      as 36
38  ``033-power-levers.rst``        sign-off     +38.8    0        +10.2     not kept 0     8,142      61,205
39  ``033-power-levers.rst``        final (flow) see rec. see rec. see rec.  see rec. 0     see rec.   see rec.
40  ``033-power-levers.rst``        sign-off     +41.2    0        +7.1      16       0     7,855      54,281
41  ``033-power-levers.rst``        sign-off     +46.8    0        +6.3      14       0     7,916      54,849
42  ``033-power-levers.rst``        sign-off     as 41    as 41    as 41     as 41    as 41 as 41      as 41
43  ``033-power-levers.rst``        checks       as 41    as 41    as 41     as 41    as 41 as 41      as 41
44  ``034-drc-windows-1.4.rst``     DRC only     as 41    as 41    as 41     as 41    0     as 41      as 41
45  ``035-release-1.4.rst``         sign-off     +46.8    0        +6.3      14       0     7,916      54,849
46  ``035-release-1.4.rst``         hand-off     as 45    as 45    as 45     as 45    as 45 as 45      as 45
47  ``037-speed-grade-levers.rst``  sign-off     +27.0    0        +5.8      10       0     7,689      54,754
48  ``037-speed-grade-levers.rst``  global route -62.3    -1,560.5 n/a       12       n/a   n/a        n/a
49  ``037-speed-grade-levers.rst``  final (flow) +38.9    0        +5.2      10       0     see rec.   see rec.
50  ``037-speed-grade-levers.rst``  sign-off     +39.3    0        +7.7      7        0     7,849      55,811
51  ``037-speed-grade-levers.rst``  sign-off     +23.2    0        +6.9      see rec. 0     see rec.   see rec.
52  ``037-speed-grade-levers.rst``  global route -46.5    see rec. n/a       see rec. n/a   n/a        n/a
53  ``037-speed-grade-levers.rst``  sign-off     +23.3    0        +6.6      see rec. 0     7,906      56,336
54  ``037-speed-grade-levers.rst``  sign-off     +15.6    0        +7.6      see rec. 0     7,893      56,426
55  ``037-speed-grade-levers.rst``  sign-off     +15.6    0        +7.6      see rec. 0     7,893      56,426
56  ``037-speed-grade-levers.rst``  sign-off     +70.6    0        +7.6      see rec. 0     7,893      56,426
57  ``037-speed-grade-levers.rst``  hand-off     as 55    as 55    as 55     as 55    as 55 as 55      as 55
58  ``038-drc-windows-1.5.rst``     DRC only     as 55    as 55    as 55     as 55    0     as 55      as 55
59  ``039-release-1.5.rst``         sign-off     +15.6    0        +7.6      see rec. 0     7,893      56,426
60  ``039-release-1.5.rst``         hand-off     as 59    as 59    as 59     as 59    as 59 as 59      as 59
61  ``042-wide-outline.rst``        sign-off     +20.1    0        +7.5      see rec. 0     8,076      56,321
62  ``042-wide-outline.rst``        sign-off     +20.1    0        +7.5      see rec. 0     8,077      56,349
63  ``042-wide-outline.rst``        final (flow) +14.1    0        +6.1      see rec. 0     8,077      56,049
64  ``042-wide-outline.rst``        sign-off     +38.3    0        +7.4      see rec. 0     8,019      56,346
65  ``042-wide-outline.rst``        final (flow) +14.5    0        +6.1      see rec. 0     7,962      57,301
66  ``042-wide-outline.rst``        sign-off     +28.7    0        +6.1      see rec. 0     8,060      55,613
67  ``038-drc-windows-1.5.rst``     DRC only     as 55    as 55    as 55     as 55    0     as 55      as 55
68  ``043-drc-windows-wide.rst``    DRC only     as 66    as 66    as 66     as 66    0     as 66      as 66
69  ``044-drop-data-activity.rst``  drop         as 66    as 66    as 66     as 66    as 66 as 66      as 66
70  ``045-release-1.6.rst``         sign-off     see rec. see rec. see rec.  see rec. 0     see rec.   see rec.
71  ``045-release-1.6.rst``         hand-off     as 66    as 66    as 66     as 66    as 66 as 66      as 66
72  ``047-drop-levers.rst``         final (flow) +15.6    0        +6.1      see rec. 0     stopped    see rec.
73  ``047-drop-levers.rst``         sign-off     see rec. 0        see rec.  see rec. 0     see rec.   see rec.
74  ``047-drop-levers.rst``         sign-off     see rec. 0        see rec.  see rec. 0     see rec.   see rec.
75  ``047-drop-levers.rst``         sign-off     +37.8    0        +6.1      see rec. 0     8,293      57,948
76  ``047-drop-levers.rst``         sign-off     see rec. 0        see rec.  see rec. 0     see rec.   see rec.
77  ``049-release-1.7.rst``         sign-off     +41.4    0        +6.0      see rec. 0     8,154      56,795
78  ``049-release-1.7.rst``         sign-off     +32.9    0        +6.1      see rec. 0     8,293      57,967
79  ``049-release-1.7.rst``         sign-off     +92.4    0        +6.0      as 77    as 77 as 77      as 77
80  ``046-drop-worst-data.rst``     drop         as 76    as 76    as 76     as 76    as 76 as 76      as 76
81  ``048-drc-windows-1.7.rst``     DRC only     as 76    as 76    as 76     as 76    0     as 76      as 76
82  ``049-release-1.7.rst``         hand-off     as 76    as 76    as 76     as 76    as 76 as 76      as 76
83  ``049-release-1.7.rst``         sign-off     see rec. see rec. see rec.  see rec. 0     see rec.   see rec.
84  ``050-head-scan-rate.rst``      global route see rec. see rec. see rec.  see rec. n/a   see rec.   57,794
85  ``050-head-scan-rate.rst``      final (flow) stopped  see rec. see rec.  see rec. 0     stopped    see rec.
86  ``050-head-scan-rate.rst``      final (flow) stopped  see rec. see rec.  see rec. 0     stopped    see rec.
87  ``050-head-scan-rate.rst``      final (flow) stopped  see rec. see rec.  see rec. 0     stopped    see rec.
88  ``050-head-scan-rate.rst``      final (flow) see rec. 0        see rec.  see rec. 0     see rec.   see rec.
89  ``050-head-scan-rate.rst``      sign-off     failed   n/a      see rec.  as 88    0     see rec.   see rec.
90  ``050-head-scan-rate.rst``      sign-off     see rec. 0        see rec.  34 / 55  0     see rec.   see rec.
91  ``050-head-scan-rate.rst``      sign-off     +20.9    0        +5.5      as 90    0     8,241      57,428
92  ``050-head-scan-rate.rst``      sign-off     +36.9    0        +6.0      as 90    0     8,399      58,500
93  ``050-head-scan-rate.rst``      sign-off     +71.9    0        +5.5      as 91    as 91 as 91      as 91
94  ``050-head-scan-rate.rst``      hand-off     as 90    as 90    as 90     as 90    as 90 as 90      as 90
=== =============================== ============ ======== ======== ========= ======== ===== ========== ======

Run 6 is the trial at ``NUM_QUEUES`` = 16; its record has the other sizes.
Run 16 is the DRC group alone on four more seeds of windows. Run 17 is a trial
of larger SRAM clock buffers, judged by the flow's slacks and the clock-net
slew check and not taken; its cells are the flow's count. Run 18 is the clean
sign-off of release 1.0 with the release bars, and run 19 its hand-off build.
Run 20 tried three changes to the clock tree stage on the placed database of
1.0 and took the second, judged by the sign-off's timing, electrical and power
groups, whose figures its row gives (cells are the flow's count). Run 21
renewed ``signoff.csv`` on the layout of release 1.1, run 22 is the DRC group
alone on further seeds of windows of that layout, run 23 is the clean sign-off
of release 1.1 with the release bars, and run 24 its hand-off build.
Run 25 is the DRC group alone on further seeds of the release 1.1 layout,
rebuilt from its sources on a new machine. Run 26 is the metal-only stage of
release 1.2 (``make eco-layout``) on that layout and the sign-off groups of
``signoff/rrob_eco.toml`` that need no bench, run 27 the whole sign-off of
that configuration with ``--record``, run 28 the clean ``make signoff`` of both
releases with the release bars, run 29 its hand-off build, and run 30 the DRC
group of ``signoff/rrob_eco.toml`` on the seeds that cover the windows that the
change's wires cross. The rows of 26, 27 and 30 give the 1.2 layout, whose
cells are those of 1.1; its overflow is n/a because the change's stage routes
five nets and reports no global route figure.
Run 31 is five builds to the GDS on release 1.1's and 1.3's RTL, with and
without spares, each with the sign-off's timing group (record 028). Run 32 is
B4 of that record, the layout with release 1.3's spares before the pins of
release 1.2 were kept, with that group. Run 33 is the whole sign-off of the
final layout (release 1.2's pins and the hold round) with ``--record``, run
34 the project's checks, ``make handoff`` and ``make release-checks`` in the
same build, run 35 the DRC group on further seeds of the same layout, and run
36 the clean ``make signoff`` of release 1.3 with the release bars, and run 37
``make handoff`` in the build of run 36.
Run 38 is release 1.4's gated RTL with release 1.3's hold padding, signed off
in full. Run 39 is eleven flow trials to the GDS on the gated RTL, judged by
the flow's own final reports (record 033 has each). Run 40 is the trial with
synthesis at high effort, signed off in full, and run 41 the kept flow signed
off in full. Run 42 is the sign-off of run 41's layout with ``--record``, run
43 the project's checks and ``make handoff`` on the same build, run 44 the
DRC group on further seeds of the same layout, run 45 the clean ``make
signoff`` of release 1.4 with the release bars, and run 46 ``make handoff`` in
the build of run 45.
From run 47 the rows are of the 1 GHz grade, timed at 1.000 ns with its port
budgets. Run 47 is trial G0, release 1.4's flow with the 1 GHz constraints,
signed off in full. Run 48 is trial L1 with SLVT barred, which the flow
stopped on the global routes. Run 49 is trial G2, the clock tree stage's
changes, judged by the flow's final reports and the clock-net slew check,
and run 50 trial G3, G2 with the new hold margins, signed off in full; it was
the release layout up to the design review. Run 51 is trial G4 after the
review, whose sign-off was stopped after its power check, run 52 trial G5,
which the flow stopped on the global routes, run 53 trial G6 signed off in
full, and run 54 trial G7, whose sign-off failed the electrical check. Run 55
is the release layout, G7 with the repair stage's slew rounds, signed off at
1 GHz with ``--record``, and run 56 the same layout signed off at 900 MHz
with ``--record`` (its setup is at 1.111 ns).
Run 57 is the hand-off views and ``make port-slacks`` on run 55's build, for
the integration notes, run 58 the DRC group on further seeds of the release
layout, run 59 the clean ``make signoff SIGNOFF_FLAGS=--release`` of release
1.5, which signs the layout off under both grades, and run 60 ``make
handoff`` in the build of run 59.
From run 61 the rows are of the wide outline (record 042), at the 1 GHz grade;
its rows give the wide layout's figures, and ``as 55`` the tall one's. Run 61
is trial W0, the first wide layout, signed off in full; runs 62 and 64 are
trials W1 and W3 with the sign-off's slack, electrical, power, drop, corner
and parasitics checks; runs 63 and 65 are trials W2 and W4, judged by the
flow's final reports (their hold is FF timed without aging in 63); and run 66
is the wide release layout signed off with ``--record``. Run 67 is the DRC
group on further seeds of the tall layout, run 68 on seeds of the wide
layout, and run 69 the project's own static drop analysis of both layouts
with the write-data activity raised (record 044). Run 70 is the clean ``make
signoff SIGNOFF_FLAGS=--release`` of release 1.6, which builds and signs off
both layouts and release 1.5 and compares the tall views with 1.5's, and run 71
``make handoff OUTLINE=wide`` on run 66's build, whose layout run 70 rebuilt
byte for byte.

``signoff.csv`` holds the main figures of runs 55 (``rrob_1g``), 56
(``rrob``) and 66 (``rrob_wide``) as the sign-off wrote them (``--record``); later sign-off runs of
each configuration are held to them within 2%. In release 1.4 it held those of
run 42, and in release 1.3 those of run 33. Up to release 1.2 it held those of run 21, and the rows named
``rrob-eco``, which held those of run 27, left with release 1.2's
configuration.

Before release 1.3, ``signoff.csv`` held the main figures of run 21 as the sign-off wrote them
(``make signoff SIGNOFF_FLAGS=--record``), and later sign-off runs of
``signoff/rrob.toml`` are held to them within 2%. Up to release 1.0 it held
those of run 12. The rows named ``rrob-eco`` are those of run 27, which later
runs of ``signoff/rrob_eco.toml`` are held to.

Cells by unit
-------------

Counts from run 12 (RTL at commit 71fdd7f, ``NUM_QUEUES`` = 16). Synthesis
keeps the unit hierarchy, so a cell's flat name starts with its unit. The top
level holds the inverters at output ports, since every flip-flop has only a
QN output, and the logic that synthesis merged across unit borders. Cells that
the back end adds for slew, load, timing, hold and the clock trees have names of
their own.

==================== ========== ========= ========== ============ =======
Unit                 Synthesis  Placement Clock tree Global route Final
==================== ========== ========= ========== ============ =======
``u_alloc``          2,937      2,848     2,834      2,834        2,834
``u_req_table``      6,798      6,758     6,740      6,738        6,738
``u_ret_write``      4,827      4,720     4,707      4,707        4,707
``u_head_scan``      5,888      5,701     5,653      5,647        5,647
``u_buffer``         6,046      5,831     5,800      5,800        5,800
``u_regs``           4,671      4,628     4,619      4,617        4,617
reset synchronizers  9          9         9          9            9
top level            5,132      4,866     4,797      4,785        4,785
added by the flow    0          17,903    22,985     24,396       24,396
total                36,308     53,264    58,144     59,533       59,533
==================== ========== ========= ========== ============ =======

Placement adds 715 port buffers, 10,675 buffers for the 80 ps slew limit and
5,500 for setup (8,732 in, 3,225 taken out). The clock tree stage adds 847 clock
buffers, 2,965 hold buffers and 1,100 for setup, and global routing another
1,388 hold buffers. The sign-off counts 59,540 placed cells on the final DEF.

Run times
---------

From run 12, on eight pinned threads with the grade's Liberty copies in place
(``make kit`` takes another 45 s): synthesis 9 s, floorplan and power grid 3 s,
scan swap 1 s, global placement 15 s, stitching 2 s, repair and detailed
placement 12 s, clock tree and its repair 28 s, global route and its repair
18 s, detailed route, fill and extraction 12 s, the repair stage 7 s when it has
nothing to repair, and the GDS merge 56 s. ``make ci-flow`` takes about two
minutes. ``make signoff`` on a built layout took 28.6 minutes, 25 of them in the
sign-off command and the rest in the project's checks. In run 18, on a clean
checkout with the release bars and other runs beside it, the flow to the GDS
took 2.5 minutes and the whole target 49.2 minutes.

Hand-off views
--------------

Run 13 is ``make handoff`` in a build folder of its own, with the RTL at commit
71fdd7f, on four pinned threads. It rebuilt the layout from synthesis and wrote
the views in 3.0 minutes, about 20 s of it in the hand-off stages and their
check. Its final DEF and netlist are byte for byte those of run 12, which the
sign-off read, and so is every view but the GDS, whose bytes differ only in
the library's time stamp and whose layout KLayout's comparison finds equal.
The views in ``build/handoff`` were written from the build of run 12 with its
layout files taken as they stood (``make -o``), because the hand-off stages'
entry in ``tools/`` changes the hash of every layout stage.

The check read the abstract and both models back in OpenROAD. The abstract is
154.224 by 231.390 um, equal to the die, and holds the 744 signal pins on
their placed layers and shapes (316 west and 314 east on M4, 114 north on M5),
14 M9 shapes each for VDD and VSS, and obstructions on M1 to M9 over the whole
die. Each model has the same 744 signal pins. A top level with the block alone
then timed each model with propagated clocks and the block's cell derates,
beside the block's own session at that corner, which has no port driver.

====== ================== ============== ============= ======== ========
Corner Port               Figure (ps)    Sign-off (12) Block    Model
====== ================== ============== ============= ======== ========
SS     ``ret_data[47]``   setup slack    +231.2        +251.1   +251.1
SS     ``ret_data[49]``   hold slack     +51.2         +33.1    +33.1
SS     ``axi_rdata[97]``  late arrival   n/a           630.7    633.1
SS     ``axi_rdata[175]`` early arrival  n/a           348.8    348.7
FF     ``ret_data[3]``    setup slack    +442.5        +452.8   +452.8
FF     ``ret_data[177]``  hold slack     +23.7         +14.6    +14.6
FF     ``axi_rdata[97]``  late arrival   n/a           327.0    327.5
FF     ``axi_rdata[175]`` early arrival  n/a           197.9    197.9
====== ================== ============== ============= ======== ========

The sign-off drives every input with a BUFx4, which the models leave to the
SoC, so its input slacks differ from the block's by that driver, 19.9 ps less
setup slack and 18.1 ps more hold slack at SS. The late arrival of the model
is 2.4 ps over the block's at SS, which fits the top's late cell derate of 9%
also covering the wire inside the arc, where the block derates wire by 5%. At
FF, where cells and nets share 5%, the difference is 0.5 ps. The sign-off
reports no arrival at an output. Its output setup slack at ``axi_rdata[97]``
at SS is +173.7 ps, against +127.0 ps in the flow's session without drivers,
and that difference has not been traced.

No TT model and no model of the shift mode were written. The models were
compared with the block at four ports a corner and have not been timed in a
SoC. The merged shift constraints were read on the layout at SS alone (setup
+798.3 ps, hold +31.6 ps, against +801.9 and +31.8 at sign-off), and the SPEF
was not compared with the sign-off's parasitics.

Runs 72 to 76 are the levers of release 1.7 on both outlines, each built from
synthesis at eight threads (record 047): run 72 the tall outline's new flow
settings on release 1.6's RTL, which the flow's final check stopped at a clock
pin 0.11 ps over its slew limit, and runs 73 to 76 the two write-data
registers, the clock drivers off the core's edges, the ECO round to the data
slew aim (wide only) and the write-data trees off the one-ended rails, each
signed off in part (slack, electrical, power, drop, placement and clocks).
Where a run built both outlines, the record gives each outline's figures.
Runs 77 to 79 are the sign-offs with ``--record`` of run 76's layouts at
1 GHz, on the wide outline and at 900 MHz, each SIGNOFF PASS. Run 80 is the
project's drop analysis of record 046 on release 1.6's and 1.7's layouts, and
run 81 the DRC group alone on further seeds of both release 1.7 layouts
(record 048). Run 82 built both layouts again from a clean clone of commit
3ae3976 (DEFs byte-equal to run 76's), wrote and checked the hand-off views
of each outline, the port slacks, the pictures and the project's checks.
Run 83 is the release run of commit ef9febd (record 049).
Runs 84 to 94 are the head scan's change and the shift constraints after
release 1.7 (record 050): run 84 release 1.7's wide outline to global route on
five threads, as a baseline of cells, runs 85 to 88 and 90 the flows of both
outlines that record gives, each row for both, runs 89 and 90 also the first
sign-offs of runs 88 and 90, which failed on the shift constraints of their
time, runs 91 to 93 the sign-offs with ``--record`` of run 90's layouts (tall at
1 GHz, wide, tall at 900 MHz) and run 94 the views of both outlines. Run 90's
overflow gives the tall and the wide global route. It ended with status 2 at the wide outline's four-state check, and the wide outline's project checks were run again on its build after it ended, outside the run.

