Release 1.4
===========

Release 1.4 is commit 6a4437b. On a fresh clone of it, with an empty build
folder and eight threads pinned to cores 0 to 7, ``make signoff
SIGNOFF_FLAGS=--release`` (run 45) built the layout from synthesis, signed it
off with the release bars, ran every project check on the final netlist and
layout, built release 1.3 from commit 58469f5 and compared 1.4 with it. It
ended with exit 0 after 51.6 minutes, at a peak of 8.6 GB::

    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.3 built: final netlist build/release-1.3/build/flow/final/rrob.v, sha256 01eaaf4b...
    PASS check-release-netlist: 8 of 36178 compare points differ, exactly the list
      (u_buffer.g_bank[0].u_sram.u_ram.clk, ... u_buffer.g_bank[7].u_sram.u_ram.clk); the 349
      outputs and every other point proved equal with the listed points cut
    PASS handoff-compare: outline, pins and pin order equal, constraints equal; models, netlist
      and parasitics reported

The fault cases of the comparison refused release 1.1's RTL, a renamed
register, an emptied list, a list that names an equal point and a missing
netlist on each side. Release 1.3's final netlist rebuilt in the release tree
has the SHA-256 of run 33's. ``make handoff`` in the same build (run 46)
wrote and read back every view in 2.1 minutes.

The final DEF of run 45 is byte-equal to that of run 41, whose copy the DRC
runs of record 034 read, and KLayout's comparison finds the two GDS files
equal (they differ only in their time stamps). Every figure of run 45 equals
run 41's (record 033).

================================ ================== ================== =====================
Figure (sign-off)                Release 1.3 (36)   Release 1.4 (45)   Target of release 1.4
================================ ================== ================== =====================
power at TT                      61.79 mW           45.88 mW           55.6 mW, aim 49.4 mW
macros                           44.71 mW           29.61 mW
standard cells                   17.08 mW           16.28 mW           15.4 mW (missed)
cell area                        8,408 um2          7,916 um2          7,567 um2 (missed)
placed cells                     62,248             54,849             56,000
setup, func, SS / FF             +43.5 / +246.7 ps  +46.8 / +254.3 ps  +20 ps
hold, SS / FF                    +33.7 / +12.4 ps   +17.8 / +6.3 ps    +5 ps
clock skew / port skew           35.3 / 18.8 ps     34.9 / 15.7 ps
clock latency at SS              297.0 ps           289.7 ps
static drop, worst rail          1.46%              1.01%              2% (limit)
================================ ================== ================== =====================

What failed
-----------

The first CI dry run of the head stopped at ``check-spares-fault``: on the new
placement the spare flip-flop that the case takes off its chain follows another
spare, so the report's first miss named the break at that spare, and the FAIL
line no longer held the expected words although the input was refused. The
case now looks for its own miss among the report's lines (commit ca73eee,
after the release commit; the release run does not run the fault cases).

An earlier dry run without the machine's environment stopped at the kit set-up
for want of ``FLOW_HOME``, which the CI machine provides.

Not checked
-----------

The release run does not run the CI's fault cases, the protocol models or the
DRC on seeds other than the default. The timing models were read back against
the block and not timed in a SoC.
