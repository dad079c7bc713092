Static drop with the worst-case write and read data
===================================================

Record 044 put the write-data trees alone at one toggle a cycle and read
2.01% on VDD on the tall layout of release 1.6 and 2.20% and 2.13% on the wide
one. Both SoCs train LPDDR5 with checkerboard patterns, so the read data can
flip every bit each cycle as well. This record finds where the current at each
worst point comes from, which rail pieces are fed from one end and what stands
at those ends, and adds the read path and the clock trees behind the data
paths' clock gates to the project's own analysis. It then runs the two new
layouts of release 1.7, whose write data is held in two registers, one for
each half of the banks, and adds ``make check-drop-data``.

On release 1.6 the worst VDD point of each layout is a slew buffer of the
write-data trees at the end of a one-ended rail piece, and with write and
read data at 1.0 the drop is 2.01% on the tall layout and 2.20% on the wide
one, as in record 044. The read path adds nothing at those points. On the
release 1.7 layouts the worst case is one half's tree at 1.0 with the read
path at 1.0, and it reads 1.53% on the tall layout and 1.36% on the wide one.
``make check-drop-data`` passes on both outlines.

Analysis
--------

``scripts/ir_activity.tcl`` keeps record 044's layout, libraries,
constraints, resistances and sources. It now takes activity sets. Each set
names an activity for every write-data tree and for the read path, and
prints one ``RESULT`` line for each net. Without sets it runs as before, with
one tree and the values of ``IR_DATA_ACTIVITY``.

================== ===========================================================
Group              Nets and activity
================== ===========================================================
write-data trees   every net reached from the Q outputs of the registers of
                   a pattern through buffers and inverters, one tree for
                   ``u_ret_write.write_data*`` on release 1.6 and one each for
                   ``u_ret_write.write_data_west*`` and
                   ``u_ret_write.write_data_east*`` on release 1.7
read path          the 2,048 nets driven by the macros' ``rd_out`` pins and
                   every net reached from them through cells that are not
                   registers, through the D pins of ``u_buffer.data_beat*``
                   and through the D pins of the registers of
                   ``u_buffer.u_r_queue``, up to the ``axi_rdata`` ports
gated clocks       the nets after the clock gates of the write-data, return,
                   history, read-data, R output and bank registers, at two
                   transitions a cycle
other nets         0.11 toggles a cycle, and the clock nets before the gates at
                   the clock's own activity
================== ===========================================================

The read path stops at every other register input, which are the scan
inputs of the next flip-flops (1,536 pins), so the scan chain does not carry
it on. The script refuses a path that does not reach the 256 ``data_beat``
registers and all 256 ``axi_rdata`` ports, or that reaches any other port.
The 1,280 R queue pins are the D pins of its four entries and of its output
register. Every net taken is listed in ``read_nets.txt`` in the run's folder.

============== ======= ====== ============== =========== =============
Layout         Cells   Nets   ``rd_out``     Gated clock Gates
                              nets           nets
============== ======= ====== ============== =========== =============
1.6 tall       6,373   8,421  2,048          170         14
1.6 wide       5,650   7,698  2,048          153         14
1.7 tall       5,823   7,871  2,048          178         15
1.7 wide       5,616   7,664  2,048          158         15
============== ======= ====== ============== =========== =============

The timer takes no activity on the nets that the macros drive. The 2,048
first-gate pins on the ``rd_out`` nets therefore keep none, and the script
checks the read activity on every other pin of the path. The read path at 1.0
puts the eight banks' first gates at 1.0 together, though one bank is read in
a cycle, so it is a bound.

The timer gives the clock's activity to the clock nets before the clock
gates only. A first session left the trees after the gates at the global
0.11, and on the tall layout its gated clock buffers at the channel's west
edge drew 0.5 to 0.9 uW where the sign-off's power report gives 8 to 14 uW.
The drop at the sign-off's worst VDD place read 1.66 mV against the
sign-off's 6.92 mV. The script now sets the gated trees of the data paths to
two transitions a cycle in every set, as when the gates open each cycle. At
the workload the write and read gates open in about 0.89 of the cycles,
since random data toggles a bit in half the loads, and a bank's gate opens
in far fewer, so this is high for the bank clocks. It also puts the macros'
clock pins at the full rate, which raises the macros' Liberty power from
2.2 to 22.6 mW. Their current reaches the M9 pins through their own stacks.
A first session of the split, with the macros as a piece of their own and
before the gated clocks were added, gave them 0.00 mV at every worst point.

