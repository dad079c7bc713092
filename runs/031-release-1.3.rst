Release 1.3
===========

Release 1.3 is the all-layer respin of release 1.2. It keeps 1.2's function,
outline and pins, builds the layout again from the RTL, and closes the items
that only a new base could close.

The RTL change
--------------

The RTL changes in one place since its freeze (commit 71fdd7f): the reset value
of ``u_regs.intake_enable`` is 0, so ``CTRL`` resets to 0x0000_0002 (commit
43ec042). The reason is design review E1. With intake enabled at reset, a QMAP
write made straight after reset is refused, because the queue map takes writes
only while intake is disabled, and the five bring-up tests fail on release
1.1's RTL. Release 1.2 made the change in metal; release 1.3 folds
``eco/rtl.patch`` into ``rtl/``, and ``eco/bench.patch`` and ``eco/xcheck.patch``
into the testbench and the four-state check (commit 70d37b1).

``make check-release-netlist`` proves release 1.3's synthesized netlist equal
to release 1.2's final netlist, built again from its commit by ``make
release-1.2``, with ``scan_en`` held at 0 and no point allowed to differ
(run 34)::

    PASS check-release-netlist: 0 of 36140 compare points differ, exactly the
      list (none); the 349 outputs and every other point proved equal

``check-release-netlist-fault`` refuses release 1.1's synthesized netlist at
``u_regs.intake_enable$_SDFFE_PP1P_:data``, a netlist with a live register
renamed, and a missing netlist on either side. The 96 spare flip-flops and 24
spare clock gates of release 1.2's netlist have no partner in 1.3's synthesized
netlist, and the checker leaves them out because nothing reads them.

Testbench
---------

Every main reset in the testbench and the four-state check holds ``rst_n`` for
4 ``reg_clk`` and 4 ``clk`` edges, and every register reset for 3 and 4 (they
held 3 ``reg_clk`` edges; design review G1). ``+min_resets`` holds each reset
for exactly its minimum, and the 50 MHz reset run of ``design.json`` now uses
it; the sign-off's bench takes at most 12 runs, so no run was added.
``+no_arready_check`` holds off the common ``axi_arready`` check alone, and
``make check-boot-fault`` shows ``boot_qmap`` and ``boot_latency`` failing on
release 1.1's RTL at their own checks::

    FAIL check-boot: boot_qmap seed 13 on release 1.1 without the common check:
      boot_qmap: QMAP[7] write after the reset refused, before the CTRL write
    FAIL check-boot: boot_latency seed 13 on release 1.1 without the common check:
      boot_latency: rst_n alone: AR accepted at edge 4 after rst_n rose, before
      the CTRL write

The testbench now also fails when ``reg_ack`` falls while ``reg_req`` is high
(G2). Its bench groups in the sign-off: bench 16 of 16, line and branch coverage
100% / 100%, mutants 30 of 30 and 20 of 20.

Layout
------

The layout was built in three steps, each to the GDS on eight threads:

1. Spare cells before global placement, FIRM, with the control region's
   clusters in two columns near its edges, and the spare flip-flops on the scan
   chains (records 028 and 029; run 32).
2. Every signal pin where release 1.2 has it. The pin placer follows the
   netlist, and on release 1.3's netlist it had moved 712 of the 746 pins of the
   abstract, which ``check-handoff-releases`` failed in the first hand-off build::

       FAIL handoff-compare: 712 pins of the abstract moved or changed shape,
         such as axi_araddr[0]

   ``flow/pin_places.tcl``, written by ``scripts/pin_places.py`` from release
   1.2's final DEF, now places all 744 signal pins. The moved pins had drawn the
   logic elsewhere: with 1.2's pins setup at SS fell from +54.4 to +43.6 ps, and
   hold at FF from +10.3 to +9.7 ps.
3. A round of hold repair on the routed layout whenever hold is under 10 ps in
   the flow's timer, where the routed wires had left it at 8.3 ps on scan hops
   that the tree stage repairs to 10 ps. It added 1,543 hold buffers and
   resized 491 cells (+0.6% of cell area), rerouted 1,546 nets with no router
   marker, and left setup unchanged.

Sign-off
--------

Run 33 is the whole sign-off of the final layout with ``--record``: SIGNOFF
PASS, 28 checks, and ``runs/signoff.csv`` renewed. Run 34 is the project's
checks, ``make handoff`` and ``make release-checks`` in the same build, all of
which passed.

