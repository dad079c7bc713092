Release 1.2: the metal-only change of CTRL's reset value
========================================================

Release 1.2 resets ``CTRL.INTAKE_EN`` to 0 (design review, E1). The RTL change
is one reset value in ``u_regs``, kept as ``eco/rtl.patch`` and applied by
make to a copy of the frozen RTL. The layout is release 1.1's final database,
rebuilt by ``make gds`` from the frozen sources, with two spare cells wired in
by the stage ``flow/spare_eco.tcl`` (``make eco-layout``) and nothing else
changed but metal. The plan of rrob, section Metal-only change of release 1.2,
describes the stage.

Run 26 is that stage and the layout sign-off groups of ``signoff/rrob_eco.toml``
on its result, in the working build on eight pinned threads. The stage takes
10 seconds. The sign-off groups that need no bench (all but bench, coverage,
mutants, gatesim, power, ir and the record) passed in 12 minutes; goals failed
only for want of the bench's figures. Run 27 is the whole sign-off of the
configuration with ``--record``.

Functional netlist
------------------

``make eco-synth`` synthesized the patched copy with 1.1's script, constraints,
libraries and parameters. That netlist is the configuration's ``files.synth``.
Synthesis restructured the whole design around the one constant, so the two
synthesized netlists share no gate names and the new one has 444 cells fewer
(35,874 against 36,318), in every unit. Registers, clock gates and macros are
the same, and registers keep their names but for the reset value that synthesis
writes into them (``intake_enable$_SDFFE_PP0P_`` for ``$_SDFFE_PP1P_``).

``make check-eco-synth`` compares the two synthesized netlists point by point in
the equivalence checker, with registers paired by name and ``scan_en`` free.
Of 19,298 compare points, one differs, which is exactly
``eco/changed_points.txt``::

    u_regs.intake_enable$_SDFFE_PP1P_:data

Every output, ``axi_arready`` and ``reg_rdata`` among them, is equal as a
function of the registers. A second run, with the listed point cut on both
sides, proves every other point equal.

The mapped cone
---------------

In 1.1's final netlist the register's D is driven by one AO221 alone::

    u_regs._3590_ = AO221(A1 q, A2 ~write, B1 wdata[0], B2 write, C ~reset)

with ``~reset`` on ``net108349``, a BUFx8 leaf of the main reset's tree. The
new next state is the AO221's output ANDed with the reset, built from a spare
inverter and a spare NOR2 of cluster ``n0``, the nearest to the register:

=================== ============== ================ ======================== =========
Spare               Cell           Centre (um)      Inputs                   From the
                                                                             register
=================== ============== ================ ======================== =========
``spare_n0_inv_5``  INVx2_ASAP7    (59.24, 221.54)  ``u_regs._3590_``        17.2 um
``spare_n0_nor2_3`` NOR2x1_ASAP7   (59.08, 221.27)  ``eco_intake_enable_n``, 17.0 um
                                                    ``net111773``
=================== ============== ================ ======================== =========

The distances are straight lines from the register's centre at (43.50,
214.52) um. ``net111773`` is the leaf of the reset's complement nearest the
NOR2, two buffers below ``net108349``, and lies on M1 to M4 alone.

A first try took the complement from ``net108349`` itself. Its wires reach M6,
and the router gave the new branch M5 and M6 pieces of its own, or, with the
net held to M2 to M4, routed the whole net again. A second try held the new
nets to M2 to M4 and changed M4 only because the tie net's M4 piece was routed
anew. The stage as committed holds the new nets to M2 and M3, leaves the tie
net its layers so that the router lays it as before, and takes the reset from
the nearest leaf.

Nets rerouted and masks changed
-------------------------------

``make check-eco-layers`` (``scripts/eco_compare.py``) compares the final DEF
with 1.1's:

=========================== ========== ========= ================ =============
Net                         Pieces out Pieces in Layers           Wire (um)
=========================== ========== ========= ================ =============
``u_regs._3590_``           1          14        M1 to M3, V1, V2 0.3 to 23.5
``eco_intake_enable_next``  new        17        M1 to M3, V1, V2 22.6
``eco_intake_enable_n``     new        7         M1 to M3, V1, V2 0.1
``net111773``               1          5         M1 to M3, V1, V2 20.2 to 20.6
``spare_n0_low_2``          16         6         M1 to M3, V1, V2 6.2 to 6.5
=========================== ========== ========= ================ =============

::

    cells added 0, removed 0, resized 0, moved 0; nets rewired 5, rerouted 5;
      layers changed M1 M2 M3 V1 V2; windows crossed 4
    PASS eco-compare: no cell, pin or special net changed, 5 nets routed anew on
      M1 M2 M3 V1 V2, held layers unchanged

