Release notes of rrob
=====================

``rrob`` is the read reorder buffer of one LPDDR5 controller, a hard macro of
154.224 by 231.390 um on ASAP7 with eight ``fakeram7_64x256`` macros, closed
as one flat level under the automotive 15-year grade, at 900 MHz up to release
1.4 and at 1 GHz, signed off at 900 MHz too, from release 1.5, and from
release 1.6 also in a wide outline of 231.390 by 154.170 um for a second SoC. A release is
the block as the controller's integration team takes it: the routed GDS, the
block abstract, the timing models (SS and FF up to 1.2; SS, TT and FF in both
modes from 1.3), the final netlist and SPEF, the
constraints of the functional and shift modes, the grade set-up script and the
clock trunk report. ``doc/integration.rst`` describes each view and what the
SoC must hold at the block's pins.

Release 1.7
-----------

Release 1.7 holds the static drop within the specification's 2% whatever the
data, on both layouts, with the same limits as release 1.6 (plan, Power
integrity):

* the write-data register is split into one for banks 0 to 3 and one for
  banks 4 to 7, each loaded only for a write to its half, so that at most one
  half's trees switch in a cycle (``release_change.patch``, design review J2);
* clock drivers, the root included, leave the one-ended rails at the core's
  west and east edges, and the write-data trees' cells leave the one-ended
  rails beside the macros at global route (record 047);
* the ECO stage repairs data pins over the 75.3 ps slew aim;
* the tall layout is built on the wide layout's flow settings: extraction as
  the sign-off does it and FF timed without aging (records 040 and 041);
* ``make check-drop-data`` judges the drop with every bit of the write data
  and the read data flipping each cycle, and runs in every sign-off of ``make
  signoff`` (record 046).

Each outline keeps release 1.6's die, pins, pin order and macro places, and
the views of each are compared with release 1.6's.

============================================= ===============================
Run                                           Result
============================================= ===============================
The sign-offs with ``--record`` of both       SIGNOFF PASS, 28 checks each,
layouts (runs 77, 78 and 79)                  the rows of
                                              ``runs/signoff.csv``
``make check-drop-data`` on both layouts (run worst 1.53% (tall) and 1.36%
80)                                           (wide), under the 1.6% aim
The hand-off views of both layouts from a     every view written, read back
clean clone of 3ae3976 (run 82)               and compared; the layouts
                                              byte-equal to run 76's
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
clean checkout of ef9febd (run 83)            bars for ``rrob_1g``, ``rrob``
                                              and ``rrob_wide``, 29 checks
                                              each; every release check
                                              passes; **status 2**, at the
                                              wide outline's four-state
                                              check, whose test list named
                                              the tall outline's cell models
                                              (record 049, mended in
                                              e449408, not run again)
============================================= ===============================

============================= ===================== =====================
Figure (sign-off)             Tall (run 77)         Wide (run 78)
============================= ===================== =====================
setup, func SS                +41.4 ps (+15.6)      +32.9 ps (+28.7)
hold, SS / FF                 +16.3 / +6.0 ps       +14.9 / +6.1 ps
power at TT                   47.25 mW (48.44)      47.55 mW (49.02)
macros / standard cells       30.09 / 17.16 mW      30.20 / 17.35 mW
cell area                     8,154 um2 (7,893)     8,293 um2 (8,060)
cells, placed                 56,795 (56,426)       57,967 (55,613)
hold cells                    1,482 (3,129)         1,342 (923)
LVT / RVT / SLVT              23.7 / 74.5 / 1.8%    30.6 / 69.4 / 0%
data slew at SS               74.6 ps (75.3)        74.8 ps (79.8)
clock-net slew at SS, default 43.8 / 48.6 ps        45.0 / 45.8 ps
/ Arnoldi
static drop at the workload,  0.67% / 0.64%         0.52% / 0.58%
VDD / VSS
static drop, write and read   1.53% / 1.21%         1.36% / 1.19%
data flipping, worst half
============================= ===================== =====================

Open items of 1.7
~~~~~~~~~~~~~~~~~

* Run 83 ended with status 2 at the wide outline's four-state check, a fault
  of the check's test list mended in commit e449408; ``make signoff
  SIGNOFF_FLAGS=--release`` has not been run again on a clean checkout.
