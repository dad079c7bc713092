DRC windows of release 1.1, placed exactly
==========================================

Each sign-off run checks 77 of the die's 384 windows, a grid of 16 columns by
24 rows of 9.639 by 9.641 um, drawn by its seed. Record 22 counted 260 windows
checked on the release 1.1 layout, inferred from the extent of the layers in
each clip. For this record each clip was placed in its window exactly, the
release's runs were recounted, 16 further seeds were run on the same layout,
and the windows that no run checked were clipped and checked by the project
with the flow's own deck.

The layout is release 1.1 rebuilt from the committed sources. Every run's
``report.json`` gives the same inputs (``rrob.gds`` SHA-256 ``8ee1deed...``,
``rrob.def`` ``6798cedf...``). No hash of the GDS of runs 21 and 23 was kept,
but the clips of the release's seeds give the counts of record 22 (below).

Placing a clip
--------------

The sign-off writes each window's clip as one flat cell in die coordinates. It
keeps whole every shape that touches the window widened by 0.6 um on each
side, draws in the pins of the black-box macros from their LEF, and adds the
tap cell placed nearest to the window's centre, which can lie several windows
away. ``scripts/drc_windows.py place`` leaves out the shapes inside tap cells
and takes the window whose widened box every other shape touches. Over the
macro columns a clip holds little more than straps and the macros' M4 pins,
but these too fit one window only. Exactly one window fitted in every clip of
every run. The clips of seeds 23 and 26 were also held to the layout, and each
holds every shape that lies inside its window. The old script took the
middle of the layers' common extent, which the far tap cell and the long
straps pulled into a neighbouring window.

A marker counts when it touches the window itself. The 78,399 markers in
``violations.txt`` of seed 6 are exactly the distinct markers of its 77 clip
reports that touch their windows, so a marker in the margin alone is not
counted.

The windows of a seed
---------------------

A seed's windows were found by starting the DRC group with that seed and
stopping it once the clips were written, 1.4 to 2.2 minutes in, then placing
the clips and deleting them. Seeds 1 to 80 and the default seed were drawn so.
A seed draws the same windows in the same order every time (seed 23 was both
stopped early and run in full). One stopped run of seed 23 ended in an error
because its layout files were deleted while it started, and was run again.

The clips of the 15 runs of record 22 (runs 21 and 23 on the default seed, and
14 seeds) had been deleted, so those runs were recounted from new clips of the
same seeds. On these clips the old script gives the record's counts, 75 to 77
windows a seed, and the same 124 windows left, so they are the clips that
record 22 counted. Placed exactly, the 15 runs checked 277 windows, not 260.

Runs
----

Seeds were chosen greedily, each adding the most windows not yet checked among
the 81 seeds drawn. Each was run in full on two pinned threads, two runs at a
time, in a folder of its own::

    taskset -c CPUS signoff run signoff/rrob.toml --only drc --seed N -j 2 --out build/drc/seedN

Runs took 19.1 to 23.3 minutes.

========== ========= ============== ================== ============ ==============
Run        Verdict   Stock markers  Rules with markers New windows  Checked in all
========== ========= ============== ================== ============ ==============
record 22                                                           277
seed 26    PASS      77,871         18                 5            282
seed 23    PASS      76,117         20                 5            287
seed 33    PASS      77,092         20                 2            289
seed 6     PASS      78,399         20                 5            294
seed 32    PASS      77,546         20                 5            299
seed 14    PASS      73,937         20                 3            302
seed 63    PASS      72,355         18                 4            306
seed 72    PASS      73,464         18                 3            309
seed 73    PASS      77,964         18                 3            312
seed 16    PASS      77,610         20                 2            314
seed 22    PASS      75,470         20                 2            316
seed 4     PASS      73,398         20                 2            318
seed 44    PASS      73,366         18                 2            320
seed 45    PASS      76,173         20                 2            322
seed 49    PASS      74,883         20                 2            324
seed 62    PASS      75,499         18                 2            326
seed 35    PASS      73,320         20                 1            327
seed 61    PASS      73,974         20                 1            328
seed 31    PASS      78,895         20                 1            329
seed 8     PASS      76,686         18                 1            330
seed 43    PASS      75,356         18                 1            331
seed 54    PASS      75,813         20                 1            332
seed 39    PASS      79,562         20                 1            333
seed 74    PASS      78,695         18                 2            335
seed 65    PASS      75,695         18                 1            336
seed 64    PASS      76,921         20                 1            337
seed 78    PASS      72,826         20                 2            339
========== ========= ============== ================== ============ ==============

