A head of one beat after a retirement, and scan_en in shift
===========================================================

Release 1.7 held a queue's last beat for one cycle after every retirement
that left more than one request behind the new head, while the copy of the
request behind it was read again from the request table. A head of one beat
is its own last beat, so it waited that cycle, and one ID reading one beat at
a time left R at half rate. The locked testbench's directed test now releases
eight one-beat reads of one ID in consecutive cycles, and its refresh trace
expects B, a one-beat read that becomes head as A retires with C behind it, in
the cycle after A. Both fail on commit 5df8adf::

    BENCH FAIL directed: refresh trace: B left 2 cycles after A, expected 1 (cycle 8652, 9611817)
    BENCH FAIL traces: refresh trace: B left 2 cycles after A, expected 1 (cycle 293, 324968)

These failures are the reason for the change of the RTL after the freeze. The
same release timed ``scan_en`` in no sign-off mode: both shift-mode files held
it at 1 by case analysis, and func holds it at 0.

Fix
---

Each queue now keeps copies of the two requests behind its head (commit
7747b24). A retirement moves the second copy forward, so the request behind the
new head and the new following slot are known at once. When the moved request
is not the queue's tail, the table is read in the next cycle at its next
pointer, and a retirement in that cycle takes the table's result, so no grant
waits for it. The second shared lookup of the valid bitmap is gone. The
copies' fields load on clock gates of their own (commit 845d398), which keeps
them still while a queue is granted and takes 181 cells off the synthesized
netlist (37,548 against 37,729; release 1.7 has 37,165).

The shift-mode files leave ``scan_en`` free with its 5 ns budget (commit
1245610). The first sign-off of the new layouts (run 89) then timed that
budget into the 54 scan flip-flops of ``reg_clk`` under the crossings' bound of
one functional period and failed setup by 4.58 ns (tall) and 4.88 ns (wide)
at SS, ``scan_en`` to ``u_regs.busy``. ``scan_en`` is now timed against
``reg_clk`` too for those flip-flops, with the same budget, and its paths from
one clock's budget into the other clock's flip-flops are false paths (commit
8d0edec).

Release rate
------------

The rate testbench (``tests/rate``, ``make check-rate``) offers an AR in every
cycle with ``cmd_ready`` and ``axi_rready`` high and returns one owed beat a
cycle, picked at random among those owed, over 100,000 cycles after 5,000 of
warm-up (seed 1). With ``RATE_DEPTH=8`` (``make check-rate-deep``) the
scheduler holds the returns until more than eight beats are owed, so that
they come back in random order over a window of eight or more. The workload is
the testbench's ``+test=workload`` (figure ``bench_release_beats_per_cycle``).
Before is commit 5df8adf, after is commit 845d398.

================================ ======== ======= ========= =========
Pattern, beats per cycle on R    Before   After   Before,   After,
                                                  8 owed    8 owed
================================ ======== ======= ========= =========
one ID, one beat                 0.500    1.000   0.497     **0.800**
two IDs on two queues, one beat  1.000    1.000   0.820     0.938
the workload                     0.999    0.999   n/a       n/a
one ID, eight beats              0.899    0.899   0.895     0.895
one ID, one to eight beats       0.873    0.893   0.871     **0.889**
IDs over all queues              0.999    0.998   0.999     0.999
================================ ======== ======= ========= =========

With returns as they are owed, every pattern meets 8 beats in 9 cycles after
the change, one ID with mixed lengths by the least margin (0.889 to 0.895 over
24 seeds of 20,000 cycles). With eight beats owed, one ID reading one beat
releases 0.800 beats a cycle and one ID with mixed lengths 0.8887, under
8 in 9. Every cycle lost there is a read held back for a return written to its
bank: the statement of work lets writes win, the bank is the slot's three low
bits, and the slot of a one-beat request is always even, so one queue alone
is held about one cycle in four. In a trial copy with bit 3 of the slot folded
into bit 0 of the bank, the same patterns gave 0.891, 0.986 and 0.892, but the
locked testbench's bank trace takes the bank from the slot's low bits, and
that copy was not pursued. The miss stays open (project row
``release-rate-one-queue``), and ``make check-rate-deep`` fails on it.