* The clock-net slew aim of 45 ps is missed by Arnoldi's calculator on both
  layouts, the tall layout's VSS drop at the workload misses its 0.61% aim,
  and the drop analysis reads the tall layout's VDD 0.31 points over the
  sign-off at the workload (project rows ``floor-clock-slew``,
  ``floor-drop-vss`` and ``drop-analysis-match``).
* The DRC cover of each layout is record 048, and the windows that no
  sign-off run checked are in the project rows ``drc-windows`` and
  ``drc-windows-wide``.
* The direct comparison of the netlists leaves ``u_alloc.arready`` undecided;
  the release check decides every point through the comparison of the RTLs.

Rebuilding release 1.7
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with the project's history, with ``build`` pointing to
an empty folder, on eight threads::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff OUTLINE=wide

``make signoff`` builds and signs off both layouts and builds release 1.6 from
its commit for the comparisons, so it needs the project's history and about
an hour and a half on fifteen cores.

Reference and release checks
----------------------------

From release 1.7 on, release 1.6 (commit cf37233) is the reference of the
release checks. ``make release-1.6`` extracts that commit with ``git archive``
into ``build/release-1.6`` and runs its own Makefile there on eight threads:
``make gds`` and the hand-off views of the tall outline, then ``make
OUTLINE=wide gds`` and the views of the wide outline, named ``rrob_wide`` in
that tree's ``build/handoff_wide``. The target takes up whatever an earlier
run left unfinished, and it does nothing once the final netlist and abstract
of both outlines are there. ``make signoff`` runs it beside the head's two
layouts, on the cores of ``CPUS_release``, and ends with ``make
release-checks``:

========================== =====================================================
Check                      What must hold
========================== =====================================================
``check-release-rtl``      The RTL files differ from release 1.6's by exactly
                           the hunks of ``release_change.patch``, file by file.
``check-release-netlist``  The synthesized netlist is proved equal to the RTL,
                           release 1.6's final netlist to release 1.6's RTL,
                           and the two RTLs are proved equal at every point
                           but those of ``release_points.txt``, which are cut
                           on both sides.
``check-handoff-releases`` Each outline's views against release 1.6's views of
                           the same outline (``OUTLINE=wide`` for the wide
                           one). The ports, the pins with their places, shapes
                           and layers, the pin order and the constraints must
                           be equal. The models, netlist and parasitics are
                           reported.
========================== =====================================================

Each check has a fault target that must refuse its bad inputs, and all of them
run in ``make release-checks``. The comment lines of ``release_change.patch``
give the reason of the listed change, and ``make release-change`` writes its
hunks anew from the work tree. A line of ``release_points.txt`` may name many
points with a range such as ``wd_in[{0..255}]``.

The two RTLs are compared in Yosys (``scripts/release_rtl_equiv.py``), with the
macros and clock-gate cells as cut points and every listed point cut: a listed
macro input bus is no longer compared, and a listed register's data input is
driven from a new input on both sides. Every other output, register and named
wire must then be proved equal, and a clock gate that one side alone has may
clock nothing that is still compared. This stands in for the equivalence
checker's direct comparison of the two netlists (``make
check-release-netlist-direct``), which saw the 2,304 listed points differ and
proved every other point but ``u_alloc.arready``, which it left undecided
within its budget both against release 1.6's final netlist and against its
synthesized netlist (record 049). The comparison of the RTLs does not show
that a listed point differs.

The tall layout of release 1.7 is built with new flow settings, so its DEF
differs from release 1.6's by design and is no longer compared byte for byte.

Release 1.6
-----------

Release 1.6 adds a second layout of release 1.5's RTL, byte for byte, for a
second SoC whose slot is 1.5 times as wide as tall (231.390 by 154.170 um, AR
and R on the south edge, command and return ports on the north edge, clocks,
resets, register port and scan on the west edge), under the 1 GHz grade and
``signoff/rrob_wide.toml`` (plan, Wide outline). Release 1.5's tall layout
stays the first SoC's product, and the release run checks its DEF byte-equal
to 1.5's (``runs/045-release-1.6.rst``):

* one set of stage scripts serves both outlines, with each outline's die,
  macro places, pins, scan edge and spare layout in its settings, and ``make
  OUTLINE=wide`` builds the wide one;
* the wide flow extracts as the sign-off does and times FF without aging
  (records 040 and 041), and its macros stand on the strap grid, so that no
  rail beside a macro runs more than 5.75 um from a strap of its net (record
  042, design review J);
