DRC windows of release 1.5
==========================

Each sign-off run checks 77 of the die's 384 windows, drawn by its seed and
weighted by what a window holds (record 025). Release 1.5's layout is new, so
its cover started again by record 030's method (run 58), late in the session
that built the layout.

The runs read a copy of run 55's GDS and DEF through a copy of
``signoff/rrob_1g.toml`` whose ``[files]`` name that copy. The release run's
final DEF (run 59) is byte-equal to it.

``scripts/drc_sample.py`` sampled the default seed and seeds 1 to 30 (29 of
them finished before the sampler was stopped to free the cores), one core a
seed, each stopped once its 77 clips were written (2.1 to 3.0 minutes).
``scripts/drc_queue.sh`` then ran nine seeds in full, two threads each, in
the greedy order of ``drc_windows.py report`` over the samples, three at a
time beside the release run, in 22.0 to 25.0 minutes each. The default seed
is the release run's own. The queue's lines, whose counts leave the default
seed out::

    seeddefault: checked in run 59, the release run's own sign-off; its 77 windows are counted from its sampled clips
    seed4: PASS, 0 judged markers, 76021 stock markers in 21 rules, 77 windows, 77 new, 77 in all
    seed1: PASS, 0 judged markers, 78466 stock markers in 20 rules, 77 windows, 45 new, 122 in all
    seed3: PASS, 0 judged markers, 80948 stock markers in 18 rules, 77 windows, 35 new, 157 in all
    seed10: PASS, 0 judged markers, 78514 stock markers in 20 rules, 77 windows, 24 new, 181 in all
    seed21: PASS, 0 judged markers, 77671 stock markers in 21 rules, 77 windows, 14 new, 195 in all
    seed13: PASS, 0 judged markers, 77273 stock markers in 17 rules, 77 windows, 10 new, 205 in all
    seed11: PASS, 0 judged markers, 79460 stock markers in 20 rules, 77 windows, 12 new, 217 in all
    seed9: PASS, 0 judged markers, 81801 stock markers in 19 rules, 77 windows, 8 new, 225 in all
    seed17: PASS, 0 judged markers, 79195 stock markers in 20 rules, 77 windows, 5 new, 230 in all

With the default seed the ten runs check **239 of the 384 windows** (release
1.4: 338 by 39 runs). Every run passed with markers only in stock rules. Of the
145 windows left, 107 were drawn by none of the 29 sampled seeds, 73 of them
holding no logic cell, and the next seeds in greedy order would add 5, 4, 4,
4 and 3 (seeds 23, 14, 26, 6 and 16). ``runs/038-drc-windows-1.5.txt`` is
the report of ``drc_windows.py`` over the samples and the runs, and
``runs/038-drc-windows-1.5-left.txt`` the windows left, one a line, which
``make check-drc-windows`` now reads. That target was not run on them in this
session, so the 145 windows are checked by no DRC run of the release layout.
They are the project row ``drc-windows`` of ``signoff/pending``.

What failed
-----------

Nothing failed. The session's time left the cover short of release 1.4's 338
windows: the layout was settled late, after the design review's findings
(record 037), and the release run took eight of the fifteen cores while the
seeds ran.
