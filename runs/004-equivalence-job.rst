Equivalence job
===============

The first proof of the placed netlist stopped before it started::

   Verdict: UNCHECKABLE-SETUP (exit 4): bad-configuration line 1 of the job:
   the item "[in/reference.v" needs quotes

The job gave the two input pairs as one nested list on one line. The job file
now lists them one per line, quoted. The next run proved the scan-stitched,
placed netlist equal to the RTL in 10 s::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   assuming inputs held at constants: scan_en=0 ... golden_x: dont_care ...
   control_rule: off ... boxes, compared at their pins alone: 8;
   instances dropped: 0 in the golden, 2250 in the candidate

The 2,250 dropped instances are the tap cells, which have no function. The
reference holds two unknown constants, default arms of a choice on
``{start, busy}`` in ``u_regs``, so the job takes ``golden_x: dont_care``: the
netlist may give either value there. With ``control_rule: off`` the proof
does not cover glitches on clocks and resets, nor the crossings between
``clk`` and ``reg_clk``.