* the netlist comparison with the reference decides every point, by proving
  the synthesized netlist and release 1.5's final netlist each against the
  byte-equal RTL, and each layout's final netlist is proved against the RTL;
* the wide layout's hand-off views are named ``rrob_wide``, their ports and
  constraints are compared with release 1.5's, and ``doc/integration_wide.rst``
  holds the notes for the second SoC;
* release 1.5 builds from its commit (``make release-1.5``) and is the
  reference of the comparisons.

============================================= ===============================
Run                                           Result
============================================= ===============================
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
clean checkout of cf37233 (run 70)            bars for ``rrob_1g``, ``rrob``
                                              and ``rrob_wide``, 29 checks
                                              each; every project check and
                                              release check passes; status 0
The sign-off with ``--record`` of the wide    SIGNOFF PASS, 28 checks, the
layout (run 66)                               ``rrob_wide`` rows of
                                              ``runs/signoff.csv``
``make handoff OUTLINE=wide`` on run 66's     every view written and read
build                                         back; ports and constraints
                                              equal to 1.5's
============================================= ===============================

============================= ===================== =====================
Figure (sign-off)             Tall, release 1.5's   Wide (run 66)
                              layout (run 55)
============================= ===================== =====================
die                           154.224 by 231.390 um 231.390 by 154.170 um
setup, func SS                +15.6 ps              +28.7 ps
hold, SS / FF                 +21.6 / +7.6 ps       +9.6 / +6.1 ps
power at TT                   48.4 mW               49.0 mW
macros / standard cells       30.1 / 18.3 mW        30.1 / 18.9 mW
cell area                     7,893 um2             8,060 um2
cells, placed                 56,426                55,613
hold cells                    3,129                 923
LVT / RVT / SLVT              25.2 / 74.8 / 0%      27.1 / 72.9 / 0%
data slew at SS               75.3 ps               79.8 ps
clock-net slew at SS, default 41.8 / 43.3 ps        41.4 / 43.2 ps
/ Arnoldi
static drop, VDD / VSS        0.99% / 0.55%         1.03% / 0.96%
============================= ===================== =====================

Open items of 1.6
~~~~~~~~~~~~~~~~~

* The wide layout misses the aims on VSS drop (0.96% against 0.61%) and data
  slew (79.8 against 75.3 ps), within their limits, at write-data slew buffers
  at the channels' rail ends (record 042); the tall layout keeps release 1.5's
  misses of the setup aim and of release 1.4's data slew.
* The DRC cover of each layout is records 038 and 043, and the windows that
  no sign-off run checked are in the project rows ``drc-windows`` and
  ``drc-windows-wide``.
* With write data that flips every bit each cycle the static drop reads
  2.20% on VDD on the wide layout and 2.01% on the tall one, over the 2% that
  the specification sets at the workload's power (design review J2, record
  044, project row ``drop-data-activity``).

Rebuilding release 1.6
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with the project's history, with ``build`` pointing to
an empty folder, on eight threads::

    git checkout cf37233
    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff OUTLINE=wide

``make signoff`` builds and signs off both layouts and builds release 1.5 from
its commit for the comparisons, so it needs the project's history. The cores
of each layout are set with ``CPUS_tall`` and ``CPUS_wide``, and
``SIGNOFF_JOBS=1`` runs the sign-offs one after another where memory is short.

Building releases 1.0 to 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release is built from its own commit, in a clone with the project's
history and ``build`` pointing to an empty folder, on eight threads:

======= ======= ==============================================================
Release Commit  Build
======= ======= ==============================================================
1.0     ee56b4d ``make signoff`` and ``make handoff`` at its commit
1.1     4dfd8db ``make signoff`` and ``make handoff`` at its commit
1.2     68b3517 ``make signoff`` and ``make handoff`` at its commit, which
                also build release 1.1's layout from the frozen sources
1.3     58469f5 ``make release-1.3`` at release 1.4's commit, or ``make
                signoff`` and ``make handoff`` at its own commit
1.4     6a4437b ``make release-1.4`` at the head, or ``make signoff`` and
                ``make handoff`` at its own commit
1.5     5534bbe ``make release-1.5`` at the head (its layout with ``make
                gds`` and its hand-off views, in ``build/release-1.5``), or
                ``make signoff`` and ``make handoff`` at its own commit