=============================== ================== ==================
Figure                          Release 1.2 (28)   Release 1.3 (33, 34)
=============================== ================== ==================
setup, func SS / FF             +38.0 / +239.4 ps  +43.5 / +246.7 ps
setup, shift SS / FF            +823.4 / +977.5 ps +823.6 / +978.6 ps
hold, SS / FF                   +21.8 / +10.6 ps   +33.7 / +12.4 ps
data slew at SS                 74.3 ps            67.8 ps
clock-net slew, default /       41.0 / 42.4 ps     42.7 / 44.2 ps
Arnoldi
clock trunk on M5 to M7         96.3%              96.7% of 11,218 um
SLVT share                      0%                 0%
static drop, VDD / VSS          1.35% / 0.61%      1.46% / 0.72%
power of the workload at TT     61.9 mW            61.8 mW
release beats per cycle         0.999              1.000
return / command latency        6 / 4 cycles       6 / 4 cycles
clock skew / port skew          34.4 / 17.8 ps     35.3 / 18.8 ps
clock latency at SS             289.7 ps           297.0 ps
placed cells / cell area        59,488 / 8,177 um2 62,248 / 8,408 um2
spare cells                     912 in 24 clusters 988 in 26 clusters
=============================== ================== ==================

Two figures that the release was to hold are below release 1.2's.

The static drop peaks at the west edge of the channel, beside the west macro
column, where the cell rails are fed from one end (plan, Power grid; design
review C7), in both releases. On VDD the peak is 10.2 mV at ``hold121394``
(77.2, 114.8 um), in a row that also holds the bank 2 SRAM clock buffer, which
the tree put there, where 1.2's peak was 9.45 mV at a slew buffer 21 um lower. On VSS it is 5.04 mV at the clock
tree buffer ``clkbuf_6_10_0_clk`` (77.3, 205.2 um), where 1.2's peak was
4.25 mV in the east strip. The standard cells of the channel's west 6 um draw
1.95 mW in 1.3 against 1.99 mW in 1.2, so the peaks follow where the clock
buffers, which switch every cycle, stand, not more current in the strip.

The worst clock-net slew is in the gated subtrees behind the request table's
clock gates (``clkbuf_leaf_2_u_req_table_u_command_queue__093_/A``, 44.2 ps
under Arnoldi; ``clkbuf_leaf_0_u_req_table__00063_/A``, 42.7 ps under the
default calculator). The tree builder builds them to its 44 ps limit on the
wire estimate, and their routed nets read up to 0.2 ps over it. It is within
the aim of 45 ps and the limit of 50.

Setup at SS is +43.5 ps against the +64.6 ps aimed at; record 028 shows that
figure belongs to release 1.1's netlist and placement. The clock latency and
skews, which had no floor, are a few picoseconds above 1.2's. Power is lower
although the hold round added buffers: the workload's energy is 738.6 nJ
against 741.1 nJ, and its run 20 ns shorter, since the testbench's resets now
last their specified length.

Hand-off
--------

``make handoff`` (run 34) wrote six timing models, SS, TT and FF in the
functional and the shift mode, each in a session with that corner alone, from
that mode's merged constraints without the driving cell. Their clock-to-output
at ``axi_rvalid`` is 491.5 ps at SS, 344.7 ps at TT and 262.2 ps at FF. The
read-back found the abstract and every model's pins equal to the layout's and
each model's compared ports within 5 ps of the block. ``check-handoff-sdc``
matched both modes' merged constraints at SS, TT and FF item by item, and
``check-handoff-releases`` found the outline, the 746 pins, their order and the
constraint files equal to release 1.2's.

Release run
-----------

Run 36 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
58469f5 in an empty build folder, eight threads, 41.1 minutes, exit 0. It built
the layout from synthesis, gave SIGNOFF PASS with the release bars::

    SIGNOFF PASS rrob: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults

with its figures within the record check's 2% of ``runs/signoff.csv`` (they
equal run 33's), passed every project check, built release 1.2 from commit
68b3517 (its final netlist's SHA-256 ``18eb604e...``, as in run 28), proved
release 1.3's synthesized netlist equal to it and refused the four bad inputs,
and found the views' outline, pins and constraints equal to release 1.2's. Its
DEF is byte-equal to run 33's. Its GDS differs from run 33's only in the time
stamps of the file: the same size, and KLayout's layout comparison finds the
two equal, so the DRC runs of record 030 on run 33's GDS hold for it.

Run 37 is ``make handoff`` in the build of run 36, on one core: the six models,
the read-back of the abstract and the models, ``check-handoff-sdc`` at SS, TT
and FF in both modes and the comparison with release 1.2's views all passed,
as in run 34.

Not done
--------

No fix was made with a spare cell, so the new spare flip-flops on the chains
have not been wired into logic. The hold round was not tried at other margins
than 11 and 10 ps (11 ps gave 1,589 buffers, 10 ps 1,543). The drop's peaks
were not moved, since a change on the routed layout would have started the DRC
window cover again.
