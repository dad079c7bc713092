DRC windows of release 1.1
==========================

Each sign-off run checks 77 of the die's 384 windows of about 10 um, drawn by
its seed. On the release 1.1 layout (that of runs 21 and 23) the DRC group
alone was run with 14 further seeds, each in a folder of its own on two pinned
threads beside the sign-off runs::

    signoff run signoff/rrob.toml --only drc --seed N -j 2 --out DIR

The seeds were chosen so that each adds windows. In a scratch run on the
layout of run 20, seeds 1 to 60 and the default were each started and stopped
as soon as the DRC group had written its clips, and a greedy cover of their
inferred windows gave the order 21, 42, 46, 29, 55, 34, 10, 11, 47, 7, 50, 38,
52, 2. These scratch runs judged nothing. Their clip folders filled the disk
and stopped the first start of run 23 and three seed runs; the clips were
removed, and seeds 21, 42, 46 and 29, whose finished results went with them,
were run again. Every seed below is a complete run on the release layout. Run
times were 19 to 38 minutes, the longer ones while six runs shared six cores.

========== ========= ============== ================== =========
Run        Verdict   Stock markers  Rules with markers Windows
========== ========= ============== ================== =========
run 23     PASS      73,995         20                 77
seed 2     PASS      76,053         18                 77
seed 7     PASS      72,332         18                 76
seed 10    PASS      74,619         20                 77
seed 11    PASS      76,607         20                 77
seed 21    PASS      74,081         20                 77
seed 29    PASS      73,794         20                 76
seed 34    PASS      71,207         20                 76
seed 38    PASS      73,959         20                 77
seed 42    PASS      72,037         20                 76
seed 46    PASS      73,334         20                 75
seed 47    PASS      75,691         18                 77
seed 50    PASS      74,821         20                 77
seed 52    PASS      76,847         19                 77
seed 55    PASS      73,628         18                 76
all 15                                                 260 of 384
========== ========= ============== ================== =========

No run found a marker outside the rules that the kit's stock blocks also
break. Run 21 drew the same windows as run 23, since both use the default
seed. ``runs/022-drc-windows-1.1.txt`` is the output of
``scripts/drc_windows.py`` on the 16 runs, with the 124 windows that none of
them covered, by column, row and place.

Of the 124, 70 were never inferred in any of the 61 sampled seeds. They lie
mostly over the two macro columns (columns 4 to 7, x = 38.6 to 77.1 um, and
11 to 14, x = 106.0 to 144.6 um), where a clip holds little more than the
straps and the wires over the black-box macros, so that the script places it
in a neighbouring window or the deck does not draw it; the script cannot tell
which. The other 54 were drawn by sampled seeds that were not run in full,
because the time of this release allowed 14 further runs and not the 30 or
more that the cover needs. Those windows have not been checked.
