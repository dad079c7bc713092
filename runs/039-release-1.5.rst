Release 1.5
===========

Release 1.5 is commit 5534bbe. On a fresh clone of it, with an empty build
folder and eight threads pinned to cores 0 to 7, ``make signoff
SIGNOFF_FLAGS=--release`` (run 59) built the 1 GHz layout from synthesis,
signed it off with the release bars under ``signoff/rrob_1g.toml`` and then
under ``signoff/rrob.toml`` (900 MHz), ran every project check on the final
netlist and layout, built release 1.4 from commit 6a4437b and compared 1.5
with it. It ran for 82.8 minutes and ended with a nonzero status, because
``check-release-netlist`` timed out with one point undecided; every other check passed::

    SIGNOFF PASS rrob_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.4 built: final netlist build/release-1.4/build/flow/final/rrob.v, sha256 ccba88e2...
    PASS check-release-rtl: 12 RTL files equal to those of 6a4437b14a697ea2ea2ad51c1f81e2f026701ffb
    FAIL check-release-netlist: timed out, see build/checks/release/netlist.log
    PASS handoff-compare: outline, pins and pin order equal, constraints equal once the grade is
      set back to 900m; models, netlist and parasitics reported

The project's checks on the final netlist and layout passed: the four-state
reset check, the scan flush of 16 chains, threshold voltage (SLVT 0%, LVT
25.2%), clock trunk (95.6%), router markers, clock-net slew (41.8 / 43.3 ps),
the stall tests and the spare cells (988 in 26 clusters, 24.0 um). The fault
cases of the RTL check and of the netlist comparison, run at the 900 MHz
grade against release 1.4's synthesized netlist, were refused or passed as
each should. The netlist comparison at 1 GHz left the data input of
``u_alloc.arready`` undecided, as in record 037 and the project row
``release-netlist-proof``

The final DEF of run 59 is byte-equal to that of run 55, which the DRC runs of
record 038 read, and its sign-off figures at 1 GHz equal run 55's (record 037).
Release 1.4's final DEF rebuilt in the release tree is byte-equal to run 45's.

================================ ================== ================== =====================
Figure (sign-off)                Release 1.4 (45)   Release 1.5 (59)   Target of release 1.5
================================ ================== ================== =====================
clk period                       1.111 ns           1.000 ns           1.000 ns
setup, func, SS / FF             +46.8 / +254.3 ps  +15.6 / +203.6 ps  0 ps, aim +20 ps
                                                                       (aim missed)
hold, SS / FF                    +17.8 / +6.3 ps    +21.6 / +7.6 ps    +5 ps
power at TT                      45.88 mW           48.44 mW           51.0 mW
standard cells                   16.28 mW           18.34 mW           20.0 mW
leakage at TT                    1.06 mW            1.058 mW, LVT      reported
                                                    0.020, RVT 0.007,
                                                    SLVT 0, macros
                                                    1.031 mW
cell area                        7,916 um2          7,893 um2          8,700 um2
placed cells                     54,849             56,426             60,000
SLVT / LVT                       0 / 18.2%          0 / 25.0%          28% SLVT
static drop VDD / VSS            1.01 / 0.70%       0.99 / 0.55%       2%, VSS 0.61%
clock-net slew (check)           45.3 / 46.6 ps     41.8 / 43.3 ps     50 ps, aim 45 ps
data slew                        68.9 ps            75.3 ps            80 ps
beats per cycle, latencies       1.000, 6 / 4       0.999, 6 / 4       0.889, 8 / 4
the same layout at 900 MHz       n/a                PASS, +70.6 ps     SIGNOFF PASS
================================ ================== ================== =====================

Run 60 is ``make handoff`` in the same build, 1.5 minutes: every view
written and read back, and::

    PASS check-handoff-sdc: the merged SDCs of func, shift at SS, TT, FF match the committed ones item by item
    PASS handoff-compare: outline, pins and pin order equal, constraints equal once the grade is set back to 900m

The DRC cover of the release layout is record 038: 239 of the 384 windows.