1.6     cf37233 ``make release-1.6`` at the head (both layouts with ``make
                gds`` and ``make OUTLINE=wide gds`` and the views of each, in
                ``build/release-1.6``), or ``make signoff`` and ``make
                handoff`` (and ``OUTLINE=wide``) at its own commit
======= ======= ==============================================================

``make release-1.4``, ``make release-1.5`` and ``make release-1.6`` extract the commit with ``git
archive`` into a tree of their own and run its own Makefile there, so each
build is that release's flow with its own thread count. A shallow clone lacks
the commits, and the targets then stop with a message.

Release 1.5
-----------

Release 1.5 is the 1 GHz grade of release 1.4: the same RTL, corner, derates,
limits, outline and pins, with ``clk`` at 1.000 ns and the west and east port
budgets at their share of the period (550 and 500 ps west, 400 ps east). It
drops into 1.4's place in the SoC, and the same layout is signed off at
900 MHz as well, so it serves either socket (``runs/039-release-1.5.rst``):

* ``signoff/rrob_1g.toml`` with ``design_1g.json`` and the grade's
  constraints, kept beside the 900 MHz files in ``constraints/rrob_grades.tcl``
  (plan, Speed grade);
* the path study of release 1.4 at 1 GHz (record 036) and the levers on one
  base (record 037): the grade closes with no RTL change and no SLVT cell;
* the flow's constraints give the scan ports the whole functional period, and
  the macros' clock pins keep their setup uncertainty (design review, I1, I2);
* the macro clock gates stand within 20 um of their macros, the strongest
  clock drivers leave the one-ended rails beside the macro columns, and clock
  nets are sized up on the global routes where they read over the tree's
  limit (H5, record 037);
* hold margins from the flow-to-sign-off correlation (H3);
* release 1.4 builds from its commit (``make release-1.4``) and is the
  reference of the comparisons; the RTL is proved byte-equal to it (``make
  check-release-rtl``).

============================================= ===============================
Run                                           Result
============================================= ===============================
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
                                              bars for both grades, 29
                                              checks each; every project
                                              check and the views'
                                              comparison pass, the netlist
                                              comparison times out
clean checkout of 5534bbe (run 59)
The sign-offs with ``--record`` of the same   SIGNOFF PASS at 1 GHz and at
layout (runs 55 and 56)                       900 MHz, 27 checks each, the
                                              figures of ``runs/signoff.csv``
``make handoff`` (run 60)                     every view written and read
                                              back; outline and pins equal
                                              to 1.4's
DRC on further seeds (run 58)                 all pass; 239 of 384 windows
                                              with run 59's default seed
============================================= ===============================

============================= ===================== =====================
Figure                        1.4 (run 45, 900 MHz) 1.5 (run 55, 1 GHz)
============================= ===================== =====================
setup, func SS / FF           +46.8 / +254.3 ps     +15.6 / +203.6 ps
hold, SS / FF                 +17.8 / +6.3 ps       +21.6 / +7.6 ps
power at TT                   45.9 mW               48.4 mW (46.3 mW at
                                                    900 MHz)
macros / standard cells       29.6 / 16.3 mW        30.1 / 18.3 mW
cell area                     7,916 um2             7,893 um2
cells, placed                 54,849                56,426
LVT / RVT / SLVT              18.2 / 81.8 / 0%      25.2 / 74.8 / 0%
data slew at SS               68.9 ps               75.3 ps
clock-net slew at SS, default 45.3 / 46.6 ps        41.8 / 43.3 ps
/ Arnoldi
static drop, VDD / VSS        1.01% / 0.70%         0.99% / 0.55%
============================= ===================== =====================


Open items of 1.5
~~~~~~~~~~~~~~~~~

* The +20 ps setup aim is missed (+15.6 ps), and the data slew is over
  release 1.4's (75.3 against 68.9 ps), both within their limits (record
  037).
* The comparison of the synthesized netlist with release 1.4's final netlist
  leaves the data input of ``u_alloc.arready`` undecided; the RTL is
  byte-equal to 1.4's and each netlist is proved against it.
