Release 1.1: renewed figures, clean sign-off with the release bars, hand-off
============================================================================

Release 1.1 adds the spare cells and the clock tree of run 20 to the layout of
release 1.0, with the RTL unchanged (71fdd7f, ``NUM_QUEUES`` = 16).

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` on f017bee in the working
build, on eight pinned threads. It gave SIGNOFF PASS with 28 checks (the
record check writes the figures and is not judged in that run), and every
project check passed. Its figures were committed as ``runs/signoff.csv`` in
4dfd8db. Commit 3bdecdb, made while the run was going, changes only CI and the
plan, so the layout is that of 4dfd8db.

Run 23 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
4dfd8db with an empty build folder, on eight pinned threads, from the grade's
Liberty copies and synthesis to the GDS and the full sign-off. Its first start
stopped when the machine's disk filled with the clip folders of a scratch
selection of DRC seeds. Those were removed and the run was started again from
an empty build folder; that second run is run 23. It took 51.3 minutes, with
DRC runs on six other cores.

The sign-off's last lines::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_release_beats_per_cycle=0.998 bench_return_latency_cycles=6
      bench_command_latency_cycles=4 synth_cells=36310 die_area_um2=35686 ...
      power_mw=62.028 period_ns=1.111 setup_slack_ns=0.038009 hold_slack_ns=0.010638
    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed, besides five ``PASS check-xprop`` lines::

    PASS check-scan: 16 chains flushed, 8201 flip-flops, lengths 54 to 544, 800 shift cycles
    PASS check-vt: SLVT 0.0% of 59488 standard cells, limit 28% (LVT 8997 (15.1%), RVT 50491 (84.9%), SLVT 0 (0.0%))
    PASS check-trunk: 96.3% of 11017.0 um of clock trunk wire on M5 to M7, target 90% or more
    PASS check-markers: 0 markers in build/flow/route/route_drc.rpt
    PASS check-clock-slew: worst clock-net slew at SS 41.0 ps (default calculator) and 42.4 ps (Arnoldi), 10173 clock pins checked, limit 50 ps
    PASS check-stall: seed 13
    PASS check-stall: seed 14
    PASS check-spares: 912 spares in 24 clusters, inputs tied, outputs open, every cell row within 24.0 um of a cluster

The final DEF, netlist and SPEF and the synthesized netlist of run 23 are byte
for byte those of run 21. ``runs/023-spare-cells.rpt`` is the report of
``make check-spares`` in run 23, written by ``scripts/spare_report.py``: every
spare by cluster, kind and place, with the counts and area of each cluster.

==================================== ===================== =====================
Figure                               Release 1.0 (run 18)  Release 1.1 (run 23)
==================================== ===================== =====================
setup, func SS / FF                  +53.3 / +251.1 ps     +38.0 / +239.4 ps
setup, shift SS / FF                 +801.9 / +969.3 ps    +823.8 / +977.7 ps
hold, SS / FF                        +31.8 / +9.9 ps       +21.8 / +10.6 ps
data slew at SS                      67.6 ps               74.1 ps
clock skew / port skew               37.0 / 22.5 ps        34.4 / 17.8 ps
clock latency at SS                  274.4 ps              289.7 ps
clock-net slew at SS, default /      49.0 / 51.7 ps        41.0 / 42.4 ps
Arnoldi
static drop, VDD / VSS               1.36% / 1.19%         1.36% / 0.61%
placed cells                         59,540                59,488
cell area                            8,033 um2             8,177 um2
power at TT, clock / total           2.90 / 61.81 mW       3.00 / 62.03 mW
DRC stock markers in 77 windows      75,220                73,995
==================================== ===================== =====================

Hand-off build
--------------

Run 24 is ``make handoff`` in the build of run 23, which wrote and read back
the views in one minute. The view check read the abstract and both models back
with their 744 signal pins, and the models are within 2.7 ps of the block at
the compared ports (``axi_rdata[65]`` late arrival at SS, 622.2 against
619.6 ps). The models' clock tree arcs give 239 to 300 ps for ``clk`` at SS
and 147 to 179 ps at FF, and 40 to 48 ps and 25 to 27 ps for ``reg_clk``. The
new constraint comparison passed::

    PASS check-handoff-sdc: the merged SDCs of func, shift at SS, FF match the committed ones item by item (clocks 32, derates 18, port budgets 10440, exceptions 70, design 4, clock queries 48, port queries 47616, timing 24, reading 4)

Release 1.0 from its commit
---------------------------

A fresh clone of ee56b4d with an empty build folder was rebuilt to the GDS
(``make gds``, eight pinned threads, 3.7 minutes). Its flow's final report
gives the figures of release 1.0 (setup +51.7 ps at SS, hold +7.3 ps at FF),
and its clock-net slew check reads 49.0 ps at the bank 2 SRAM clock buffer, as
in run 18. The full sign-off was not rerun on it.
