Levers of the wide outline
==========================

Release 1.6 lays release 1.5's RTL out again in the second SoC's slot, 1.5 times
as wide as tall (plan, Wide outline). One set of stage scripts serves both
outlines, with the die, macro places, pin groups, scan edge and spare layout in
``flow/outline_tall.tcl`` and ``flow/outline_wide.tcl``, and ``make
OUTLINE=wide`` builds in ``build/flow_wide``. The tall layout rebuilt from
synthesis after each flow change below stayed byte-equal to release 1.5's (DEF
SHA-256 2371cba5). Every run was built to the GDS on eight threads, and each
lever was taken alone on one base, trial W0, in a work tree of its own.

Base (W0)
---------

W0 is the first wide layout (run 61, commit 5ce18fe): the tall flow with the
wide settings and nothing else. At placement, with ideal clocks, it read
-30.2 ps, where the tall layout reads +9.6 ps, on the return slot into the
valid bitmap, which the placer had put in the north strip, far from the head
scan at the control band's east end. Repair after the tree closed it, and the
full sign-off passed every check but the record, which had no row for the new
configuration (run 61)::

    SIGNOFF FAIL rrob_wide (not signed off): 28 passed; failed: record
    figures: ... cell_area_um2=8075.9 power_mw=49.483 setup_slack_ns=0.020065 hold_slack_ns=0.007472

Its weak point was the static drop, 1.65% on VDD and 1.61% on VSS against
release 1.5's 0.99% and 0.55%, at write-data slew buffers on rails that ran
10.31 and 9.99 um from their only strap, where the VSS strap at 81.68 um and
the VDD strap at 151.88 um fell inside the halos of the columns beside the
channels. The design review of this layout is section J of the design review.

Levers
------

================ ====================================================================
Trial            Change from W0
================ ====================================================================
W1 (run 62)      the layout stages extract as the sign-off does (``signoff_extraction``,
                 record 041)
W2 (run 63)      each corner timed in a scene of its own with its own derates, FF
                 without aging (``hold_fast_derates``, record 040)
W3 (run 64)      macros on the strap grid: channels of 31.12 um, the pairs abutting,
                 every halo edge beside rows 0.35 to 0.78 um from a strap; clock-driver
                 bands beside each macro's rows only; scan ports at their strips' heights
W4 (run 65)      the R control pins in the middle of ``axi_rdata``, over the R output
                 queue
F1 (run 66)      W1, W2 and W3 together: the release layout
================ ====================================================================

========================= ========= ========= ========= ========= ========= =========
Figure                    W0        W1        W2        W3        W4        F1
========================= ========= ========= ========= ========= ========= =========
setup SS, flow (ps)       +18.9     +20.2     +14.1     +29.2     +14.5     +27.5
setup SS, sign-off (ps)   +20.1     +20.1     not run   +38.3     not run   +28.7
hold FF, flow (ps)        +6.1      +6.1      +6.1 (1)  +6.1      +6.1      +6.1 (1)
hold SS / FF, sign-off    +20.0 /   +20.0 /   not run   +22.5 /   not run   +9.6 /
(ps)                      +7.5      +7.5                +7.4                +6.1
hold cells                1,712     1,740     1,141     1,254     1,501     923
placed cells              56,321    56,349    56,049    56,346    57,301    55,613
cell area (um2)           8,075.9   8,077.3   8,077.2   8,018.9   7,962.4   8,060.3
LVT / RVT / SLVT (%)      25.9 /    25.9 /    26.8 /    23.8 /    27.4 /    27.0 /
                          72.3 /    72.3 /    71.4 /    76.2 /    71.3 /    73.0 /
                          1.8       1.8       1.8       0         1.3       0
power at TT (mW)          49.48     49.48     not run   49.09     not run   49.02
standard cells (mW)       19.35     19.35     not run   18.96     not run   18.89
leakage at TT (mW)        1.072     1.072     not run   1.059     not run   1.062
static drop VDD / VSS     1.65 /    1.65 /    not run   0.80 /    not run   1.03 /
(%)                       1.61      1.61                0.85                0.96
data slew at SS (ps)      69.7      69.7      not run   76.4      not run   79.8
clock drivers moved       209       209       209       24        88        24
========================= ========= ========= ========= ========= ========= =========

(1) FF is timed without the slow corner's aging in W2 and F1, as the sign-off
does, so these figures are not the others' kind.