* The sign-off's DRC has checked 239 of the 384 windows (record 038); the
  other 145 were checked by no DRC run. They are the project row
  ``drc-windows`` of ``signoff/pending``.

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with the project's history, with ``build`` pointing to
an empty folder, on eight threads::

    git checkout 5534bbe
    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` signs the layout off under ``signoff/rrob_1g.toml`` and then
``signoff/rrob.toml``, and builds release 1.4 from its commit for the
comparisons, so it needs the project's history.

Release 1.4
-----------

Release 1.4 is the power and area recovery of release 1.3, with the same
function, clock, corners, limits, outline and pins, so that it takes 1.3's
place in the SoC (``runs/035-release-1.4.rst``):

* each macro is clocked only in the cycles that access its bank, through a
  clock gate enabled by the bank's registered chip enable (plan, Power; design
  review H1, H2, H6, H7);
* hold repair pads nothing that meets its margin and may use the kit's delay
  cells, with margins derived from the measured movement of hold between
  stages (H3);
* setup repair keeps off the write-data register's buffer trees;
* release 1.3 builds from its commit and is the reference of the netlist and
  view comparisons (``make release-1.3``);
* the testbench is locked.

============================================= ===============================
Run                                           Result
============================================= ===============================
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
clean checkout of 6a4437b (run 45)            bars, 29 checks; every project
                                              check, the netlist proof
                                              against 1.3 and the views'
                                              comparison pass
The sign-off with ``--record`` on the same    SIGNOFF PASS, 28 checks, the
layout (run 42)                               figures of ``runs/signoff.csv``
``make handoff`` (run 46)                     every view written and read
                                              back; outline, pins and
                                              constraints equal to 1.3's
DRC on further seeds (run 44)                 all pass; 338 of 384 windows
                                              with run 41's default seed
============================================= ===============================

============================= ===================== =====================
Figure                        1.3 (run 36)          1.4 (run 45)
============================= ===================== =====================
power at TT                   61.8 mW               45.9 mW
macros / standard cells       44.7 / 17.1 mW        29.6 / 16.3 mW
cell area                     8,408 um2             7,916 um2
cells, placed / spares        62,248 / 988          54,849 / 988
setup, func SS / FF           +43.5 / +246.7 ps     +46.8 / +254.3 ps
hold, SS / FF                 +33.7 / +12.4 ps      +17.8 / +6.3 ps
data slew at SS               67.8 ps               68.9 ps
clock-net slew at SS, default 42.7 / 44.2 ps        45.3 / 46.6 ps
/ Arnoldi
static drop, VDD / VSS        1.46% / 0.72%         1.01% / 0.70%
============================= ===================== =====================

The macros' power rests on the fakeram view, which charges its clock pin on
every edge, so the saving of the clock gates is an estimate of the design.

Open items of 1.4
~~~~~~~~~~~~~~~~~

* The standard-cell power (16.3 mW against 15.4) and the cell area (7,916 um2
  against 7,567) miss their targets after three attempts each (record 033).
* The clock-net slew is over its 45 ps aim, and the static drop on VSS and the
  data slew are not back within the earlier releases' figures.
* Design review H4 and H5 stand, latent on the release layout.
* The sign-off's DRC has checked 338 of the 384 windows (record 034). The
  other 46 were checked only by the project's run of the same deck; they are
  the project row of ``signoff/pending``.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with the project's history, with ``build`` pointing to
an empty folder, on eight threads::

    git checkout 6a4437b
    make signoff SIGNOFF_FLAGS=--release
    make handoff

At that commit, ``make signoff`` also builds release 1.3 from its commit and
compares with it, so it needs the project's history.

Release 1.4 is the reference of release 1.5. At the head, ``make release-1.4``
extracts commit 6a4437b with ``git archive`` into ``build/release-1.4`` and
runs the release's own make there on eight threads: ``make gds`` for the final
netlist, then the part of its ``make handoff`` that writes the views, reads
them back and compares the merged constraints with the committed ones. The
comparison with release 1.3 is left out, because the extracted tree has no
history to build 1.3 from. The final DEF built in this way is byte-equal to the
release's (SHA-256 848bad82), and the final netlist's SHA-256 is ccba88e2. A
shallow clone lacks the commit, and the rule then stops with a message.

Every release is built from its own commit:

======= ======= ==============================================================
Release Commit  Build
======= ======= ==============================================================
1.0     ee56b4d ``make signoff`` and ``make handoff`` at its commit
1.1     4dfd8db ``make signoff`` and ``make handoff`` at its commit
1.2     68b3517 ``make signoff`` and ``make handoff`` at its commit, which
                also build release 1.1's layout from the frozen sources
1.3     58469f5 ``make release-1.3`` at release 1.4's commit, or ``make
                signoff`` and ``make handoff`` at its own commit with the
                project's history
1.4     6a4437b ``make release-1.4`` at the head, or ``make signoff`` and
                ``make handoff`` at its own commit with the project's history
1.5     5534bbe ``make signoff`` and ``make handoff`` at its commit with the
                project's history
======= ======= ==============================================================

Release 1.3
-----------

Release 1.3 is the all-layer respin of release 1.2, with the same function,
outline and pins. The ``CTRL`` reset change of 1.2 (``CTRL`` resets to
0x0000_0002; design review E1) is in the RTL and the testbenches, and the layout
is built again from synthesis (``runs/031-release-1.3.rst``):

* the spare clusters are placed in the floorplan, before global placement and
  out of the middle of the control region where its worst paths ran, and the
  spare flip-flops are on the scan chains (records 028 and 029; design review G3, G4);
* every signal pin is where release 1.2 has it (``flow/pin_places.tcl``);
* hold is repaired on the routed layout to 10 ps (+12.4 ps at FF at sign-off);
* the testbenches hold each reset for its specified length, and the bring-up
  tests fail on release 1.1's RTL at their own checks (G1, G2);
* the hand-off has timing models at SS, TT and FF, each in the functional and
  the shift mode, each written with its corner alone (G6).

============================================= ===============================
Run                                           Result
============================================= ===============================
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
clean checkout of 58469f5 (run 36)            bars, 29 checks; every project
                                              check, the netlist proof
                                              against 1.2 and the views'
                                              comparison pass
The sign-off with ``--record`` on the same    SIGNOFF PASS, 28 checks, the
layout (run 33)                               figures of ``runs/signoff.csv``
``make handoff`` and ``make release-checks``  every view written and read
(run 34)                                      back; 1.3's synthesized netlist
                                              equal to 1.2's final netlist at
                                              36,140 compare points; outline,
                                              pins and constraints equal to
                                              1.2's
DRC on further seeds (run 35)                 all pass; 332 of 384 windows
                                              with run 33's default seed
============================================= ===============================

============================= ===================== =====================
Figure                        1.2 (run 28)          1.3 (run 36)
============================= ===================== =====================
setup, func SS / FF           +38.0 / +239.4 ps     +43.5 / +246.7 ps
hold, SS / FF                 +21.8 / +10.6 ps      +33.7 / +12.4 ps
data slew at SS               74.3 ps               67.8 ps
clock-net slew at SS, default 41.0 / 42.4 ps        42.7 / 44.2 ps
/ Arnoldi
static drop, VDD / VSS        1.35% / 0.61%         1.46% / 0.72%
power at TT                   61.9 mW               61.8 mW
cells, placed / spares        59,488 / 912          62,248 / 988
============================= ===================== =====================

Open items of 1.3
~~~~~~~~~~~~~~~~~

* The static drop and the clock-net slew are a little above release 1.2's. Both
  are traced in the release record: the drop peaks at clock buffers at the
  unfed ends of the channel's rails, and the slew in gated subtrees that the
  tree builds to its 44 ps limit.
* The sign-off's DRC has checked 332 of the 384 windows (record 030). The
  other 52 were checked only by the project's run of the same deck; they are
  the project row of ``signoff/pending``.
* The testbench, to be locked after this release, does not check what the
  project rows ``bench-*`` of ``signoff/pending`` list.
* No fix has been made with a spare flip-flop on a chain.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with the project's history, with ``build`` pointing to
an empty folder, on eight threads::

    git checkout 58469f5
    make signoff SIGNOFF_FLAGS=--release
    make handoff

At that commit, ``make signoff`` and ``make handoff`` also build release 1.2
from its commit and compare with it, so they need the project's history.

Release 1.3 is the reference of release 1.4. At release 1.4's commit, ``make
release-1.3`` extracts commit 58469f5 with ``git archive`` into ``build/release-1.3`` and
runs the release's own make there on eight threads: ``make gds`` for the final
netlist, then the part of its ``make handoff`` that writes the views, reads
them back and compares the merged constraints with the committed ones. The
comparison with release 1.2 is left out, because the extracted tree has no
history to build 1.2 from. The final netlist and DEF built in this way are
byte-equal to those of run 33, and so are the views, except for the time
stamps in the GDS. A shallow clone lacks the commit, and the rule then stops
with a message. The head builds release 1.4 in its place.

Release 1.2
-----------

Release 1.2 leaves every main reset with intake disabled: ``CTRL`` resets to
0x0000_0002 (``INTAKE_EN`` = 0, ``RELEASE_EN`` = 1), so that the SoC's boot
sequence can write the queue map and turn intake on last (design review, E1;
Interface of rrob, Bring-up). Nothing else at the ports changes. The change is
made in metal alone on the layout of release 1.1: two spare cells of cluster
``n0``, an inverter and a NOR2, drive the next state of
``u_regs.intake_enable``, five nets are routed again on M1 to M3, and every
cell, its place and orientation, the fill and the layers M4 to M9 and V3 to V8
are those of 1.1 (plan, Metal-only change of release 1.2; ``runs/026-metal-eco.rst``).
The frozen RTL of 1.1 is unchanged; the RTL change is ``eco/rtl.patch``,
applied to a copy.

============================================= ===============================
Run                                           Result
============================================= ===============================
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
clean checkout of 68b3517 (run 28)            bars for 1.1's configuration
                                              (29 checks) and 1.2's (30
                                              checks), and every project
                                              check passes on both layouts
``make handoff`` from the same build (run 29) the views of 1.2 and 1.1
                                              written and read back, merged
                                              constraints equal to the
                                              committed ones, and the two
                                              releases' views compared
The sign-off of ``signoff/rrob_eco.toml``     SIGNOFF PASS, 29 checks, the
with ``--record`` (run 27)                    ``rrob-eco`` figures of
                                              ``runs/signoff.csv``
DRC of ``signoff/rrob_eco.toml`` on seeds 21  both pass; with the default
and 29 (run 30)                               seed they cover every window
                                              that the change's wires cross
============================================= ===============================

The figures of 1.2 are those of 1.1 at every limit (run 28):

============================= ===================== =====================
Figure                        1.1 (run 23)          1.2 (run 28)
============================= ===================== =====================
``CTRL`` reset value          0x0000_0003           0x0000_0002
setup, func SS / FF           +38.0 / +239.4 ps     +38.0 / +239.4 ps
hold, SS / FF                 +21.8 / +10.6 ps      +21.8 / +10.6 ps
setup / hold at SS at the     +452.5 / +149.0 ps    +372.3 / +210.7 ps
D pin of ``intake_enable``
clock-net slew at SS, default 41.0 / 42.4 ps        41.0 / 42.4 ps
/ Arnoldi
cells, placed / spares used   59,488 / 0            59,488 / 2
masks changed against 1.1                           M1, V1, M2, V2, M3
power at TT                   62.0 mW               61.9 mW
============================= ===================== =====================

The power differs because the testbench's workload of 1.2 writes ``CTRL``
first, not because of the two spares.

Open items of 1.2
~~~~~~~~~~~~~~~~~

Those of 1.1 below stand, with these changes.

* Every window that the change's wires cross has been checked by DRC (run 30).
  On the 1.1 layout the sign-off's DRC has now checked 339 of the 384 windows,
  every one that 81 sampled seeds drew (run 25). The other 45 were checked only
  by the project's run of the same deck on clips of them, which passed; they
  stay the project row of ``signoff/pending``.
* The testbench's bring-up tests fail on the RTL of 1.1 at the first reset of
  a run, where ``axi_arready`` rises with no ``CTRL`` write. That failure is
  the property of the three reset tests. The own checks of ``boot_qmap`` and
  ``boot_latency`` were seen failing on 1.1 only in a scratch copy of the
  testbench with that first check taken out.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with ``build`` pointing to an empty folder, on eight
threads::

    git checkout 68b3517
    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` builds release 1.1's layout from the frozen sources, then the