The first 16 seeds ran two at a time on cores 11 to 14. The last 11, which
cover the 13 windows that sampled seeds drew and no run had checked, ran four
at a time on cores 0 to 7 once the release run (run 28) had finished with
them, and took 17 to 22 minutes each. After them every window that any of the
81 sampled seeds drew has been checked by the sign-off: 339 of 384.

Every run passed with no marker outside the rules that the sign-off takes as
stock. Those with markers were ``GATE.S.1``, ``LIG.LISD.S.7``, ``LIG.S.4-5``,
``LIG.SDT.S.8``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``, ``M4.S.5``, ``M5.S.5``,
``M5.W.2``, ``M8.S.7``, ``M8.S.8``, ``M8.W.3``, ``V0.S.1``, ``V1.S.4`` and
``V2.M3.AUX.2`` to ``V7.M8.AUX.2`` (not ``V3.M4.AUX.2``).

How the windows are drawn
-------------------------

The draw is far from uniform. A window with 100 or more logic cells was drawn
by 40% of the seeds, one without logic cells (over a macro, or rows of fill)
by 1.7%. Over 81 seeds 45 windows were never drawn:

======================= ======= ===== ============ ============ =================
Windows                 Count   Draws Rate a seed  Never drawn  Expected at rate
======================= ======= ===== ============ ============ =================
no logic cells          109     153   0.017        35           26.5
1 to 99 logic cells     101     429   0.052        10           1.3
100 or more             174     5,655 0.401        0            0.0
======================= ======= ===== ============ ============ =================

The last column is the count expected never drawn if every window of the class
were drawn at the class's mean rate; unequal rates within a class give more.
Windows with no logic cells were drawn as well, 74 of the 109, including
windows entirely over a macro with no M2 or M3 wire. At 1.7% a seed a window
is missed by 81 seeds with a probability of about 0.25, so the 45 windows do
not show that the sign-off can never draw them. The uniform figure of 77 in
384 a seed does not apply, and a ``tool:`` reason is not supported. Covering
them through the sign-off needs more seeds to be sampled than the 81, and a
run for each one or two windows. The project row ``drc-windows`` of
``signoff/pending`` therefore stays, for these 45 windows.

Windows no run checked
----------------------

``make check-drc-windows`` (``drc.mk``) clips the release GDS over the 45
windows that no sign-off run checked, all of them never drawn, and runs the flow's KLayout deck for asap7 on each clip with its thread
count set to one. ``scripts/drc_clip_check.py`` writes the clips as the
sign-off does, and counts a marker when it touches its window. It fails on any
marker of a rule outside the 20 stock rules above. On seven windows of seed 6
the clips are equal to the sign-off's layer by layer, and on windows 12,22 and
13,20 the deck's markers per rule are equal to those of the sign-off's clip
reports.

A first run of the check on the 58 windows then unchecked passed, with 27,171
markers in their windows, all in the stock rules. On the final 45 it passed
again, in 8.3 minutes on eight pinned cores (run 25)::

    PASS check-drc-windows: 45 clips, 20926 markers in the windows, all in stock rules

Most are in ``V2.M3.AUX.2`` to ``V7.M8.AUX.2`` and ``M8.W.3``
over the straps, as in the sign-off's windows.

``make check-drc-windows-fault`` runs the check on the clip of window 6,3 and
passes (454 markers, all stock), then on a copy with two M3 bars drawn 10 nm apart
(``tests/cases/drc_spacing_fault.py``), which fails on ``M3.S.1``, the one
rule the bars break.

``runs/025-drc-windows-1.1.txt`` is the output of ``scripts/drc_windows.py
report`` on the window table, with each run, the draws of each window, the
windows left with the seeds that draw them, and every seed's windows in clip
order. The 45 windows have not been checked by the sign-off. The project's
check ran the same deck on the same clips, but it is not the sign-off of
record.