The masks of M1, V1, M2, V2 and M3 change. The cells' pins are on M1, so each
new pin needs a V1 cut and its M1 landing, and the wire from the register to
the cluster needs a horizontal and a vertical layer. M4 to M9, V3 to V8, the
cells and the filler cells are those of release 1.1. The sign-off's
``[frozen]`` check agreed: ports, pins, pin order, outline, placement, base
layers and clock tree with 0 changes, and every held layer with 0 changes, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0
and ``nets_rerouted`` at 5.

The changed wires cross four DRC windows of the sign-off's 16 by 24 grid:
column 4, row 22; column 5, row 22; column 6, row 22; and column 6, row 23
(x 38.6 to 67.5 um, y 212.1 to 231.4 um).

Timing
------

``make eco-paths`` times the register's D pin from the final netlist and SPEF
of each release, one corner a session:

============== ====================== ======================
Mode, corner   1.1 setup / hold (ps)  1.2 setup / hold (ps)
============== ====================== ======================
func, SS       +452.5 / +149.0        +372.3 / +210.7
func, FF       +772.1 / +65.3         +735.3 / +100.1
shift, SS      +9341.5 / +149.0       +9261.3 / +210.7
shift, FF      +9661.1 / +65.3        +9624.3 / +100.1
============== ====================== ======================

The two spares and 23 um of wire each way cost 80 ps of the 452 ps of setup at
SS, and add to hold. The AO221 now drives 23.5 um of M2 and M3 to the spare
inverter, whose input is the worst data slew of the layout at SS, 74.3 ps
against the limit of 80 ps (1.1's worst was 74.1 ps, at
``u_ret_write._04415_/A``). The flow's own report of the whole design is unchanged at
+21.7 ps setup at SS and +5.8 ps hold at FF, and the sign-off's worst slacks are
those of 1.1 (+38.0 ps setup at SS and +10.6 ps hold at FF, run 26).

Checks
------

The project's checks on the change's layout (``make eco-checks``):

::

    PASS check-xprop: power-on by both resets and 3 resets after it, 0 unknown control outputs in 12805 samples, 100 register reads and 2048 beats released, reg_clk phase 0.1 ns
    PASS check-scan: 16 chains flushed, 8201 flip-flops, lengths 54 to 544, 800 shift cycles
    PASS check-vt: SLVT 0.0% of 59488 standard cells, limit 28% (LVT 8997 (15.1%), RVT 50491 (84.9%), SLVT 0 (0.0%))
    PASS check-trunk: 96.3% of 11017.0 um of clock trunk wire on M5 to M7, target 90% or more
    PASS check-markers: 0 markers in build/eco/final/eco_drc.rpt
    PASS check-clock-slew: worst clock-net slew at SS 41.0 ps (default calculator) and 42.4 ps (Arnoldi), 10173 clock pins checked, limit 50 ps
    PASS check-spares: 912 spares in 24 clusters, 2 used as listed, the rest inputs tied, outputs open, every cell row within 24.0 um of a cluster

The four-state check runs the patched RTL with its bench patched too
(``eco/xcheck.patch``): after every main reset ``axi_arready`` must be a known
0 until ``CTRL`` is written, and each of its five runs passed. The spare check
refused the change's list with the NOR2 left out, and with an untouched spare
added.

``make check-eco-netlist`` compares the final netlist with 1.1's: with
``scan_en`` at 0 and again with it free, 1 of 36,156 compare points differs,
exactly the listed one, and every other point and all 365 outputs are proved
equal. It refuses 1.1's own netlist, where the listed point does not differ,
and two netlists with an unlisted change.

DRC of the changed windows
--------------------------

Run 30 is the DRC group of ``signoff/rrob_eco.toml`` alone on the change's
layout, with two seeds chosen to cover the four windows that the changed wires
cross, each on two pinned threads in a folder of its own::

    signoff run signoff/rrob_eco.toml --only drc --seed N -j 2 --out DIR

The windows that a seed draws were read from its clips by
``scripts/drc_windows.py`` (Run 25 gives the method). On the change's layout
each seed drew the same 77 windows as on release 1.1's, clip for clip.

========== ======= ============= ==================== =========================
Seed       Verdict Stock markers Changed windows      Run time
========== ======= ============= ==================== =========================
21         PASS    74,081        4,22 and 6,23        20 minutes
29         PASS    73,794        5,22 and 6,22        18 minutes
default    PASS    73,995        6,23                 run 27
========== ======= ============= ==================== =========================

No marker lies outside the rules that the kit's stock blocks also break, so
every window that the change's wires cross has been checked by a DRC run of the
sign-off, and passed. The stock marker counts equal those of the same seeds on
release 1.1 (run 22).