The return latency stays 6 cycles and the command latency 4 with no command
waiting (bench figures of every sign-off run), and ``make check-stall`` passes:
no command takes more than 5 cycles with ``cmd_ready`` high after a stall.

Tests
-----

The testbench's directed test and traces pass on seeds 13 and 14, the rate
patterns pass, and ``make check-rate-fault`` puts the old hold back and fails
one ID of one beat at 0.500. The refresh and lookup traces never hold four
requests in one queue at a retirement, so they reach no table lookup; the
replay fault cases of the changed pipeline (a retirement during the lookup
that takes the stale copy, and a grant lookup after it that reads the stale
copy's slot) are refused by ``+test=directed``, whose one-beat stream does.
The rate bench's ``refresh_tail`` pattern sweeps a new request's arrival
across the cycle in which a retirement during the lookup finds the queue's
tail, reaches that case at one offset of 41, and fails on a copy that loads
the third copy from the lookup in that case too.

The sign-off's mutant draw left one survivor in the main bench: the condition
that moves the following slot to a request appended behind a head at its last
beat, stuck at 0 in the cone of its valid bit, in queue 12. It shows only when
the stale following slot was written by another queue's return before the
append. The rate bench's spread pattern catches it at cycle 56,122, so it runs
as an extra bench of the coverage and mutant checks: 30 of 30 and 20 of 20,
and 29 of 30 by the main bench alone, which is what binds at a release.

The pipeline model follows the changed head scan (``model/README.rst``). Its
new run ``pipeline-deep`` (one queue, five entries, one-beat requests) reaches
a retirement during the lookup and a lookup asked for during one, and its hold
check refuses the old hold (mutant ``pipeline-hold``) after 15 cycles.

Layouts
-------

Both outlines were built from synthesis at eight threads, the tall one on
cores 0 to 4 and the wide one on cores 5 to 9.

===== ================ ============================== ==============================
Run   Build            Tall                           Wide
===== ================ ============================== ==============================
84    5df8adf, to      not run                        57,794 cells at global route,
      global route,                                   the baseline
      5 threads
85    7747b24          stopped at the tree: four      stopped at the final check:
                       macro gates on one tree net,   five clock pins at 51.5 to
                       45.1 ps with its largest       54.0 ps on the extracted wires
                       driver
86    85 with two      stopped at the final check: a  passed
      gates a net and  data pin at 80.8 ps
      the 40 um bound
87    85 with two      stopped at the final check:    stopped at the final check:
      gates a net and  two data pins at 97.5 and      four pins, 60.8 ps at a clock
      the ECO clock    90.0 ps, hold +0.1 ps          gate; 60,417 cells
      round
88    845d398          +17.2 / +5.9 ps, 57,318 cells  +35.0 / +6.0 ps, 58,381 cells
90    88 with the ECO  +22.1 / +6.0 ps, 57,317 cells  the same as run 88, byte for
      setup round to                                  byte
      +22 ps
===== ================ ============================== ==============================

The figures are the flow's final setup and hold at 1 GHz and its placed cells.
Run 86 bounded every branch of the tree at 40 um, which built a tree of 16
levels and 1,141 buffers against 10 and 847, and was dropped. Run 87's
clock round split six nets on the wide layout, and the hold repair after it
took the cells to 60,417, over the 60,000 of the target. The clock gates of
845d398 brought the head scan down and the wide layout to 58,381. On run 90's
layouts the ECO stage's clock round split two nets on each outline.

Sign-off
--------

The first sign-offs of the layouts (run 89 on run 88's, run 90 on its own)
failed at the shift constraints of their commits: run 89 at setup into the
``reg_clk`` scan flip-flops (above), run 90 at the exception and crossing
checks, which found the false paths of commit 8d0edec matching no path and the
paths from one clock's budget into the other clock's flip-flops unbounded::

    fail paths: 2 of 14 exceptions match no path in any mode: set_false_path at constraints/rrob_1g_shift.sdc:22, ...
    fail crossings/shift: clk to reg_clk: no bound on the paths to u_regs.aborted$_DFFE_PP_/SE, ... and 52 more

With the bounds of commit cfe9a55 the sign-offs of run 90's layouts with
``--record`` pass (runs 91 to 93)::

    SIGNOFF PASS rrob_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rrob_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rrob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run of ``rrob_1g`` on those constraints failed its exception check
because the constraint file was edited for a trial while the check read it;
the run was repeated with the file at commit cfe9a55.

========================== ================ ================ ================
Figure (sign-off)          Tall, 1 GHz      Tall, 900 MHz    Wide, 1 GHz
                           (run 91)         (run 93)         (run 92)
========================== ================ ================ ================
setup, func SS             +20.9 ps         +71.9 ps         +36.9 ps
hold, func SS / FF         +8.4 / +6.0 ps   +8.4 / +6.0 ps   +6.2 / +6.0 ps
setup, shift SS / FF       +722.0 / +873.0  +833.0 / +984.0  +741.8 / +883.7
                           ps               ps               ps
power / standard cells     47.32 / 17.23 mW 45.27 / 15.64 mW 47.73 / 17.55 mW
static drop VDD / VSS      0.79 / 0.48%     0.71 / 0.44%     0.62 / 0.56%
cell area, placed cells    8,241 um2,       as run 91        8,399 um2,
                           57,428                            58,500
========================== ================ ================ ================

``scan_en`` in shift, on the tall layout of run 90 in an OpenSTA session that
reads the sign-off's own parasitics and the shift constraints of commit
cfe9a55: at FF, hold +11.5 ps at the scan flip-flops of ``clk``, +16.1 ps at
those of ``reg_clk`` and +129.3 ps at the clock gates' test pins; at SS +14.3,
+28.4 and +235.5 ps; setup more than 4.1 ns at SS. The wide layout's shift
timing was read only through its sign-off's figures above.

The project's checks on run 90's layouts pass on both outlines: the four-state
reset check, scan (16 chains, 8,825 and 8,833 flip-flops), threshold voltage
(SLVT 2.0% and 2.3%), trunk (95.5% and 93.6%), router markers, clock-net slew
(44.8 / 47.6 ps and 43.5 / 44.6 ps by the default and Arnoldi's calculator),
command timing after stalls, spares, the proof of each final netlist against
the RTL and the drop with the worst-case data (1.45% and 1.23%). The hold
cells are 2,188 on the tall layout and 1,974 on the wide one (1,482 and 1,342
in release 1.7), 1,962 and 1,572 of them from the tree stage; their cause was
not traced.

DRC: the default seed of the sign-offs checked 77 of the 384 windows of each
layout (runs 92 and 93), all passing. The other 307 of each, listed in
``runs/050-drc-windows-tall-left.txt`` and ``-wide-left.txt``, pass ``make
check-drc-windows``, the project's own check with the flow's deck, which is not
the sign-off of record::

    PASS check-drc-windows: 307 clips, 214645 markers in the windows, all in stock rules
    PASS check-drc-windows: 307 clips, 225477 markers in the windows, all in stock rules

The tall list took 111 minutes and the wide one 114, side by side; the check
runs one clip at a time on one core, so the five cores given to each were
mostly idle. The tall list is counted from the default seed of run 93 alone;
that run 91 drew the same windows, as the two grades' runs did on release 1.7's
layout (record 048), was not checked on this layout. No further
sign-off seed was run on these layouts.

The views of both outlines (run 94, ``make handoff``) were written and read
back, and their merged constraints match the committed ones item by item
(``check-handoff-sdc``). The hand-off's constraint and timing-model stages read
the shift file twice, and the router stopped at the second reading, where the
port budget of ``scan_en`` replaces its ``reg_clk`` delay until the next line
sets it again; that message is let through for ``scan_en`` alone (``tools/``).
The comparison of the views with release 1.6's was not run, because release
1.6's build is not on this machine. ``make port-slacks`` passed on the tall
outline.

What was not checked
--------------------

The rate testbench runs at 1 GHz with 16 queues, ``axi_rready`` and
``cmd_ready`` high, and no error return, QMAP change or reset during traffic.
Its count of the ``refresh_tail`` case reads the head scan's signals and is
left out of the sign-off's runs, which still check every beat. The trial copy
with the folded bank was measured by the rate testbench alone. The table
lookup after a retirement is the head scan's worst path (design review L2),
and no register was added for its key.
