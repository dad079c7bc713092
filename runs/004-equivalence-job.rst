Equivalence job
===============

The first proof of the placed netlist stopped before it started. The checker
refused the job file with exit code 4, because the two input pairs were
written as one nested list on one line. The job now lists them one per line,
quoted, and the next run proved the scan-stitched, placed netlist equal to the
RTL in 10 s, with exit code 0. The checker's lines are in
``tools/README.rst``.

======================= ============= ==========
Figure                  First run     Fixed job
======================= ============= ==========
exit code               4 (refused)   0 (equal)
time                    under 1 s     10 s
======================= ============= ==========

The proof holds ``scan_en`` at 0, lets registers pair by function rather than
one to one, compares the eight macros at their pins and drops the 2,250 tap
cells, which have no function. The reference holds two unknown constants,
default arms of a choice on ``{start, busy}`` in ``u_regs``, so an unknown of
the RTL may take either value in the netlist there. Glitches on clocks and
resets and the crossings between ``clk`` and ``reg_clk`` are not covered by
this proof.
