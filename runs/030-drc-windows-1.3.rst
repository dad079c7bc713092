DRC windows of release 1.3
==========================

Each sign-off run checks 77 of the die's 384 windows (16 columns by 24 rows of
9.639 by 9.641 um), drawn by its seed and weighted by what a window holds
(record 025). Release 1.3's layout is new, so its windows were drawn and run
again from the start (run 35).

The runs read a copy of run 33's GDS and DEF through a copy of
``signoff/rrob.toml`` whose ``[files]`` name that copy, so that a later build
could not change the layout under them. The DEF of the release run (run 36) is
byte-equal to it, and its GDS differs only in the file's time stamps (the same
size, and KLayout's layout comparison finds the two equal).

Sampling
--------

``scripts/drc_sample.py`` started the DRC group of each seed in a scratch
folder, one core a seed, waited until its 77 clips were written (1.6 to 2.7
minutes), stopped the run with its deck, placed the clips in their windows with
``scripts/drc_windows.py place`` and deleted them. 114 seeds were sampled
so: the default seed and seeds 1 to 113.

Runs
----

Seeds were run in full, each on two pinned threads in a folder of its own,
seven at a time, by ``scripts/drc_queue.sh``, which recorded each run's windows
and deleted its clips. The default seed is run 33's. The order was the greedy
one of ``drc_windows.py report`` over the samples taken by then, each seed
adding the most windows not yet checked; it was recomputed as samples came in,
so a few early seeds added little by the end. Runs took 19 to 29 minutes.

In the order run, as ``drc_windows.py report`` gives them::

    default: PASS, 0 judged markers, 74368 stock markers in 20 rules, 77 windows, 77 new, 77 in all
    seed11: PASS, 0 judged markers, 78088 stock markers in 18 rules, 77 windows, 50 new, 127 in all
    seed42: PASS, 0 judged markers, 73912 stock markers in 18 rules, 77 windows, 38 new, 165 in all
    seed21: PASS, 0 judged markers, 77465 stock markers in 20 rules, 77 windows, 24 new, 189 in all
    seed29: PASS, 0 judged markers, 75006 stock markers in 20 rules, 77 windows, 17 new, 206 in all
    seed32: PASS, 0 judged markers, 78080 stock markers in 20 rules, 77 windows, 11 new, 217 in all
    seed78: PASS, 0 judged markers, 72810 stock markers in 20 rules, 77 windows, 10 new, 227 in all
    seed63: PASS, 0 judged markers, 74891 stock markers in 18 rules, 77 windows, 11 new, 238 in all
    seed10: PASS, 0 judged markers, 77719 stock markers in 20 rules, 77 windows, 7 new, 245 in all
    seed92: PASS, 0 judged markers, 76383 stock markers in 20 rules, 77 windows, 6 new, 251 in all
    seed22: PASS, 0 judged markers, 74168 stock markers in 20 rules, 77 windows, 8 new, 259 in all
    seed55: PASS, 0 judged markers, 76892 stock markers in 18 rules, 77 windows, 7 new, 266 in all
    seed61: PASS, 0 judged markers, 75723 stock markers in 20 rules, 77 windows, 8 new, 274 in all
    seed14: PASS, 0 judged markers, 74411 stock markers in 18 rules, 77 windows, 3 new, 277 in all
    seed91: PASS, 0 judged markers, 78001 stock markers in 18 rules, 77 windows, 3 new, 280 in all
    seed62: PASS, 0 judged markers, 77258 stock markers in 20 rules, 77 windows, 2 new, 282 in all
    seed90: PASS, 0 judged markers, 73846 stock markers in 20 rules, 77 windows, 4 new, 286 in all
    seed64: PASS, 0 judged markers, 75668 stock markers in 20 rules, 77 windows, 3 new, 289 in all
    seed57: PASS, 0 judged markers, 78253 stock markers in 18 rules, 77 windows, 4 new, 293 in all
    seed2: PASS, 0 judged markers, 79642 stock markers in 18 rules, 77 windows, 4 new, 297 in all
    seed23: PASS, 0 judged markers, 75538 stock markers in 20 rules, 77 windows, 2 new, 299 in all
    seed85: PASS, 0 judged markers, 75468 stock markers in 18 rules, 77 windows, 3 new, 302 in all
    seed106: PASS, 0 judged markers, 71800 stock markers in 20 rules, 77 windows, 4 new, 306 in all
    seed30: PASS, 0 judged markers, 75140 stock markers in 18 rules, 77 windows, 2 new, 308 in all
    seed1: PASS, 0 judged markers, 74906 stock markers in 20 rules, 77 windows, 2 new, 310 in all
    seed109: PASS, 0 judged markers, 74922 stock markers in 18 rules, 77 windows, 2 new, 312 in all
    seed79: PASS, 0 judged markers, 75846 stock markers in 17 rules, 77 windows, 3 new, 315 in all
    seed108: PASS, 0 judged markers, 77216 stock markers in 20 rules, 77 windows, 4 new, 319 in all
    seed101: PASS, 0 judged markers, 74757 stock markers in 20 rules, 77 windows, 1 new, 320 in all
    seed33: PASS, 0 judged markers, 77883 stock markers in 20 rules, 77 windows, 2 new, 322 in all
    seed4: PASS, 0 judged markers, 74788 stock markers in 18 rules, 77 windows, 2 new, 324 in all
    seed44: PASS, 0 judged markers, 76185 stock markers in 20 rules, 77 windows, 2 new, 326 in all
    seed50: PASS, 0 judged markers, 77961 stock markers in 18 rules, 77 windows, 2 new, 328 in all
    seed6: PASS, 0 judged markers, 78824 stock markers in 20 rules, 77 windows, 2 new, 330 in all
    seed93: PASS, 0 judged markers, 78759 stock markers in 20 rules, 77 windows, 2 new, 332 in all

Every run passed with no marker outside the rules that the sign-off takes as
stock, the same 20 rules as on release 1.1's layout (record 025).

What the runs leave
-------------------

332 of the 384 windows were checked by the sign-off's own DRC runs. Of
the 52 left:

* 33 were drawn by none of the 114 sampled seeds. Windows with no
  logic cells are drawn by about 1.6% of seeds (record 025 found 1.7% on
  release 1.1's layout), so missing one in 114 seeds is to be expected and
  shows no fault in the command; a ``tool:`` reason is not supported.
* 19 were drawn by sampled seeds that were not run in full, because the
  time given allowed 35 full runs. Each of them needs a run of its own
  for one or two windows.

``runs/030-drc-windows-1.3.txt`` lists the runs, the draws per window and each
window left, and ``runs/030-drc-windows-1.3-left.txt`` the windows left, one a
line; ``scripts/drc_windows.py report`` wrote both from the tables of the
samples and the runs. The project row ``drc-windows`` of ``signoff/pending``
stays, narrowed to these windows.

``make check-drc-windows`` clips the release GDS over the windows left and runs
the flow's KLayout deck on each clip (record 025 describes the check). On the
52 windows it gave::

    PASS check-drc-windows: 52 clips, 24833 markers in the windows, all in stock rules

It is not the sign-off of record. ``check-drc-windows-fault`` refuses a clip
with an injected M3 spacing fault.

What failed
-----------

The first samples and runs were taken on two earlier layouts of release 1.3,
before its pins were set to release 1.2's and before the hold round, and were
thrown away with them. A restart of the shell that ran them stopped five full runs
near their end; they were run again. Two queues once ran side by side and
started three seeds twice, which the sign-off refused ("another run is using")
and which were run once.