metal-only change on it, and runs both sign-offs and the project's checks on
each. ``make handoff`` writes 1.2's views into ``build/handoff`` and 1.1's into
``build/handoff-1.1``, and compares them.

From release 1.3 on, the head no longer holds release 1.2's metal-only stage
(``flow/spare_eco.tcl``), its configuration (``signoff/rrob_eco.toml``) or its
patches and make rules (``eco/``), because the change is in the RTL and the
layout is built again. They stay at commit 68b3517. At release 1.3's commit,
``make release-1.2`` extracts that commit with ``git archive`` into
``build/release-1.2`` and builds there, on eight threads, 1.2's final netlist
and views, which are byte-equal to those of run 28 (the GDS apart from its time
stamps), as the reference of 1.3's ``make signoff``. The head builds release
1.3 in its place.

Release 1.1
-----------

Release 1.1 is the layout from which a metal-only fix starts. Against 1.0 it
adds 912 spare cells in 24 clusters (plan, Spare cells) and a clock tree built
to 44 ps with a branch of its own for each SRAM clock buffer, so that every
clock net reads under 45 ps at SS with both the default and the Arnoldi delay
calculator. The RTL is unchanged (frozen at 71fdd7f, ``NUM_QUEUES`` = 16), and
``CTRL`` resets to 0x0000_0003, with intake enabled.

