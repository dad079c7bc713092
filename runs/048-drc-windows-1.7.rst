DRC windows of release 1.7
==========================

Each sign-off run checks 77 of the die's 384 windows, drawn by its seed and
weighted by what a window holds (record 025). Release 1.7 has new layouts of
both outlines, so the cover of each starts again by record 038's method. The
tall die (154.224 by 231.390 um) is cut into 16 columns by 24 rows of windows,
the wide die (231.390 by 154.170 um) into 24 by 16.

The runs read frozen copies of the two layouts (tall DEF sha256 2f976ae6, GDS
1a236f8b; wide DEF af7670b4, GDS 94dfefa8) through copies of
``signoff/rrob_1g.toml`` and ``signoff/rrob_wide.toml`` whose ``[files]`` name
those copies. The hashes of the GDS, DEF, netlist, SPEF and database of each
copy were written before the first run and matched after the last.

Default seed
------------

The release run's sign-offs use the default seed, so its windows count on both
layouts without a run of their own. They are counted from its sampled clips,
as in records 038 and 043. On the tall layout the default seed of
``rrob_1g`` and that of ``rrob`` (900 MHz) drew the same 77 windows in the same
order, so they count once.

Sampling and runs
-----------------

``scripts/drc_sample.py`` sampled the default seed and seeds 1 to 8 of each
layout, one core a seed, each stopped once its 77 clips were written (1.8 to
2.5 minutes). The sampling was then stopped to free the cores for full runs.

``scripts/drc_queue.sh`` ran the seeds in full, two threads each, two runs at a
time on four cores and then one run on two. As a slot fell free it took the
layout with fewer windows checked, counting the default seed, the finished
runs and the runs in progress, and that layout's sampled seed that added the
most windows. Ties went to the seed whose new windows the fewest other sampled
seeds drew. Runs took 20.1 to 27.3 minutes. The first run of each layout
(wide seed 1, tall seed 6) was also the test that ``signoff run`` with
``--only drc --seed N --out`` works on the copied configurations.

The lines of ``drc_windows.py report`` for the tall layout::

    seed default: 77 windows, 77 new, 77 in all
    seed6: PASS, 0 judged markers, 81272 stock markers in 20 rules, 77 windows, 48 new, 125 in all
    seed4: PASS, 0 judged markers, 77891 stock markers in 20 rules, 77 windows, 31 new, 156 in all
    seed2: PASS, 0 judged markers, 77590 stock markers in 20 rules, 77 windows, 21 new, 177 in all
    seed1: PASS, 0 judged markers, 76660 stock markers in 18 rules, 77 windows, 16 new, 193 in all
    seed3: PASS, 0 judged markers, 79830 stock markers in 19 rules, 77 windows, 13 new, 206 in all

and for the wide layout::

    seed default: 77 windows, 77 new, 77 in all
    seed1: PASS, 0 judged markers, 80763 stock markers in 19 rules, 77 windows, 42 new, 119 in all
    seed2: PASS, 0 judged markers, 82769 stock markers in 19 rules, 77 windows, 42 new, 161 in all
    seed3: PASS, 0 judged markers, 76726 stock markers in 18 rules, 77 windows, 30 new, 191 in all
    seed4: PASS, 0 judged markers, 81167 stock markers in 18 rules, 77 windows, 14 new, 205 in all

Every run passed with markers only in rules that the sign-off takes as stock.
The tall runs have markers in 20 rules and the wide runs in 20, all of them in
``DRC_STOCK_RULES``. GATE.ACTIVE.S.4 did not come up on the tall layout. On the
wide layout it came up in seed 1 alone, with two markers at x 84.31 and 84.77
um, y 27.07 and 27.47 um (window 8,2), which that run checks. LIG.SDT.S.8 came
up on the tall layout alone.

What the runs leave
-------------------

=============================================  ============  ============
Figure                                         Tall          Wide
=============================================  ============  ============
Sign-off DRC runs, with the default seed       6             5
Seeds sampled                                  9             9
Windows checked by sign-off runs               206 (53.6%)   205 (53.4%)
Target, checked by sign-off runs               338 (88%)     338 (88%)
Windows left                                   178           179
Left and drawn by no sampled seed              158           150
Left with no logic cell                        98            105
Left with 1 to 99 logic cells                  61            50
Left with 100 or more logic cells              19            24
=============================================  ============  ============

The sampled seeds that were not run would add 8, 7 and 5 windows on the tall
layout (seeds 5, 7 and 8, to 226) and 9, 8, 7 and 5 on the wide one (seeds 6,
7, 8 and 5, to 234). Over the nine seeds a window with no logic cell was drawn
at 2.6% a seed on the tall layout and 3.6% on the wide one, so the target
needs many more seeds sampled as well as run.

``runs/048-drc-windows-1.7-tall.txt`` and ``runs/048-drc-windows-1.7-wide.txt``
list the runs, the draws per window and each window left, and the two files
ending in ``-left.txt`` the windows left, one a line. ``scripts/drc_windows.py
report`` wrote all four from the tables of the samples and the runs.
``DRC_WINDOWS_tall`` and ``DRC_WINDOWS_wide`` in ``drc.mk`` name the two lists.

Windows left
------------

``make check-drc-windows`` ran on each frozen GDS and DEF over its list, the
two outlines side by side on one core each::

    PASS check-drc-windows: 178 clips, 98726 markers in the windows, all in stock rules
    PASS check-drc-windows: 179 clips, 106286 markers in the windows, all in stock rules

The tall list took 45.3 minutes and the wide one 49.0, with ``CPUS=8`` and
``CPUS=9``. The markers fall in 20 rules on the tall layout and 18 on the wide
one, all of them in ``DRC_STOCK_RULES``, so no rule outside the list came up.

``make check-drc-windows-fault`` on both frozen copies passes the clean clip of
window 6,3 and refuses the clip with two M3 bars drawn 10 nm apart on
``M3.S.1`` alone. The project's check is not the sign-off of record.

What failed
-----------

No run failed. A watchdog was set to kill the newest DRC-only run of this
cover whenever less than 7 GB of memory was available, and it killed none. The
build disk had at least 47 GB free at each start of a full run, above the
scripts' floor of 32 GB, so the sampler and the queue ran as committed.

The sign-off runs cover 206 windows of the tall layout and 205 of the wide one,
against the target of 338 on each. The target needs some 30 to 40 runs a
layout, and the time given allowed nine in all, on four cores for the first
hour and three quarters and on two after that. The full runs were stopped
once the check of the windows left would no longer have ended in the time
given. In the deck a clip with cells takes about 30 seconds and a clip inside
a macro about 6, so each list of about 180 windows was estimated at about an
hour on one core. The two lists took 45 and 49 minutes, and the cores were
then left without a run, because a further run would have changed a list
after its check.

No seed beyond 8 was sampled. The copy of ``signoff/rrob.toml`` was used for
the sample of its default seed alone, and every full run of the tall layout
used the copy of ``signoff/rrob_1g.toml``, which names the same GDS and DEF.
