Levers for the drop at the worst-case data
==========================================

Release 1.6's layouts pass the static drop at the workload and fail it with
every bit of the write data flipping in every cycle: 2.01% on VDD on the tall
layout, 2.20% on VDD and 2.13% on VSS on the wide one (record 044). Record 046
traces it to the write-data trees' slew buffers on the rails that the macro
halos leave fed from one end. This record takes the levers of the plan's
Power integrity section one at a time, each on the layout before it, both
outlines on one flow (runs 72 to 76).

Each lever was built from synthesis to the GDS at eight threads and judged by
a partial sign-off (slack, electrical, power, ir, placement and clocks, with
``--only``) and by the worst-case drop of record 044's analysis, at the
committed version of ``scripts/ir_activity.tcl``: one half's write-data trees
at one toggle a cycle, the other half's still, every other net at 0.11 toggles
a cycle. That analysis leaves the read path at 0.11; record 046 adds it. Hold
cells, cells and threshold shares are counted from the final DEF, the rest is
the sign-off's.

Levers
------

===== ============================================ ======= =============
Run   Lever                                        Outline Base
===== ============================================ ======= =============
72    flow settings of the wide outline (T0)       tall    release 1.6
73    activity: a write-data register for each     both    72, release
      half of the banks (A)                                1.6 (wide)
74    placement: clock drivers off the core's      both    73
      edges too (P)
75    data slew: ECO round to the slew aim (S)     wide    74
76    placement: write-data trees off the          both    74 (tall),
      one-ended rails (T)                                  75 (wide)
===== ============================================ ======= =============

On the tall layout run 74 read no data pin over the slew aim, so its slew
round made no change and its layout is byte-equal with and without S
(DEF sha256 874bdc7c).

Run 72 is release 1.6's RTL with the tall outline's extraction and derates set
as the wide outline's (``signoff_extraction``, ``hold_fast_derates``). Its
flow read setup +15.6 ps and hold +16.9 / +6.1 ps (SS / FF) and 2,411 hold
cells at routing, against 3,129 in release 1.6 and about 2,300 that record
040 expected. Its final check stopped it, as the flow must, because one clock
leaf buffer's input read 50.11 ps at SS against the 50 ps limit
(``clkbuf_leaf_0_u_req_table_u_command_queue__095_/A``), so it has no final
layout and no sign-off. Run 73, with the same settings and the new RTL, ended
within the limit.

Tall outline
------------

======================== =========== ========== ========== ==========
Figure                   Release 1.6 A (73)     P (74)     T (76)
======================== =========== ========== ========== ==========
setup, func SS           +15.6 ps    +28.8 ps   +40.7 ps   +41.4 ps
hold SS / FF             +21.6 /     +12.6 /    +15.6 /    +16.3 /
                         +7.6 ps     +5.4 ps    +6.1 ps    +6.0 ps
power / std cells (mW)   48.44 /     46.89 /    46.92 /    47.25 /
                         18.34       16.81      16.83      17.16
leakage (mW)             1.057       1.071      1.071      1.071
cell area (um2)          7,893       8,138      8,154      8,154
placed cells             56,426      56,931     56,795     56,795
hold cells               3,129       1,471      1,492      1,482
LVT / RVT / SLVT         25.2 / 74.8 25.2 /     23.7 /     23.7 /
                         / 0%        73.1 /     74.5 /     74.5 /
                                     1.6%       1.8%       1.8%
drop at the workload,    0.99 /      0.90 /     0.85 /     0.67 /
VDD / VSS                0.55%       0.51%      0.51%      0.64%
worst case, west half    2.01 /      2.27 /     2.30 /     0.65 /
at 1.0, VDD / VSS        1.06% (both 1.13%      1.15%      0.93%
                         halves)
worst case, east half    the same    1.45 /     1.43 /     0.55 /
at 1.0, VDD / VSS                    0.64%      0.63%      0.94%
data slew, SS            75.3 ps     64.8 ps    70.9 ps    74.6 ps
clock-net slew, TT       23.7 ps     25.0 ps    24.2 ps    25.0 ps
======================== =========== ========== ========== ==========

Wide outline
------------

======================== =========== ========== ========== ========== ==========
Figure                   Release 1.6 A (73)     P (74)     S (75)     T (76)
======================== =========== ========== ========== ========== ==========
setup, func SS           +28.7 ps    +31.3 ps   +37.8 ps   +37.8 ps   +32.9 ps
hold SS / FF             +9.6 /      +17.2 /    +14.8 /    +15.0 /    +14.9 /
                         +6.1 ps     +6.1 ps    +6.2 ps    +6.1 ps    +6.1 ps
power / std cells (mW)   49.02 /     47.31 /    47.43 /    47.43 /    47.55 /
                         18.89       17.11      17.23      17.23      17.35
