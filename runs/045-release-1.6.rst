Release 1.6
===========

Release 1.6 is commit cf37233. On a fresh clone of it, with an empty build
folder and eight threads, ``make signoff SIGNOFF_FLAGS=--release`` (run 70)
built both outlines from synthesis side by side, the tall one on cores 0 to 4
and the wide one on cores 5, 6, 8 and 9, with release 1.5 built from commit
5534bbe beside them, then signed the tall layout off under
``signoff/rrob_1g.toml`` and ``signoff/rrob.toml`` beside the wide layout
under ``signoff/rrob_wide.toml``, ran the project's checks and the proof of
the final netlist against the RTL on each, and ended with the release checks
against release 1.5::

    SIGNOFF PASS rrob_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrob_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS check-netlist-rtl: build/flow/final/rrob.v proved equal to the RTL (349 outputs, ...)
    PASS check-netlist-rtl: build/flow_wide/final/rrob.v proved equal to the RTL (349 outputs, ...)
    release 1.5 built: final netlist build/release-1.5/build/flow/final/rrob.v, sha256 d1d7806f...
    PASS check-release-rtl: 12 RTL files equal to those of 5534bbe1f5e420728f1cc9030f06f614add8cac9
    PASS check-release-def: build/flow/final/rrob.def is byte-equal to release 1.5's, sha256 2371cba5...
    PASS check-release-netlist: the RTL equals release 1.5's, and both build/flow/synth/rrob.v and
      build/release-1.5/build/flow/final/rrob.v are proved equal to it
    PASS handoff-compare: outline, pins and pin order equal, constraints equal once the grade is set
      back to 1g; models, netlist and parasitics reported

Both layouts came out byte for byte as their records have them: the tall DEF
is release 1.5's (SHA-256 2371cba5), and the wide DEF is run 66's (SHA-256
6310b165), the layout that records 042 to 044 and the views of
``doc/integration_wide.rst`` read. Release 1.5's final netlist rebuilt in its
tree has SHA-256 d1d7806f, run 59's. Each sign-off's figures equal its
record's: the wide layout's setup +28.7 ps, hold +6.1 ps, power 49.02 mW and
cell area 8,060.3 um2 are run 66's, and the tall layout's at 1 GHz and
900 MHz are runs 55 and 56's.

Every project check passed on each layout:

================== ===================================== =====================================
Check              Tall                                  Wide
================== ===================================== =====================================
check-xprop        0 unknown control outputs, five runs  the same
check-scan         16 chains flushed, 8,305 flip-flops   16 chains flushed, 8,313 flip-flops
check-vt           SLVT 0%, LVT 25.2%, RVT 74.8%         SLVT 0%, LVT 27.1%, RVT 72.9%
check-trunk        95.6% of 11,894 um on M5 to M7        95.5% of 11,025 um
check-markers      0 router markers                      0
check-clock-slew   41.8 / 43.3 ps                        41.4 / 43.2 ps
check-stall        seeds 13 and 14                       the same
check-spares       988 in 26 clusters, 24.0 um           1,064 in 28 clusters, 24.7 um
check-netlist-rtl  proved at every point                 proved at every point
================== ===================================== =====================================

The run took 79.4 minutes and ended with status 0. The fault cases of the
release checks were refused or passed as each should: the RTL check refused
the copy with the bank clock gates held open, the DEF check a moved cell and
a missing DEF, and the netlist comparison, in 13 cases, a changed function on
either leg, missing netlists and RTL, a proof left undecided by a 3 s budget
and a time-out, while the cases meant to pass passed (16 refusals in all, none
missed).

The first attempt
-----------------

The first release run, on commit 7227a77, ran the tall layout's sign-off at
1 GHz and the wide layout's side by side while the DRC queues of records 038
and 043, the drop analysis of record 044 and the wide hand-off views also ran.
The machine ran out of memory and the kernel killed both sign-offs, and then
one of the wide layout's four-state simulations, so that run failed. It had
built both layouts byte for byte as above, and its 900 MHz sign-off of the
tall layout passed. It was stopped, ``make signoff`` took ``SIGNOFF_JOBS``
(commit cf37233), and run 70 was started from a fresh clone with the same two
sign-offs side by side, while a watchdog stopped the newest DRC-only run if
the free memory fell under 7 GB.

Hand-off
--------

``make handoff OUTLINE=wide`` on run 66's build wrote the ``rrob_wide`` views
and read them back; its constraint check timed out beside the release runs
and passed when run again, and the comparison with release 1.5's views and
the fault cases of both passed (``doc/integration_wide.rst``). The tall
views are compared with release 1.5's in run 70 (``check-handoff-releases``).