The grid analysis adds the power set on an instance to the timer's own.
Record 044's sessions set the macros' power in this way and so gave the
macros their Liberty power twice, with no effect on any reported point. The
script now sets on every instance the difference between the wanted power and
the timer's. Run without sets, at 0.445, it gives record 044's figures to the
hundredth.

Split of the drop
-----------------

The grid is linear in the currents, so each worst point is split by solving
the grid once for each piece with only that piece's cells drawing power: the
trees' registers, buffers and inverters, the read path's cells, the clock
network's buffers, inverters and gates, and the rest with the macros. The
script refuses a split whose pieces differ from the whole by more than 0.5%.
In every split below they add up to the hundredth.

Rails fed from one end
----------------------

An M2 rail segment is fed by the stacks down from the M9 straps of its net,
whose pitch on one rail is 10.8 um. An end of a segment is counted as fed
from one side when it runs more than 5.4 um, half that pitch, past its last
stack, because its end then drops more than the middle of a span between two
stacks. The script groups such ends by their place and writes the cells
along them with their piece and power (``rail_ends_b.tsv`` and
``rail_end_cells_b.tsv``, power of set b).

Release 1.6
-----------

The tall layout is ``build/frozen-1.5`` (sha256 of the DEF 2371cba5) and the
wide one ``build/frozen-wide-final`` (6310b165).

Set a is the workload, with the trees at 0.445 and the read path at the
global 0.11. No project-own measure of the read path's workload activity
exists, so the global value stands, and it is low: the sign-off's power
report gives the read path's cells 3.42 mW on the tall layout and 3.47 mW on
the wide one, against 1.68 and 1.76 mW here. The same report gives the trees
5.77 and 5.55 mW, the clock network 3.28 and 3.12 mW, and all standard cells
18.34 and 18.89 mW.

=========== ======== ======== ======= ======= ====== ======= =========
Layout      Set      Cells    Trees   Read    Clock  Other   Macros
                     (mW)     (mW)    (mW)    (mW)   (mW)    (mW)
=========== ======== ======== ======= ======= ====== ======= =========
tall        a        20.22    5.79    1.68    3.57   9.18    46.57
tall        b        34.76    12.63   9.33    3.57   9.23    46.57
wide        a        20.35    5.50    1.76    3.38   9.71    46.57
wide        b        34.89    11.95   9.82    3.38   9.74    46.57
=========== ======== ======== ======= ======= ====== ======= =========

Set a against the sign-off:

========== ==== ============== ==================================== ============== ====================== ==========
Layout     Net  Here           Place (um), cell                     Sign-off       Sign-off's place       Here there
========== ==== ============== ==================================== ============== ====================== ==========
tall       VDD  7.30 mV, 1.04% (78.2, 163.3), ``FILLER_600_1427``   6.92 mV, 0.99% (77.2, 107.7),         6.71 mV
                                                                                   ``FILLER_395_1408``
tall       VSS  3.89 mV, 0.56% (98.0, 148.0),                       3.83 mV, 0.55% the same cell          3.89 mV
                               ``clkbuf_2_1_0_u_ret_write__00259_``
wide       VDD  6.99 mV, 1.00% (81.9, 117.5), ``load_slew112516``   7.22 mV, 1.03% the same cell          6.99 mV
wide       VSS  6.63 mV, 0.95% (151.7, 113.4), ``load_slew111698``  6.74 mV, 0.96% the same cell          6.63 mV
========== ==== ============== ==================================== ============== ====================== ==========

Each rail is within 0.05 points of the sign-off. Three of the four worst
points are the sign-off's own. The tall layout's worst VDD point lies on the
same rail piece as the sign-off's (the channel's west edge, below) but 55 um
north, by the bank clock buffers, where the sign-off reads 2.48 mV. Those
buffers run at the full rate here, which is high at the workload.

Set b puts the write data and the read data at 1.0:

====== ==== ============= ============== ============================= ===== ===== ===== =====
Layout Net  Drop          Place (um)     Cell                          Trees Read  Clock Other
                                                                       (mV)  (mV)  (mV)  (mV)
====== ==== ============= ============== ============================= ===== ===== ===== =====
tall   VDD  14.08 mV,     (103.5, 191.4) ``load_slew109052``, tree     13.93 0.00  0.02  0.12
            2.01%
tall   VSS  8.21 mV,      (98.3, 91.3)   ``load_slew108750``, tree     6.57  1.49  0.00  0.15
            1.17%