============================================= ===============================
Run                                           Result
============================================= ===============================
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
clean checkout of 4dfd8db (run 23)            bars, 29 checks, and every
                                              project check passes
``make handoff`` from the same build (run 24) views written and read back,
                                              merged constraints equal to the
                                              committed ones
``make signoff SIGNOFF_FLAGS=--record`` on    SIGNOFF PASS, 28 checks, the
f017bee (run 21)                              figures of ``runs/signoff.csv``
DRC on 14 further seeds (run 22)              all pass, 260 of 384 windows
                                              with runs 21 and 23
============================================= ===============================

The figures, against release 1.0:

============================= ===================== =====================
Figure                        1.0 (run 18)          1.1 (run 23)
============================= ===================== =====================
setup, func SS / FF           +53.3 / +251.1 ps     +38.0 / +239.4 ps
hold, SS / FF                 +31.8 / +9.9 ps       +21.8 / +10.6 ps
clock-net slew at SS, default 49.0 / 51.7 ps        41.0 / 42.4 ps
/ Arnoldi
clock skew / port skew        37.0 / 22.5 ps        34.4 / 17.8 ps
clock latency at SS           274.4 ps              289.7 ps
clock buffers                 855                   802
placed cells                  59,540                59,488 with 912 spares
power at TT                   61.8 mW               62.0 mW
static drop, VDD / VSS        1.36% / 1.19%         1.36% / 0.61%
============================= ===================== =====================

