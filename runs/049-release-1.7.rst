Release 1.7
===========

Release 1.7 is commit ef9febd, with the test-list fix of commit e449408 for
its next release run. On a fresh clone of ef9febd, with an empty build
folder and eight threads, ``make signoff SIGNOFF_FLAGS=--release`` (run 83)
built both outlines from synthesis side by side, the tall one on cores 0 to 4
and the wide one on cores 5 to 9, with both outlines of release 1.6 built
from commit cf37233 on cores 10 to 14, then signed the tall layout off under
``signoff/rrob_1g.toml`` and ``signoff/rrob.toml`` beside the wide layout
under ``signoff/rrob_wide.toml``, ran the project's checks, the proof of the
final netlist against the RTL and the drop with the worst-case data on each,
and ended with the release checks against release 1.6 (lines of the log)::

    release 1.6 built: final netlist build/release-1.6/build/flow/final/rrob.v, sha256 d1d7806f...
    release 1.6 built: final netlist build/release-1.6/build/flow_wide/final/rrob.v, sha256 cd893af5...
    SIGNOFF PASS rrob_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrob_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL check-xprop: ended with status 1 and no result, see build/checks_wide/xprop/both-1.log
    PASS check-netlist-rtl: build/flow_wide/final/rrob.v proved equal to the RTL (349 outputs, ...)
    PASS check-drop-data: worst 1.36% against the limit of 2.0%, aim of 1.6% met
    PASS check-netlist-rtl: build/flow/final/rrob.v proved equal to the RTL (349 outputs, ...)
    PASS check-drop-data: worst 1.53% against the limit of 2.0%, aim of 1.6% met
    PASS check-release-rtl: 12 RTL files equal to those of cf37233... but for the listed change of
      release_change.patch, 8 hunks in rtl/rrob_ret_write.sv, rtl/rrob_buffer.sv, rtl/rrob.sv
    PASS check-release-netlist: build/flow/synth/rrob.v proved equal to the RTL,
      build/release-1.6/build/flow/final/rrob.v to release 1.6's RTL, and the two RTLs equal but at
      the listed points of release_points.txt
    PASS handoff-compare: outline, pins and pin order equal, constraints equal once the grade is set
      back to 1g; models, netlist and parasitics reported
    PASS handoff-compare: outline, pins and pin order equal, constraints equal once the grade is set
      back to 1g; models, netlist and parasitics reported

The two ``handoff-compare`` lines are the tall and the wide outline's views
against release 1.6's views of the same outline. The run took 90.9 minutes
on fifteen cores and ended with make's status 2. Its fault cases were refused
as each should, 38 in all: those of the drop check on each outline, of the
RTL check, of the netlist comparison and of both view comparisons.

The three sign-offs passed with the release bars, and every project check
passed on the tall layout. **The run failed**, because the
four-state reset check of the wide outline stopped at its first run: its test
list named the tall outline's copy of the cell models
(``build/checks/cells/asap7_L.v``), which the tall outline's checks had not
yet written, since the tall layout was signed off at two grades first::

    build/checks/cells/asap7_L.v:0: error: cannot read this file

The check runs on the RTL, which both outlines share, and make then left the
wide outline's other checks unrun. Once the tall checks had written that file,
the same targets on the same build (``make OUTLINE=wide checks``, not part of
the run) passed: check-xprop in all five runs, check-scan (16 chains, 8,570
flip-flops), check-vt (SLVT 0%), check-trunk (95.0%), check-markers,
check-clock-slew (45.0 / 45.8 ps), check-stall and check-spares (1,064 in 28
clusters, 24.7 um). Commit e449408 passes each outline's own cell models on
the simulator's command line, and the wide outline's run of the check then
passed on its own copy. The release run has not been repeated with it, so
the target of one clean run with status 0 is not met by this release.

Layouts
-------

Both layouts came out byte for byte as the sign-offs with ``--record`` read
them (runs 77 to 79) and as the levers of record 047 left them, and release
1.6's as its own release run built them:

======================= ================= =================================
Layout                  DEF sha256        Also read by
======================= ================= =================================
release 1.7, tall       2f976ae6          runs 76, 77, 79, 80, 81 and 82
release 1.7, wide       af7670b4          runs 76, 78, 80, 81 and 82
release 1.6, tall       2371cba5          release 1.6's run 70
release 1.6, wide       6310b165          release 1.6's run 70
======================= ================= =================================

The netlist comparison
----------------------

The RTL differs from release 1.6's by the hunks of ``release_change.patch``
alone (``check-release-rtl``). The equivalence checker's direct comparison of
the synthesized netlist with release 1.6's final netlist (``make
check-release-netlist-direct``) saw each of the 2,304 listed points differ once
the registers that only one netlist holds were driven from inputs of their
own, and with the listed points cut it proved every point but one::

    freed: sweep: Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give,
      2304 compare points seem to differ and 1 are not decided
    cut: budget-exhausted 1 compare points are not decided: u_alloc.arready$_SDFF_PP0_:data

It stayed open with budgets of 600 and 1,500 s, and against release 1.6's
synthesized netlist as well. ``u_alloc`` is byte-equal in both RTLs, and the
same point stayed open in release 1.5's comparison with release 1.4 (tools
README). ``check-release-netlist`` therefore proves the synthesized netlist
against the head's RTL and release 1.6's final netlist against release 1.6's
RTL with the equivalence checker, and the two RTLs equal in Yosys with the
listed points cut on both sides (``scripts/release_rtl_equiv.py``): 30,553
points proved in about three minutes on one core, with 2,304 listed bits cut
and the 9 pins of the three clock gates that only one side has left out,
whose registers nothing else reads. The comparison of the RTLs does not show
that a listed point differs; the direct comparison's sweep does.

Its fault cases were refused: release 1.1's reset of ``CTRL`` on the head's
RTL (at ``u_regs.intake_enable``), the bank clock gates held open (at the
gates' enables), a range of the list over banks that do not exist, a changed
gate in each netlist, missing netlists and RTL, a budget of 3 s, which leaves
both netlist proofs undecided, and a time-out of each leg.

Attempts
--------

The sign-off with ``--record`` of ``rrob_1g`` was first killed by the kernel
when memory ran out beside the drop analysis, the DRC runs and the wide
sign-off, and was run again alone with fewer jobs (run 77). Two release runs
were stopped before their release checks, after the fault cases of
``check-release-netlist`` were seen to fail on the project's own mistakes,
which commits 7f6cc69 and ef9febd mended: a case that wrote its patched RTL
into the folder that the check empties, and cases that passed the legs to run
as two words, so that make took the second for a goal. Both had built the
layouts byte for byte as above.

Hand-off and CI
---------------

Run 82 built both layouts again from a clean clone of commit 3ae3976, with
DEFs byte-equal to run 76's, wrote the views of each outline, read them back,
compared their constraints item by item (``check-handoff-sdc``) and the tall
views with release 1.5's, and ran the port slacks, the pictures and the
project's checks (``doc/integration.rst``, ``doc/integration_wide.rst``). A
dry run of ``.ci/run`` on a fresh clone of commit 451ec7c passed in 17.5
minutes on five cores beside the release run.

Not done
--------

* The DRC cover misses 338 windows on each layout (record 048).
* The comparison of the RTLs stands in for the equivalence checker's direct
  comparison, which leaves one point open.
* No TT or shift-mode timing of the models in a SoC, and no dynamic drop.