Sign-off figures of W1 and W3 come from ``signoff run --only`` of the slack,
electrical, power, drop, corner and parasitics checks; W2's was stopped to
free its cores for F1, and W4 had none. Cells and area are the sign-off's
where it ran, and otherwise counted from the final DEF without taps (the
same count gives W0's 56,321 and 8,075.9 um2).

W1 changes no placement, and its sign-off reads W0's figures within 0.03 ps.
What changes is the flow's reading: +20.2 ps against the sign-off's +20.1,
where W0's flow read +18.9, so repair now works to the sign-off's figure
(record 041). W2 takes 571 hold cells out (1,712 to 1,141), the share that the
slow corner's aging at FF had put in (record 040); its setup in the flow is
4.8 ps under W0's, a change of the placement after the tree rather than of
the derates, which leave SS as it was. W3 puts a strap of each net within
6.2 um of every rail end beside a macro, where W0 left 10.3 um, and moves 24
clock drivers where W0 moved 209, 27 of them outside the macro band. Its
flow setup rose by 10.3 ps with no SLVT cell. W4 moved the R control pins
60 um east, to the middle of the R output queue, and lost 4.4 ps on the same
``axi_rready`` path, so it was not taken.

Placement and global route
--------------------------

Each trial was read first at placement and on the global routes, with the
layout picture, before it was routed. W0 read -30.2 ps at placement with
ideal clocks (the tall layout +9.6 ps), on the return slot into the valid
bitmap, and +2.9 ps on the global routes. W3's placement read +45.4 ps, on the
head scan into a bank's address register, with the valid bitmap no longer the
worst group, and +17.9 ps on the global routes. F1 read +44.9 ps and +10.1 ps
(its FF figures without aging). The global routes of F1 leave 61 tracks over
their adjusted capacity on 61 gcell edges, none short of tracks; 1.4% of the
die is over 100%, the tightest at the south mouth of channel B (152.8, 42.2
um), where the tall layout has 9 tracks and 2.7%.

Release layout (F1)
-------------------

F1 takes W1, W2 and W3, and is the release layout (run 66, commit 9a10add,
``make OUTLINE=wide gds``; the flow's files are those of the release commit).
Its sign-off with ``--record`` passed every check, and wrote the
``rrob_wide`` rows of ``runs/signoff.csv``::

    SIGNOFF PASS rrob_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8060.3 wire_length_um=6.2134e+05 power_mw=49.023 period_ns=1
      setup_slack_ns=0.028732 hold_slack_ns=0.006102

The worst setup path is ``axi_arvalid`` into ``u_alloc.arready`` (+28.7 ps),
the flow's own reading to the picosecond (+27.5 ps), and no cell is SLVT
(LVT 27.1%, RVT 72.9% by ``check-vt``). The clock's mean latency is 295.5 ps
with 33.3 ps of skew; the clock-net slew is 41.4 ps by the default calculator
and 43.2 ps by Arnoldi (``check-clock-slew``), and 95.5% of the trunk is on M5
to M7. Every project check on the final netlist and layout passed, among them
the scan flush of all 16 chains (8,313 flip-flops) and the spare check (1,064
spares in 28 clusters, every cell row within 24.7 um of one), and the final
netlist is proved equal to the RTL (``make OUTLINE=wide check-netlist-rtl``).

Two aims are missed, both within their limits. The static drop reads 1.03%
on VDD and 0.96% on VSS, under W0's 1.65% and 1.61% but over W3's 0.80% and
0.85% and over the 0.61% aim on VSS. Both worst points lie at write-data slew
buffers at the channels' one-ended rail ends, now 5.75 um from the far net's
strap (VDD at (81.9, 117.5) um, VSS at (151.7, 113.4) um), where W3's lay at
the clock root by the west edge and a channel edge. The data slew reads
79.8 ps against the 75.3 ps aim, at a slew buffer's input of the same trees.
W1 and W2 changed which buffers repair placed at those ends; no trial moved
the write-data trees' buffers off the rail ends, as the clock tree stage does
for its drivers, and that is the lever left (``signoff/pending``,
``floor-drop-wide`` and ``floor-data-slew-wide``).

Hold at FF is +6.1 ps at sign-off against the flow's +6.1 ps, so the flow's
6 ps routed margin now reads the sign-off's figure, where the tall layout kept
1.5 ps in hand. Its 923 hold cells are 54% of W0's and 30% of release 1.5's
tall layout.

Not run
-------

W2 and W4 have no sign-off figures, and only W1 and W3 have the sign-off's
subsets named above. The clock-net slew check ran on F1 alone. The levers
were judged on the routed layout, since each flow run took five to ten
minutes to the GDS.