wide   VDD  15.43 mV,     (81.9, 117.5)  ``load_slew112516``, tree     15.21 0.00  0.00  0.22
            2.20%
wide   VSS  14.89 mV,     (151.7, 113.4) ``load_slew111698``, tree     14.89 0.00  0.00  0.00
            2.13%
====== ==== ============= ============== ============================= ===== ===== ===== =====

The worst points are those of record 044 but for the tall layout's VSS, which
moves to a tree buffer in the channel between two VSS stacks, where the read
multiplexer draws 1.49 mV. The read path adds nothing at the other three
points. On both layouts the worst VDD point is a tree buffer at the end of a rail fed
from one side, and the trees draw more than 98% of its drop.

At the sign-off's worst tall VDD place set b reads 10.83 mV, of which the
clock draws 4.62, the read path 3.71, the trees 1.44 and the rest 1.05 mV.

One-ended rail pieces of the tall layout, with the power of set b:

==== ==== ================== =============== ===== ======= ====== ====== ====== ====== ==========================================
Net  End  Piece              x (um)          Rails Longest Trees  Read   Clock  Other  Largest cells
                                                   (um)    (uW)   (uW)   (uW)   (uW)
==== ==== ================== =============== ===== ======= ====== ====== ====== ====== ==========================================
VDD  west die's west edge    1.08 to 11.48   425   10.40   0      1,600  189    853    R queue leaf clock buffers, 8 uW each
VDD  east west column         33.08 to 40.55  363   7.47    0      1,061  314    789    ``clkbuf_leaf_10_clk``, 16.6 uW
VDD  west channel            76.84 to 87.08  363   10.24   347    2,637  809    1,229  the bank clock buffers, 18.3 uW each
VDD  east channel            97.88 to 103.79 363   5.91    8,825  933    249    483    the bank clock buffers and the tree
                                                                                       buffers by the east column's ``wd_in``
VSS  west east strip         140.13 to       363   6.35    1,037  0      140    225    ``clkbuf_leaf_5_clk``, 12.6 uW
                             146.48
VSS  east die's east edge    146.48 to       425   6.66    1,590  0      330    534    ``clkbuf_0_u_ret_write__00258_``,
                             153.14                                                    14.1 uW
==== ==== ================== =============== ===== ======= ====== ====== ====== ====== ==========================================

One-ended rail pieces of the wide layout, with the power of set b. The macro
band's pieces span y = 40.8 to 139.1 um, and the die's edges its full height:

==== ==== ================== =============== ===== ======= ====== ====== ====== ====== ==========================================
Net  End  Piece              x (um)          Rails Longest Trees  Read   Clock  Other  Largest cells
                                                   (um)    (uW)   (uW)   (uW)   (uW)
==== ==== ================== =============== ===== ======= ====== ====== ====== ====== ==========================================
VDD  west die's west edge    1.08 to 11.48   282   10.40   0      0      105    500    ``clkbuf_8_0__f_clk``, 13.4 uW, and the
                                                                                       clock root, 13.0 uW
VDD  east west end strip     11.48 to 17.66  183   6.18    0      0      73     269    clock buffers, 12 to 13 uW
VDD  east channel A          76.28 to 82.03  183   5.75    3,213  738    211    591    the bank clock buffers, 18.3 uW, and the
                                                                                       tree buffers by ``wd_in``
VDD  east channel B          173.48 to       183   6.12    607    119    82     263    the bank clock buffers, 18.1 uW
                             179.60
VSS  west channel A          53.95 to 60.08  182   6.13    765    205    196    565    the bank clock buffers, 18.3 uW
VSS  west channel B          151.58 to       182   5.70    4,163  1,406  164    197    the bank clock buffers, 18.3 uW, and the
                             157.28                                                    tree buffers by ``wd_in``
VSS  west east end strip     215.95 to       182   6.13    0      0      81     298    ``clkbuf_7_7__f_clk``, 13.6 uW
                             222.08
VSS  east die's east edge    222.08 to       282   8.23    0      0      39     186    ``clkbuf_7_7__f_clk``, 13.6 uW
                             230.31
==== ==== ================== =============== ===== ======= ====== ====== ====== ====== ==========================================

The worst points of both layouts lie on these pieces: the tall VDD point on
the channel's east end, the tall workload VDD point on its west end, the wide
VDD point on channel A's east end and the wide VSS point on channel B's west
end. The trees' current is concentrated on the pieces by the ``wd_in`` pins,
and that is where the drop follows the data.

