DRC on further windows
======================

Each sign-off run checks 77 of the die's 384 windows of about 10 um, drawn by
its seed. To cover more of the die, the DRC group alone was run on the final
layout four times with seeds 1 to 4, each in a folder of its own::

    signoff run signoff/rrob.toml --only drc --seed N -j 2 --out DIR

The layout is that of commit 3963670, rebuilt from synthesis. Its DEF, netlist
and SPEF are byte for byte those of run 15, and its GDS differs only in the
library's time stamp (KLayout's layout comparison finds the two equal). The
runs took 18 to 19 minutes each on two pinned threads, side by side.

========== ========= ============== ================== =========
Run        Verdict   Stock markers  Rules with markers Windows
========== ========= ============== ================== =========
run 15     PASS      75,220         20                 77
seed 1     PASS      75,442         20                 76
seed 2     PASS      77,438         17                 77
seed 3     PASS      76,788         17                 77
seed 4     PASS      74,552         20                 75
all five                                               183 of 384
========== ========= ============== ================== =========

No run found a marker outside the rules that the kit's stock blocks also
break, so there was nothing to fix. Most stock markers are in the rules
``V2.M3.AUX.2`` to ``V7.M8.AUX.2`` (about 58,000 a run), ``M8.W.3``,
``M1.S.2`` and ``LIG.S.4-5``, and the same rules appear in every run.

The window count comes from ``scripts/drc_windows.py``, which infers each
clip's window from the extent of its layers. Three clips of seeds 1 and 4 over
the column of macros at x = 77 to 87 um hold few shapes, and each was placed in
the same grid cell as another clip of its run. The deck draws its windows
itself and prints no list of them, so 183 is the inferred count. Together the
runs covered somewhat less than half of the die, and the other windows have
not been checked.