Open items of 1.1
~~~~~~~~~~~~~~~~~

The block is signed off. The following are not misses of a limit, but the
integration should know them.

* Setup at SS has 15 ps less in hand than in 1.0 and the clock latency is
  15 ps longer. The cause of the setup loss has not been traced.
* Hold at FF has 10.6 ps in hand inside the block, and the models have not
  been timed in a SoC.
* Paths through the SRAMs and their power rest on the macro's typical-only
  view.
* DRC is the kit's stock deck on a sample of windows. The default seed and 14 further
  seeds covered 260 of the 384 windows, and 124 were not checked (run 22).
  This is the one row of ``signoff/pending``, added after the release run. The kit
  has no antenna rules, and LVS treats the SRAMs as black boxes.
* There is no TT timing model and no model of the shift mode.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with ``build`` pointing to an empty folder, on eight
threads (the flow repeats exactly at a fixed thread count)::

    git checkout 4dfd8db
    make signoff SIGNOFF_FLAGS=--release
    make handoff

Release 1.0
-----------

Release 1.0 is commit ee56b4d, with the same RTL. Its sign-off (run 18) gave
SIGNOFF PASS with the release bars, 29 checks, and every project check of its
commit passed. Its hand-off build is run 19. Its figures are in the table
above and in ``runs/018-release.rst``. Its known limits were the clock-net
slew (49.0 ps, and 51.7 ps under Arnoldi), DRC on 183 of 384 windows, no test
of command timing after a stall and hand-off constraints that were not
compared with the committed ones. Release 1.1 settles each of them.

Release 1.0 stays buildable from its commit, in the same way::

    git checkout ee56b4d
    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` rebuilds the grade's Liberty copies, synthesis and the layout
to the GDS in a few minutes, and then runs the sign-off and the project's
checks, about 45 minutes in all. The flow saves a database after each stage in
``build/flow``, so a later ECO or a derivative starts from
``build/flow/final/rrob.odb`` and its SPEF.