The clock root ``clkbuf_0_clk`` (BUFx16f) of the tall layout stands at
(59.99, 229.77) um in the top row, on rails that run the die's width. Its VDD
rail has stacks 5.91 um west and 4.89 um east of it and its VSS rail 0.51 and
10.29 um, so both are fed from both sides, and it reads 1.59 mV on VDD. On
the wide layout it stands at (1.08, 79.92) um at the die's west edge, at the
unfed end of the west end strip's VDD rails. Both of its rails have stacks on
the east side only, the first 9.81 um away on VDD, past the rule's 5.4 um,
and 4.41 um away on VSS. It reads 5.51 mV (0.79%) on VDD at the workload and
in set b, of which the clock network draws 5.40 mV, as design review J7 found
on run 61, and its drop does not follow the data.

Release 1.7
-----------

The layouts were copied from ``build/flow/final`` and
``build/flow_wide/final`` at 10:29, once the GDS of each was written (the
build ended at 10:15 and 10:17), to ``build/ir17/tall17`` and
``build/ir17/wide17``.

====== ======================================= =======================================
Layout DEF sha256                              SPEF sha256
====== ======================================= =======================================
tall   2f976ae6f014fed04f8a796f4c6e8d15        99450f417e9fb9f66ad00bdaa84c1621
       8258017c5d2da86ecaea41dcd9654d04        7b1467e973cf233153636c8cd0e5439e
wide   af7670b4ec841dad114edae09472f79a        cb5c5e01f742d0fa6458004352d49b80
       2f7a893dce15d55ffbab001408ef5           2273c662141fc21129cddf29409bcaec
====== ======================================= =======================================

At most one of the two write-data registers loads in a cycle, so the two
trees' activities add up to at most 1.0. The drop at every point is an
affine function of the two activities with nonnegative slopes, so its largest
value over that triangle is at one of its corners, one tree at 1.0 and the
other at 0. Sets b and c are those corners and set d is the middle point
0.5/0.5. Set a is the workload with each half at 0.2225, which assumes that
the old 0.445 splits evenly between the halves; it was not measured. The read
path is at 1.0 in b, c and d and at 0.11 in a.

Power by piece (mW), with the macros' 46.57 mW apart:

====== ==== ===== ===== ===== ===== ===== ======
Layout Set  Cells West  East  Read  Clock Other
====== ==== ===== ===== ===== ===== ===== ======
tall   a    18.66 2.09  1.93  1.69  3.51  9.45
tall   b    31.03 8.30  0.31  9.45  3.51  9.47
tall   c    30.36 0.32  7.63  9.45  3.51  9.47
tall   d    30.70 4.31  3.97  9.45  3.51  9.47
wide   b    30.58 7.43  0.33  9.35  3.62  9.86
wide   c    30.45 0.34  7.30  9.35  3.62  9.86
wide   a    18.94 1.91  1.87  1.70  3.62  9.84
====== ==== ===== ===== ===== ===== ===== ======

A tree at 0 still draws its leakage and its registers' clock pins, 0.3 mW.

====== ==== ========= ============== ====================================
Layout Set  Net       Drop           Place (um), cell
====== ==== ========= ============== ====================================
tall   a    VDD       6.83 mV, 0.98% (78.2, 163.9), ``FILLER_602_1427``
tall   a    VSS       4.41 mV, 0.63% (87.8, 88.0),
                                     ``clkbuf_0_u_buffer__02914_``
tall   b    VDD       10.68 mV,      (78.2, 114.8), ``FILLER_421_1427``
                      1.53%
tall   b    VSS       8.48 mV, 1.21% (87.8, 88.0),
                                     ``clkbuf_0_u_buffer__02914_``
tall   c    VDD       10.51 mV,      (78.2, 114.8), ``FILLER_421_1427``
                      1.50%
tall   c    VSS       7.30 mV, 1.04% (97.8, 91.3), ``load_slew120548``
tall   d    VDD       10.59 mV,      (78.2, 114.8), ``FILLER_421_1427``
                      1.51%
tall   d    VSS       6.24 mV, 0.89% (87.8, 88.0),
                                     ``clkbuf_0_u_buffer__02914_``
wide   b    VDD       6.85 mV, 0.98% (80.4, 118.0),
                                     ``u_ret_write.write_data_west[73]``
