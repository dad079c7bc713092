Release 1.0: clean sign-off with the release bars, and the hand-off build
==========================================================================

Run 18 rebuilt the block from a fresh clone of commit ee56b4d (RTL at 71fdd7f,
``NUM_QUEUES`` = 16) with ``make signoff SIGNOFF_FLAGS=--release`` on eight
pinned threads, from the grade's Liberty copies and synthesis to the GDS, then
ran the full sign-off with the release bars and the project's own checks on
the final netlist and DEF. Nothing was taken from an earlier build, and
``signoff/pending`` does not exist in that commit. The flow to the GDS took
2.5 minutes and the whole run 49.2 minutes. A CI dry run and the hand-off
build ran on the other cores at the same time, so the sign-off took longer
than the 25 minutes of run 14.

The sign-off's last lines::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_release_beats_per_cycle=0.998 bench_return_latency_cycles=6
      bench_command_latency_cycles=4 synth_cells=36310 die_area_um2=35686 ...
      power_mw=61.813 period_ns=1.111 setup_slack_ns=0.053329 hold_slack_ns=0.009853
    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` records the run as a release run. The project's own checks
printed, besides five ``PASS check-xprop`` lines::

    PASS check-scan: 16 chains flushed, 8201 flip-flops, lengths 54 to 544, 800 shift cycles
    PASS check-vt: SLVT 0.0% of 59540 standard cells, limit 28% (LVT 12518 (21.0%), RVT 47022 (79.0%), SLVT 0 (0.0%))
    PASS check-trunk: 97.0% of 11756.3 um of clock trunk wire on M5 to M7, target 90% or more
    PASS check-markers: 0 markers in build/flow/route/route_drc.rpt
    PASS check-clock-slew: worst clock-net slew at SS 49.0 ps at u_buffer_g_bank_2_u_sram_u_ram_clock126660/Y, 10183 clock pins checked, limit 50 ps

The final DEF, netlist and SPEF and the synthesized netlist are byte for byte
those of runs 12, 14 and 15, and the record check found the main figures equal
to ``signoff.csv``, which was therefore not renewed. New against run 15 are the
release bars, the goal on the die area (35,685.9 um2 against 35,700), the
bench runs with a 20 ns main clock, which take the control mutants to 100%,
and the clock-net slew check. A run on commit 4c55337 without the bars, the
day's first, gave the same verdict and figures.

Hand-off build
--------------

Run 19 is ``make handoff`` in a fresh clone of the same commit with a build
folder of its own, pinned to seven other cores. It rebuilt the layout from
synthesis and wrote the views in 3.7 minutes. Compared with the files of run
18:

====================== =========================================================
View                   Against what run 18 read
====================== =========================================================
final DEF              byte for byte equal
``rrob.v``             byte for byte equal to the final netlist
``rrob.spef``          byte for byte equal to the flow's final SPEF
synthesized netlist    byte for byte equal
``rrob.gds``           equal by KLayout's layout comparison; the bytes differ in
                       the library's time stamp
====================== =========================================================

The view check read the abstract and both models back and found them as in
run 13: the abstract 154.224 by 231.390 um with 744 signal pins (316 west, 314
east on M4, 114 north on M5) and 14 M9 shapes for each supply, each model with
the same 744 pins, and the models within 2.4 ps of the block at the compared
ports (``axi_rdata[97]`` late arrival at SS, 633.1 against 630.7 ps). The
merged constraint files were read by the model and shift sessions, but not
compared line by line with the committed files that the sign-off read.
