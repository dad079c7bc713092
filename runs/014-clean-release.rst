Clean checkout through the full sign-off
========================================

This run rebuilt the block from a fresh clone of commit b6ab37e (RTL at
71fdd7f, ``NUM_QUEUES`` = 16) with ``make signoff``, from the grade's Liberty
copies and synthesis to the GDS, then ran the full sign-off and the project's
own checks on the final netlist and DEF. It took 29.5 minutes on eight pinned
threads, 25 of them in the sign-off command. Nothing was taken from an earlier
build.

The sign-off's last lines::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_release_beats_per_cycle=0.998 bench_return_latency_cycles=6
      bench_command_latency_cycles=4 synth_cells=36310 ... power_mw=61.813
      period_ns=1.111 setup_slack_ns=0.053329 hold_slack_ns=0.009853
    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held the main figures to those of run 12 in ``signoff.csv``
and found them equal, so the flow repeats exactly at a fixed thread count. The
project's own checks printed::

    PASS check-scan: 16 chains flushed, 8201 flip-flops, lengths 54 to 544, 800 shift cycles
    PASS check-vt: SLVT 0.0% of 59540 standard cells, limit 28% (LVT 12518 (21.0%), RVT 47022 (79.0%), SLVT 0 (0.0%))
    PASS check-trunk: 97.0% of 11756.3 um of clock trunk wire on M5 to M7, target 90% or more

and five ``PASS check-xprop`` lines, one for each start of the four-state
reset check.

=============================== ==================== ====================
Figure                          Run 12               Run 14
=============================== ==================== ====================
setup, func SS                  +53.3 ps             +53.3 ps
hold, func FF                   +9.9 ps              +9.9 ps
placed cells                    59,540               59,540
static drop, VDD                1.36%                1.36%
power at TT                     61.8 mW              61.8 mW
=============================== ==================== ====================

Run 15 repeated the same on a fresh clone of commit 148dce3, which adds the
directed bench run (eleven runs in all) and the hand-off stage entries of the
tool layer. It gave SIGNOFF PASS with 29 checks and the same figures, and the
project's checks passed with the same lines. It took 42 minutes, because a CI
run and a bench run shared the machine. The hand-off views were built in run
13, not in runs 14 and 15.
