DRC windows of release 1.4
==========================

Each sign-off run checks 77 of the die's 384 windows, drawn by its seed and
weighted by what a window holds (record 025). Release 1.4's layout is new, so
its windows were drawn and run again by record 030's method (run 44).

The runs read a copy of run 41's GDS and DEF through a copy of
``signoff/rrob.toml`` whose ``[files]`` name that copy. The DEF of the release
run (run 45) is byte-equal to it, and KLayout's comparison finds the two GDS
files equal.

``scripts/drc_sample.py`` sampled the default seed and seeds 1 to 113, one core
a seed, each stopped once its 77 clips were written (1.7 to 3.0 minutes).
``scripts/drc_queue.sh`` then ran 38 seeds in full, two threads each (seeds 90 and
55 on a single core), in the greedy order of ``drc_windows.py report`` over the
samples, seven or eight at a time. The default seed is run 41's. Runs took 22
to 25 minutes on two cores and 50 to 53 on one. In the order that the report
gives them::

    seeddefault: PASS, 0 judged markers, 73590 stock markers in 19 rules, 77 windows, 77 new, 77 in all
    seed111: PASS, 0 judged markers, 73367 stock markers in 17 rules, 77 windows, 52 new, 129 in all
    seed63: PASS, 0 judged markers, 73134 stock markers in 18 rules, 77 windows, 37 new, 166 in all
    seed21: PASS, 0 judged markers, 75456 stock markers in 19 rules, 77 windows, 27 new, 193 in all
    seed85: PASS, 0 judged markers, 74266 stock markers in 17 rules, 77 windows, 17 new, 210 in all
    seed23: PASS, 0 judged markers, 74613 stock markers in 17 rules, 77 windows, 13 new, 223 in all
    seed108: PASS, 0 judged markers, 75855 stock markers in 17 rules, 77 windows, 10 new, 233 in all
    seed10: PASS, 0 judged markers, 75095 stock markers in 19 rules, 77 windows, 5 new, 238 in all
    seed11: PASS, 0 judged markers, 77234 stock markers in 18 rules, 77 windows, 7 new, 245 in all
    seed100: PASS, 0 judged markers, 74828 stock markers in 17 rules, 77 windows, 8 new, 253 in all
    seed4: PASS, 0 judged markers, 74096 stock markers in 19 rules, 77 windows, 5 new, 258 in all
    seed61: PASS, 0 judged markers, 74423 stock markers in 19 rules, 77 windows, 7 new, 265 in all
    seed46: PASS, 0 judged markers, 74706 stock markers in 20 rules, 77 windows, 5 new, 270 in all
    seed50: PASS, 0 judged markers, 75631 stock markers in 18 rules, 77 windows, 4 new, 274 in all
    seed104: PASS, 0 judged markers, 76580 stock markers in 18 rules, 77 windows, 4 new, 278 in all
    seed102: PASS, 0 judged markers, 73987 stock markers in 19 rules, 77 windows, 3 new, 281 in all
    seed38: PASS, 0 judged markers, 75003 stock markers in 18 rules, 77 windows, 2 new, 283 in all
    seed79: PASS, 0 judged markers, 73605 stock markers in 18 rules, 77 windows, 5 new, 288 in all
    seed78: PASS, 0 judged markers, 73143 stock markers in 18 rules, 77 windows, 5 new, 293 in all
    seed101: PASS, 0 judged markers, 73740 stock markers in 17 rules, 77 windows, 3 new, 296 in all
    seed106: PASS, 0 judged markers, 72113 stock markers in 18 rules, 77 windows, 3 new, 299 in all
    seed109: PASS, 0 judged markers, 74289 stock markers in 18 rules, 77 windows, 2 new, 301 in all
    seed19: PASS, 0 judged markers, 74397 stock markers in 19 rules, 77 windows, 2 new, 303 in all
    seed90: PASS, 0 judged markers, 70767 stock markers in 17 rules, 77 windows, 3 new, 306 in all
    seed57: PASS, 0 judged markers, 75804 stock markers in 18 rules, 77 windows, 2 new, 308 in all
    seed62: PASS, 0 judged markers, 75909 stock markers in 18 rules, 77 windows, 2 new, 310 in all
    seed32: PASS, 0 judged markers, 78403 stock markers in 18 rules, 77 windows, 3 new, 313 in all
    seed27: PASS, 0 judged markers, 80693 stock markers in 18 rules, 77 windows, 3 new, 316 in all
    seed34: PASS, 0 judged markers, 72902 stock markers in 20 rules, 77 windows, 2 new, 318 in all
    seed6: PASS, 0 judged markers, 77812 stock markers in 18 rules, 77 windows, 3 new, 321 in all
    seed47: PASS, 0 judged markers, 76108 stock markers in 17 rules, 77 windows, 2 new, 323 in all
    seed89: PASS, 0 judged markers, 76773 stock markers in 17 rules, 77 windows, 2 new, 325 in all
    seed45: PASS, 0 judged markers, 77776 stock markers in 17 rules, 77 windows, 2 new, 327 in all
    seed42: PASS, 0 judged markers, 73011 stock markers in 20 rules, 77 windows, 3 new, 330 in all
    seed52: PASS, 0 judged markers, 78674 stock markers in 18 rules, 77 windows, 2 new, 332 in all
    seed107: PASS, 0 judged markers, 76571 stock markers in 18 rules, 77 windows, 1 new, 333 in all
    seed105: PASS, 0 judged markers, 77850 stock markers in 17 rules, 77 windows, 1 new, 334 in all
    seed18: PASS, 0 judged markers, 75713 stock markers in 18 rules, 77 windows, 1 new, 335 in all
    seed55: PASS, 0 judged markers, 75697 stock markers in 18 rules, 77 windows, 3 new, 338 in all

Every run passed with no marker outside the rules that the sign-off takes as
stock, the rules already seen on releases 1.1 and 1.3.

What the runs leave
-------------------

338 of the 384 windows were checked by the sign-off's own DRC runs, against
332 on release 1.3. Of the 46 left:

* 31 were drawn by none of the 114 sampled seeds. 22 of them hold no logic
  cell, and such windows are drawn at 1.6% a window and seed, so about 18 of
  them were expected to stay undrawn; the other 9 hold fewer than 100 logic
  cells.
* 15 were drawn by sampled seeds that were not run in full, each for one or
  two windows.

``runs/034-drc-windows-1.4.txt`` lists the runs, the draws per window and each
window left, and ``runs/034-drc-windows-1.4-left.txt`` the windows left, one a
line; ``scripts/drc_windows.py report`` wrote both from the tables of the
samples and the runs. The project row ``drc-windows`` of ``signoff/pending``
gives these numbers.

``make check-drc-windows`` clips the release GDS over the windows left and runs
the flow's KLayout deck on each clip. It ran before seed 55 had ended, on the
49 windows then left, which hold the 46::

    PASS check-drc-windows: 49 clips, 23156 markers in the windows, all in stock rules

It is not the sign-off of record.

What failed
-----------

Nothing failed. Seeds were moved between queues by hand as slots fell idle,
each under its queue's lock, so that no seed ran twice.
