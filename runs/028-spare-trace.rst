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
1.3     1.3       as B4, with release 1.2's pins and a round  +43.5    +12.4
                  of hold repair on the routed layout
======= ========= =========================================== ======== =======

Slacks are in ps, func mode, from the sign-off's setup and hold reports. A1 is
release 1.1's RTL with the spares stage left out, and gives the figures of run
20 B exactly. A is release 1.3's RTL the same way. C is release 1.3's RTL with
the flow of release 1.1 (commit d5a5e7f). B3 and B4 are release 1.3's flow at
two steps of its spare design (record 029). The release keeps B4's spares and
places every pin where release 1.2 has it, which moves the logic that the pins
draw (the pin placer had put 712 of them elsewhere on release 1.3's netlist),
and repairs hold on the routed layout to 10 ps (record 031).

Pairs on one global placement
-----------------------------

Without spares and with release 1.1's spares, the global placement is the same,
because 1.1's spares come after it: A1 and run 21 share one, and A and C share
another (their units' centres agree to the micron). On each pair the spares cost
setup at SS: 26.6 ps on release 1.1's RTL and 10.6 ps on release 1.3's.
``make path-spares`` lists the 400 worst setup paths at SS of a final database
in the flow's timer, with the spare cells within 3 um of any pin of each. The
flow's constraints leave ``scan_en`` free, and its paths to clock gate enables
and SRAM enables fill much of the list (47 of the worst 50 in A1), while the
sign-off's functional mode holds ``scan_en`` at 0. The table leaves them out.

========================================== ===== ===== ===== ===== ===== =======
Worst paths at SS, flow's timer,           A1    A     C     B3    B4    release
without those from ``scan_en``
========================================== ===== ===== ===== ===== ===== =======
worst slack, ps                            +62.1 +20.6 +20.4 +28.8 +33.9 +35.5
paths under +60 ps                         0     268   8     62    61    36
of the worst 50, with a spare within 3 um  0     0     40    30    2     14
of the worst 200, with a spare within 3 um 0     0     119   156   27    33
mean length of the worst 50, um            208   165   140   135   169   172
========================================== ===== ===== ===== ===== ===== =======

In C the worst path at sign-off runs from ``axi_rready`` to the R queue, the
west ports' logic into which the control column's clusters were legalized, and
40 of the 50 worst functional paths in the flow pass a spare. Legalizing 912 cells into a placement at its
density moves the logic round each cluster by a few sites, and the repairs
then buffer the longer wires. This is the cause of release 1.1's loss: its
spares were put into the placed logic of the control region's middle, where
the worst paths run.

The netlist itself moves the worst paths too. A differs from A1 only in the
reset value of one register, and its global placement spread the allocator
further east (the centre of its cells at x = 81 um against 66 um in A1), so the
worst paths, from ``u_alloc.lookup_size`` and ``u_alloc.free_map`` to
``u_req_table.command_tag``, are long, and 268 paths lie under +60 ps against
none in A1. The 64.6 ps of run 20 B therefore belongs to
release 1.1's netlist and placement, and is not a figure that release 1.3's
netlist reaches without spares (A, +32.0 ps).

Release 1.3
-----------

In release 1.3 the clusters are placed before global placement and held
FIRM, so the placer puts the logic round them. B3, with the control region's
clusters still down its middle, had 30 of its 50 worst paths within 3 um of a
cluster and closed at +34.6 ps. The 400 worst paths of B3 have 83% of their
pins in the control region between x = 12 and 32 um, so B4 moves the control
clusters into two columns 5 um inside the region's edges (record 029). B4 has 2
of its 50 worst functional paths near a spare and closes at +54.4 ps. With release 1.2's pins the logic moves again, and the release closes at
+43.5 ps, 5.5 ps over release 1.2 and 21.1 ps short of A1. Its worst path at
sign-off, from ``u_req_table.u_command_queue.stored[0]`` to
``u_regs.chunks[8]``, runs past cluster ``w9`` at the control region's east
edge: 35 cells in 42 um, 1.7 times the straight distance, so its slack is set
by its logic depth rather than its wire. 14 of the 50 worst functional paths
in the flow pass a spare, against 40 in C.

Hold at FF was +10.3 ps in B4 and +9.7 ps with release 1.2's pins, against
10.6 in release 1.2. In every build the worst hold paths are scan hops between
neighbouring registers (``u_ret_write.return_data[133]`` to ``[181]`` in B4),
which the tree stage repairs to its margin of 10 ps at FF, and which land within
a picosecond or two of it on the routed layout. The release therefore repairs
hold on the routed layout to 10 ps (record 031) and closes at +12.4 ps.

Not done
--------

A build with release 1.3's clusters on release 1.1's RTL was not laid out, so
the placement of B4 is compared with A only through the worst paths, not on
one global placement. The figures of the flow's timer are those of its final
report, with the flow's own constraints, and differ from the sign-off's by 10
to 20 ps.
