DRC windows of the wide layout
==============================

Each sign-off run checks 77 of the die's 384 windows, drawn by its seed and
weighted by what a window holds (record 025). On the wide die (231.390 by
154.170 um) the windows are 24 columns by 16 rows of 9.641 by 9.636 um. The
wide layout is new in release 1.6, so its cover starts from nothing, by record
038's method (run 68).

The runs read the final wide layout, frozen with its hashes (DEF sha256
6310b165, GDS 9232d847), through a copy of ``signoff/rrob_wide.toml`` whose
``[files]`` name that copy. The wide build's DEF and GDS were byte-equal to
them when compared during the second run.

Window grid
-----------

Up to release 1.5 ``scripts/drc_windows.py`` and ``scripts/drc_clip_check.py``
held the tall die's grid (16 columns by 24 rows over 154.224 by 231.390 um),
so a clip of the wide layout in columns 16 to 23 fitted no window. Both now
read the die from the layout's die layer (235/0) and cut it as the sign-off
does, into as many windows of about 10 um as cover each side; on the tall die
this gives the same 16 by 24 grid, and the tall layout's fault case of ``make
check-drc-windows`` is refused as before. The counts below were made with
copies of the two scripts that carried this change before it was committed,
and placed every clip of every sampled seed in exactly one window. In the
copies of the sampler and the queue the disk floor was lowered from 30 GB to
6 GB, because the build disk had 11 GB free when the runs began.

Sampling and runs
-----------------

``scripts/drc_sample.py`` sampled the default seed and seeds 1 to 46, one core
a seed, each stopped once its 77 clips were written (1.4 to 2.8 minutes).
``scripts/drc_queue.sh`` ran 15 seeds in full, two threads each, up to three
at a time. As a slot freed it took the sampled seed that added the most
windows to those of the default seed, the finished runs and the running ones.
Runs took 16.4 to 20.0 minutes. The default seed is that of the layout's own
sign-off (run 66). In the order of ``drc_windows.py report``::

    seed default: 77 windows, 77 new, 77 in all
    seed25: PASS, 0 judged markers, 78905 stock markers in 20 rules, 77 windows, 54 new, 131 in all
    seed18: PASS, 0 judged markers, 76076 stock markers in 20 rules, 77 windows, 36 new, 167 in all
    seed15: PASS, 0 judged markers, 79710 stock markers in 21 rules, 77 windows, 30 new, 197 in all
    seed21: PASS, 0 judged markers, 79106 stock markers in 20 rules, 77 windows, 17 new, 214 in all
    seed7: PASS, 0 judged markers, 77458 stock markers in 21 rules, 77 windows, 12 new, 226 in all
    seed24: PASS, 0 judged markers, 77421 stock markers in 20 rules, 77 windows, 11 new, 237 in all
    seed19: PASS, 0 judged markers, 77200 stock markers in 18 rules, 77 windows, 8 new, 245 in all
    seed9: PASS, 0 judged markers, 75918 stock markers in 20 rules, 77 windows, 7 new, 252 in all
    seed16: PASS, 0 judged markers, 75290 stock markers in 20 rules, 77 windows, 6 new, 258 in all
    seed3: PASS, 0 judged markers, 73999 stock markers in 19 rules, 77 windows, 6 new, 264 in all
    seed36: PASS, 0 judged markers, 76610 stock markers in 20 rules, 77 windows, 7 new, 271 in all
    seed27: PASS, 0 judged markers, 76130 stock markers in 21 rules, 77 windows, 6 new, 277 in all
    seed46: PASS, 0 judged markers, 76957 stock markers in 21 rules, 77 windows, 6 new, 283 in all
    seed23: PASS, 0 judged markers, 79848 stock markers in 20 rules, 77 windows, 5 new, 288 in all
    seed14: PASS, 0 judged markers, 77732 stock markers in 20 rules, 77 windows, 4 new, 292 in all

Every run passed with markers only in stock rules. One of them is
GATE.ACTIVE.S.4, which ``DRC_STOCK_RULES`` in ``drc.mk`` leaves out: the
sign-off counts it as stock in seeds 3, 7, 15, 16, 21, 27 and 46, all at one
place (x 175.59, y 48.09 um, window 18,4).

=========================================== ======= ======
Windows                                     Count   Share
=========================================== ======= ======
Target, checked by sign-off runs            338     88%
Checked by sign-off runs                    292     76.0%
Left, checked by the project's check alone  92      24.0%
=========================================== ======= ======

Of the 92 windows left, 61 were drawn by none of the 47 sampled seeds, 54 of
them holding no logic cell. The next seeds in greedy order would add 4, 3, 3,
2 and 2 (seeds 34, 4, 6, 10 and 26), and all 31 sampled seeds not run would
bring the cover to 319, so the target also needs more seeds sampled.
``runs/043-drc-windows-wide.txt`` is the report of ``drc_windows.py`` over
the samples and the runs, and ``runs/043-drc-windows-wide-left.txt`` the
windows left, one a line, which ``make check-drc-windows OUTLINE=wide`` reads.
The project row ``drc-windows-wide`` of ``signoff/pending`` gives these
numbers.

Windows left
------------

``make check-drc-windows OUTLINE=wide`` with the frozen GDS and DEF stops on
the grid before any deck runs::

    FAIL check-drc-windows: window 17,15: COLUMN,ROW within 16 by 24 expected
    FAIL check-drc-windows: the clips were not written, see build/checks_wide/drc-windows/clips.log

Its steps were therefore run by hand with the copies of the scripts, with the
same deck, LEF, stock rules and window test, on one core for each list. The
first list held the 85 windows that none of the first 27 sampled seeds drew,
and was run while the sign-off runs went on. The second held the 31 windows
that the finished and running runs left besides those. Together they hold all
92 windows left::

    PASS check-drc-windows: 85 clips, 43159 markers in the windows, all in stock rules
    PASS check-drc-windows: 31 clips, 19213 markers in the windows, all in stock rules

They took 14 and 6 minutes. No marker outside the stock rules appeared, so
GATE.ACTIVE.S.4 did not come up in these windows. The copy of the check refuses
the clip of window 6,3 with two M3 bars drawn 10 nm apart
(``tests/cases/drc_spacing_fault.py``) on ``M3.S.1`` alone, and passes the
clean clip. This is not the sign-off of record.

What failed
-----------

With the scripts' grid change committed, ``make check-drc-windows
OUTLINE=wide`` ran on the 92 windows left in 18.8 minutes and passed::

    PASS check-drc-windows: 92 clips, 48456 markers in the windows, all in stock rules

The sign-off runs cover 292 windows against the
target of 338. The target needs some 40 runs at about 20 minutes on two cores,
and the time given allowed 15, on two cores at first and six in the last hour.