wide   b    VSS       8.31 mV, 1.19% (76.6, 119.9), ``load_slew120503``
wide   a    VDD       4.27 mV, 0.61% (179.1, 138.5), ``FILLER_509_3296``
wide   a    VSS       4.08 mV, 0.58% (54.4, 137.7), the bank 0 clock
                                     buffer
wide   c    VDD       9.50 mV, 1.36% (157.6, 64.5), ``load_slew118575``
wide   c    VSS       6.64 mV, 0.95% (162.4, 121.5), ``load_slew119649``
====== ==== ========= ============== ====================================

The worst case of the tall layout is set b, 1.53% on VDD and 1.21% on VSS,
within the specification's 2% and the aim of 1.6%. That of the wide layout is
1.36% on VDD (set c) and 1.19% on VSS (set b), where record 044 read 2.20%
and 2.13% on release 1.6. The west and east trees' worst points fall in
channel A and channel B, each half's tree beside its own pair of columns.

Against the sign-offs with ``--record`` of the same layouts (runs 77 and 78),
set a reads 0.98% on VDD and 0.63% on VSS on the tall layout, where the
sign-off reads 0.67% and 0.64%, and 0.61% and 0.58% on the wide one, where it
reads 0.52% and 0.58%. Three rails meet within 0.1 points, and the tall
layout's VDD reads 0.31 points high. Its worst place in set a lies on the
channel's west-edge piece by the bank clock buffers, whose gated trees the
analysis runs at two transitions a cycle in every set, where the workload
clocks each bank in about a fifth of the cycles (plan, Power). That bound is
kept for the worst case, so the match with the sign-off at the workload holds
on release 1.6's layouts and on three of release 1.7's four rails, and is
missed on the tall layout's VDD (project row ``drop-analysis-match``).

Set d checks the argument. On every node of the tall layout its drop is the
mean of sets b and c within 0.002 mV on both nets, and at no node does it
exceed the larger of the two. On the wide layout set d was not run.

The split of set b's worst points:

====== ==== ===================================== ===== ===== ===== ===== ===== =====
Layout Net  Cell                                  West  East  Read  Clock Other Sum
                                                  (mV)  (mV)  (mV)  (mV)  (mV)  (mV)
====== ==== ===================================== ===== ===== ===== ===== ===== =====
tall   VDD  ``FILLER_421_1427``                   0.22  0.00  4.62  5.76  0.09  10.68
tall   VSS  ``clkbuf_0_u_buffer__02914_``         4.93  0.00  0.40  2.80  0.35  8.48
wide   VDD  ``u_ret_write.write_data_west[73]``   6.73  0.00  0.00  0.00  0.12  6.85
wide   VSS  ``load_slew120503``                   8.14  0.00  0.00  0.00  0.17  8.31
====== ==== ===================================== ===== ===== ===== ===== ===== =====

Set c, the wide layout's worst case on VDD, was not split.

On the tall layout the write-data trees no longer set the worst VDD point.
It lies on the channel's west-edge VDD piece (76.84 to 87.08 um, 10.24 um
from the end to the first stack, as in release 1.6), and is drawn by the
gated clock trees, the bank clock buffers among them, and by the read
multiplexer. The west tree draws 3.8 mW along that piece's unfed ends, and
0.22 mV at the worst point. The worst VSS point is a clock buffer of the ``u_buffer`` gated clocks in the
channel, where the west tree draws 4.93 mV. The clock root ``clkbuf_0_clk``
stands at (51.08, 230.04) um in the top row, with stacks 2.40 and 8.40 um
away on its VSS rail and 7.80 and 3.00 um on its VDD rail, and reads 1.26 mV.
On the wide layout the root stands at (10.80, 74.25) um instead of release
1.6's (1.08, 79.92) um, over the first VDD stack of the west end strip (0.09 um
from its centre) and with VSS stacks 5.31 and 5.49 um to either side. It reads
0.68 mV on VDD and 1.40 mV on VSS in set b, against 5.51 mV on VDD in release
1.6, so design review J7's case no longer holds there. The wide layout's
one-ended pieces are those of release 1.6, and the trees' current lies on
channel A's VDD east end (2.4 mW of the west tree) and channel B's VSS west end.

Commands
--------

