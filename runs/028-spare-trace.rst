Setup at SS and the spare cells
===============================

Release 1.1 closed at +38.0 ps of setup slack at SS (run 21), where the clock
tree that it took had given +64.6 ps on the placed database of release 1.0
(run 20, B). The step between the two runs added the spare clusters, which
release 1.1 put in after global placement and scan stitching and legalized
into the placed logic. Five builds were laid out to the GDS to find the cause
(run 31), each in a folder of its own on eight threads, with the tree settings
of release 1.1 and the sign-off's timing group (``signoff run
signoff/rrob.toml --only timing``) on each.

======= ========= =========================================== ======== =======
Build   RTL       Spare cells                                 Setup SS Hold FF
======= ========= =========================================== ======== =======
A1      1.1       none                                        +64.6    +11.0
run 21  1.1       after global placement, legalized (1.1)     +38.0    +10.6
A       1.3       none                                        +32.0    +10.5
C       1.3       after global placement, legalized (1.1)     +21.4    +9.3
B3      1.3       before global placement, FIRM, one control  +34.6    +11.3
                  column down the middle
B4      1.3       before global placement, FIRM, two control  +54.4    +10.3
                  columns 5 um inside the region's edges
======= ========= =========================================== ======== =======

Slacks are in ps, func mode, from the sign-off's setup and hold reports. A1 is
release 1.1's RTL with the spares stage left out, and gives the figures of run
20 B exactly. A is release 1.3's RTL the same way. C is release 1.3's RTL with
the flow of release 1.1 (commit d5a5e7f). B3 and B4 are release 1.3's flow at
two steps of its spare design (record 029); B4 is the release.

Pairs on one global placement
-----------------------------

Without spares and with release 1.1's spares, the global placement is the same,
because 1.1's spares come after it: A1 and run 21 share one, and A and C share
another (their units' centres agree to the micron). On each pair the spares cost
setup at SS: 26.6 ps on release 1.1's RTL and 10.6 ps on release 1.3's.
``make path-spares`` lists the 400 worst setup paths at SS of a final database
in the flow's timer, with the spare cells within 3 um of any pin of each.

========================================== ===== ===== ===== ===== =====
Worst 400 paths at SS (flow's timer)       A1    A     C     B3    B4
========================================== ===== ===== ===== ===== =====
worst slack, ps                            +45.4 +20.6 +20.4 +28.8 +33.2
paths under +60 ps                         32    329   61    74    67
of the worst 50, with a spare within 3 um  0     0     12    30    3
of the worst 200, with a spare within 3 um 0     0     126   123   29
mean length of the worst 50, um            61    165   59    139   166
========================================== ===== ===== ===== ===== =====

In C the worst path runs from ``axi_rready`` to the R queue, the west ports'
logic into which the control column's clusters were legalized, and 12 of the
50 worst paths pass a spare. Legalizing 912 cells into a placement at its
density moves the logic round each cluster by a few sites, and the repairs
then buffer the longer wires. This is the cause of release 1.1's loss: its
spares were put into the placed logic of the control region's middle, where
the worst paths run.

The netlist itself moves the worst paths too. A differs from A1 only in the
reset value of one register, and its global placement spread the allocator
further east (the centre of its cells at x = 81 um against 66 um in A1), so the
worst paths, from ``u_alloc.lookup_size`` and ``u_alloc.free_map`` to
``u_req_table.command_tag``, are 165 um long against 61, and there are ten
times as many under +60 ps. The 64.6 ps of run 20 B therefore belongs to
release 1.1's netlist and placement, and is not a figure that release 1.3's
netlist reaches without spares (A, +32.0 ps).

Release 1.3
-----------

In release 1.3 the clusters are placed before global placement and held
FIRM, so the placer puts the logic round them. B3, with the control region's
clusters still down its middle, had 30 of its 50 worst paths within 3 um of a
cluster and closed at +34.6 ps. The 400 worst paths of B3 have 83% of their
pins in the control region between x = 12 and 32 um, so B4 moves the control
clusters into two columns 5 um inside the region's edges (record 029). B4 has 3
of its 50 worst paths near a spare, the first a path from ``scan_en`` that the
flow's constraints time and the sign-off's functional mode does not, and
closes at +54.4 ps, 16.4 ps over release 1.2 and 10.2 ps short of A1.

Hold at FF is +10.3 ps against 10.6 in release 1.2. In both releases the
worst hold paths are scan hops between neighbouring registers
(``u_ret_write.return_data[133]`` to ``[181]`` in B4), which the tree stage
repairs to its margin of 10 ps at FF, and which land within a picosecond of it
on the routed layout. The 0.3 ps is the spread of that landing, not a change
of method.

Not done
--------

A build with release 1.3's clusters on release 1.1's RTL was not laid out, so
the placement of B4 is compared with A only through the worst paths, not on
one global placement. The figures of the flow's timer are those of its final
report, with the flow's own constraints, and differ from the sign-off's by 10
to 20 ps.