leakage (mW)             1.062       1.062      1.064      1.064      1.064
cell area (um2)          8,060       8,224      8,293      8,293      8,293
placed cells             55,613      57,759     57,943     57,948     57,967
hold cells               923         1,332      1,348      1,348      1,342
LVT / RVT / SLVT         27.1 / 72.9 26.8 /     30.6 /     30.6 /     30.6 /
                         / 0%        73.2 / 0%  69.4 / 0%  69.4 / 0%  69.4 / 0%
drop at the workload,    1.03 /      0.71 /     0.52 /     0.52 /     0.52 /
VDD / VSS                0.96%       0.60%      0.57%      0.57%      0.58%
worst case, west half    2.20 /      1.70 /     not run    2.04 /     0.95 /
at 1.0, VDD / VSS        2.13% (both 1.22%                 1.55%      1.19%
                         halves)
worst case, east half    the same    0.96 /     not run    1.04 /     1.25 /
at 1.0, VDD / VSS                    1.84%                 1.52%      0.95%
data slew, SS            79.8 ps     77.7 ps    77.6 ps    74.0 ps    74.8 ps
clock-net slew, TT       24.3 ps     25.9 ps    25.3 ps    25.3 ps    26.4 ps
======================== =========== ========== ========== ========== ==========

Activity
--------

The two write-data registers cost 256 flip-flops, their gates, the history's
multiplexer and each half's own trees: 245 and 164 um2 and 505 and 2,146
placed cells, the tall layout's figure first. Power fell by 1.5 and 1.7 mW,
because each write now drives four macros' pins and not eight. Hold cells fell
to less than half on the tall layout, which now times FF without aging, and
rose by 409 on the wide one (design review K6 finds 378 and 336 of them before
``history_one``). Setup rose on both.

The split did not bring the worst case under the limit. With the west half
written in every cycle the tall layout read 2.27% on VDD, more than release
1.6 with both halves, at ``load_slew121540`` (77.2, 159.0 um) on the
channel's west edge, where the VDD rails run 10.2 um from the halo to their
first stack. The west column's data pins face that edge, so the west half's
trees crowd there whichever half is still. The wide layout improved to 1.84%
on VSS, at ``load_slew119051`` (151.7, 115.0 um) in channel B.

Placement
---------

Moving the clock drivers off the core's edges (P) took the wide layout's root
``clkbuf_0_clk`` from (1.1, 74.5 um) into the core by 10.4 um and the drop at
the workload from 0.71% to 0.52% on VDD. It moved 145 clock drivers on the
tall layout and 68 on the wide one, the edge bands included, and changed
neither worst case by more than 0.03 points on the tall layout (the wide one
was not run before S).

Moving the trees' cells off the one-ended rails (T) moved 3,182 of the tall
layout's 3,645 tree cells and 2,381 of the wide layout's 3,863 at global
route. The worst case fell from 2.30% to 0.94% on the tall layout and from
2.04% to 1.25% on the wide one, under the 1.6% aim on both, and the drop at
the workload on VDD fell to 0.67% on the tall layout. Setup, hold and power
moved by less than 5 ps, 0.7 ps and 0.35 mW. On the tall layout the moved
cells gather just east of the VDD strap at 87.08 um, half-way between two VSS
straps, and the drop at the workload on VSS rose from 0.51% to 0.64% at the
clock driver ``clkbuf_0_u_buffer__02914_`` (87.75, 88.02 um), over the 0.61%
aim. The ECO stage's slew round then found 8 (tall) and 24 (wide) pins over
the slew aim, and two rounds left the worst data slew at 74.6 and 74.8 ps.

Data slew
---------

The ECO round to the slew aim (S) took the wide layout's worst data slew from
77.6 to 74.0 ps with five more cells. It repairs the pins over 74.5 ps on the
extracted wires with that as their limit, up to two rounds.

Grid
----

No grid lever was built. A strap of each net just outside every halo edge
would feed the channel's rails from both ends, but its stacks take M3, M5 and
M7 tracks and M4 landings where the macros' pins enter (plan, Power grid), and
lever T met the aim without it.

Kept
----

The release layouts are run 76's, the levers A, P, S and T on the flow of
commit 6f5932d (DEF sha256 2f976ae6 tall, af7670b4 wide), which the release
run builds again (record 049). The tall layout's VSS drop at the workload,
0.64% against the 0.61% aim, is the one aim that T made worse; it is listed as
project row ``floor-drop-vss``.

Not done
--------

* The worst case of P on the wide layout was not run; S changed five cells
  and its worst case is given instead.
* The read path at one toggle a cycle is in record 046, not here.
* Run 72's layout was not signed off, because the flow stopped at its final
  check; its hold cells are those at routing.
* Each lever was built once at eight threads, so the spread between builds is
  not known.
* The dynamic drop was not analysed.
