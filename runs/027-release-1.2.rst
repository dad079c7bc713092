Release 1.2: clean sign-off of both releases with the release bars, hand-off
===========================================================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 68b3517
with an empty build folder and an empty home folder, on eight pinned threads.
It rebuilt the grade's Liberty copies, synthesis and release 1.1's layout from
the frozen sources, ran the sign-off of ``signoff/rrob.toml`` and the project's
checks on that layout, then built the metal-only change of release 1.2
(patched copy of the sources, its synthesis, the layout stage and the GDS) and
ran the sign-off of ``signoff/rrob_eco.toml`` and the project's checks on it.
It took 76 minutes, with DRC runs and a CI run on the other cores, and ended
with exit status 0.

The sign-off's verdicts::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PASS  frozen       19 of 19 items passed, 192 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_release_beats_per_cycle=0.999 bench_return_latency_cycles=6
      bench_command_latency_cycles=4 synth_cells=35866 die_area_um2=35686 ...
      power_mw=61.896 period_ns=1.111 setup_slack_ns=0.038009 hold_slack_ns=0.010638
    SIGNOFF PASS rrob-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks passed on both layouts: five ``check-xprop`` runs each
(1.2's with its patched bench), ``check-scan`` (16 chains, 8,201 flip-flops),
``check-vt`` (SLVT 0.0%), ``check-trunk`` (96.3% of 11,017 um on M5 to M7),
``check-markers`` (0), ``check-clock-slew`` (41.0 ps default and 42.4 ps
Arnoldi) and ``check-spares`` (2 used as listed on 1.2), ``check-stall`` on
1.1's RTL, and on 1.2 ``check-eco-layers``, ``check-eco-synth``,
``check-eco-netlist`` (``scan_en`` held and free) and the bad-input cases of
the spare check and the netlist check::

    PASS check-spares: 912 spares in 24 clusters, 2 used as listed, the rest inputs tied, outputs open, every cell row within 24.0 um of a cluster
    PASS eco-compare: no cell, pin or special net changed, 5 nets routed anew on M1 M2 M3 V1 V2, held layers unchanged
    PASS check-eco-synth: 1 of 19298 compare points differ, exactly the list (u_regs.intake_enable$_SDFFE_PP1P_:data); ...
    PASS check-eco-netlist: 1 of 36156 compare points differ, exactly the list (u_regs.intake_enable$_SDFFE_PP1P_:data); ...

The synthesized netlists, final DEFs, netlists and SPEFs of both releases are
byte for byte those of the working build of runs 26 and 27, and 1.1's are those
that reproduced run 23's spare report, so the DRC runs of seeds on the working
build (runs 25 and 30) were made on the release layouts.

=================================== ===================== =====================
Figure                              1.1 (run 28)          1.2 (run 28)
=================================== ===================== =====================
setup, func SS / FF                 +38.0 / +239.4 ps     +38.0 / +239.4 ps
setup, shift SS / FF                +823.8 / +977.7 ps    +823.4 / +977.5 ps
hold, SS / FF                       +21.8 / +10.6 ps      +21.8 / +10.6 ps
data slew at SS                     74.1 ps               74.3 ps
clock skew / port skew              34.4 / 17.8 ps        34.4 / 17.8 ps
clock latency at SS                 289.7 ps              289.7 ps
static drop, VDD / VSS              1.36% / 0.61%         1.35% / 0.61%
power at TT, clock / total          3.00 / 62.03 mW       2.99 / 61.90 mW
release beats per cycle             0.998                 0.999
coverage, lines / branches          100% / 100%           100% / 100%
mutants, all / control              100% / 100%           100% / 100%
DRC stock markers, default seed     73,995                73,995
cells added, removed, resized,                            0, 0, 0, 0
moved
nets rerouted                                             5
=================================== ===================== =====================

Power and the release rate differ because 1.2's bench writes ``CTRL`` before
its traffic, so the workload over which power is taken is not the same. Shift
setup and the VDD drop moved by less than half a picosecond and 0.01 point.

Hand-off build
--------------

Run 29 is ``make handoff`` in the build of run 28, four minutes. It wrote 1.2's
views into ``build/handoff`` and 1.1's into ``build/handoff-1.1``, read each
back (the models within 2.7 ps of the block at the compared ports, at
``axi_rdata[65]`` late arrival at SS, as in run 24), and passed
``check-handoff-sdc`` on both. The comparison of the two releases' views::

    abstract: outline equal, 746 pins, 0 differ, obstructions equal
    timing model SS: 0 values beyond 1% and 0.5, largest change 0.01
    timing model FF: 0 values beyond 1% and 0.5, largest change 0.01
    constraints func: equal
    constraints shift: equal
    netlist: 494936 cells, equal cells, 5 nets with other pins (eco_intake_enable_n, eco_intake_enable_next, net111773, spare_n0_low_2, u_regs._3590_)
    parasitics: 61207 nets, 121 differ, 5 of them touched; the others differ in capacitance alone, by 23.4% at most
    PASS handoff-compare: outline and pins equal, models within 1% or 0.5, constraints equal, netlist changed only on the touched nets, other nets' parasitics only in capacitance

The netlist count is of instances with the filler and tap cells. The five bad
copies of 1.2's views were each refused, and the two hand-off netlists passed
``check-eco-netlist`` with ``scan_en`` held and free.

CI
--

A dry run of ``.ci/run`` on a fresh clone of 68b3517 with an empty home folder
passed in 24.9 minutes on three cores (8 to 10) beside run 28 and two DRC
runs, and its release 1.2 part (``make ci-eco``) took 1.8 minutes alone on
eight. A first dry run with an emptied environment stopped at ``make kit``,
because the environment held no ``FLOW_HOME``; CI's environment holds it.

A dry run on a6107f8, after the DRC records, failed in
``check-handoff-sdc-fault``: the cut-short constraint file was read first at
FF, where the case expected the failure at SS, because the comparison's
sessions run in parallel and finish in either order. The expected text now
names the file alone (018cc9b), and a dry run of ``.ci/run`` on a fresh clone
of 018cc9b with an empty home folder passed in 21.2 minutes on eight cores.
