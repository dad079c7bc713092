Release notes of rrob
=====================

``rrob`` is the read reorder buffer of one LPDDR5 controller, a hard macro of
154.224 by 231.390 um on ASAP7 with eight ``fakeram7_64x256`` macros, closed
as one flat level at 900 MHz under the automotive 15-year grade. A release is
the block as the controller's integration team takes it: the routed GDS, the
block abstract, the SS and FF timing models, the final netlist and SPEF, the
constraints of the functional and shift modes, the grade set-up script and the
clock trunk report. ``doc/integration.rst`` describes each view and what the
SoC must hold at the block's pins.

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