Every session ran on one core with one thread. The release 1.6 runs, with
set b split, took 20 and 26 minutes::

    make ir-activity OUTLINE=tall CPUS=14 \
      IR_DEF=build/frozen-1.5/rrob.def IR_SPEF=build/frozen-1.5/rrob.spef \
      IR_OUT=build/ir17/rel16/tall IR_TREES="data u_ret_write.write_data*" \
      IR_SETS="a:data=0.445,read=0.11 b:data=1.0,read=1.0" IR_SPLIT=b IR_RAILS=b \
      IR_PROBES="FILLER_395_1408 clkbuf_2_1_0_u_ret_write__00259_ load_slew109052"

and the same with ``build/frozen-wide-final`` (``OUTLINE=wide``). The release
1.7 runs went through the check itself, with the extra sets, the split and
the rail report::

    make check-drop-data OUTLINE=tall CPUS=12 \
      DROP_DEF=build/ir17/tall17/rrob.def DROP_SPEF=build/ir17/tall17/rrob.spef \
      DROP_OUT=build/ir17/check_tall DROP_TIMEOUT=4000 IR_SPLIT=b IR_RAILS=b \
      DROP_SETS="b:west=1.0,east=0,read=1.0 c:west=0,east=1.0,read=1.0 \
                 a:west=0.2225,east=0.2225,read=0.11 d:west=0.5,east=0.5,read=1.0"

``make check-drop-data`` runs sets b and c on the outline's final DEF and
SPEF in ``$(FLOW)/final`` (``DROP_DEF`` and ``DROP_SPEF`` override them) in
one session, and prints the four worst-case rail drops. It prints PASS only
when every one is within ``DROP_LIMIT_PCT`` (2.0%), and gives the aim of
1.6% as met or not. It prints FAIL when the run stops, times out
(``DROP_TIMEOUT``, 1500 s), lacks a file or a result line, or has a result
line that does not parse. ``DROP_SETS``, ``IR_SPLIT`` and ``IR_RAILS`` add
sets, splits and the rail report.

Run with its defaults on copies of the release 1.7 layouts (``make
check-drop-data OUTLINE=tall CPUS=13 DROP_DEF=build/ir17/tall17/rrob.def
DROP_SPEF=build/ir17/tall17/rrob.spef DROP_OUT=build/ir17/check_tall_default``
and the same for the wide outline), it passed on
both outlines, in 737 s on the tall one and 638 s on the wide one, each on one
core::

    PASS check-drop-data: worst 1.53% against the limit of 2.0%, aim of 1.6% met
    PASS check-drop-data: worst 1.36% against the limit of 2.0%, aim of 1.6% met

``make check-drop-data-fault`` takes the log of the last check and must see
FAIL for a limit of 0.5%, a lost and a garbled result line, a run cut at
20 s, a missing SPEF and a DEF without its M9 straps. On the tall layout
every case was refused::

    FAIL check-drop-data: 4 worst-case rail drops over the limit, worst 1.53% against the limit of 0.5%, aim of 1.6% met
    FAIL check-drop-data: 0 result lines for VSS c, expected one
    FAIL check-drop-data: a result line does not parse: RESULT VDD set b: worst drop n/a mV, ...
    FAIL check-drop-data: timed out after 20 s, see build/ir17/check_tall_fault/short_time/ir_activity.log
    FAIL check-drop-data: the analysis ended with status 1, FAIL ir-activity: no file at build/ir17/check_tall_fault/absent.spef
    FAIL check-drop-data: the analysis ended with status 1, FAIL ir-activity: VDD has no M9 strap among its pins

``make ir-activity`` without sets still gives record 044's lines on release
1.5's tall layout::

    RESULT VDD activity 0.445: worst drop 6.34 mV, 0.91% of 0.70 V, at (103.5, 191.4) on M1, load_slew109052, of 501954 pins
    RESULT VSS activity 0.445: worst drop 3.34 mV, 0.48% of 0.70 V, at (98.7, 143.1) on M1, load_slew109084, of 501954 pins

The script's refusals of a split that does not add up and of a clock gate
list that matches nothing were not exercised by a fault case. The activity
check refused a first session whose read pins lay on the ``rd_out`` nets,
before the script took those nets out of it.

Not done
--------

* The read path's workload activity was not measured. It takes the global
  0.11, which draws about half the read path's power in the sign-off's
  report.
* The gated clock trees of the data paths run at the full rate in every set,
  the workload included, which is high for the bank clocks.
* The return register's data nets, from the ``ret_data`` input register to
  the write-data registers' D pins, stay at the global activity in every set.
* The split of the workload set was not run after the gated clocks were
  added.
* The dynamic drop was not analysed.
