Setup paths of release 1.4 at 1 GHz
===================================

Release 1.4 was closed at 900 MHz. The 1 GHz grade keeps its corner (SS,
0.63 V, 100 C), its derates and its uncertainties, and sets ``clk`` to
1.000 ns with port budgets of 550 ps on the AR inputs, 500 ps on the R outputs
and 400 ps each way on the east ports. Under these constraints the sign-off of
release 1.4's final layout fails setup in functional mode at SS by 64.2 ps,
with 425 of 18,744 endpoints late and 11.01 ns of negative slack in all. This
record times that layout again in the sign-off's setting, path by path, to tell
which part of the miss is logic depth, which is wire and which is threshold
voltage, and then looks at the same paths in trial G0, a layout of the same RTL
that the current flow repaired against 1.000 ns.

Method
------

``make path-study`` (``study.mk``) ran three OpenSTA 3.1.0 sessions of
``scripts/path_study.tcl`` one after the other, pinned to cores 0 to 3 with one
thread. Each reads a final netlist, one SPEF, the kit's SS Liberty copies and
the 1 GHz functional constraints with ``SIGNOFF_CORNER=SS`` and the clocks
propagated through the built tree, so the input drivers and the port budgets at
the mean clock arrival are those of the sign-off. The sessions were:

* release 1.4 with the flow's SPEF,
* release 1.4 with the sign-off's own SPEF of the same layout,
* trial G0 with its flow's SPEF (no sign-off SPEF of G0 was among the inputs).

Each session lists every failing setup endpoint with its worst path, or the 300
worst endpoints when fewer fail, and seven traced paths that are listed whether
they fail or not. The worst path of each group and each traced path is then
timed again with its RVT cells replaced by their LVT twins, and again with every
cell replaced by its SLVT twin, the cells being put back after each.
``scripts/path_study.py`` places every path pin from the DEF (COMPONENTS and
PINS) and the kit's LEF pin shapes and writes the reports in ``build/study15``.
The whole target took 1,012 s, about 5.5 minutes a session, beside other jobs
on the machine.

In the tables below, cells are the instances of a data path, both registers
included. Logic is the number of those that are neither one of the two
registers nor a buffer or inverter. The delay of a path runs from the launch
register's clock pin to the capture pin, and is split into the logic (cells
other than buffers, with the launch register and the inverters), the buffers,
and the RC of the nets. Allowed is that delay plus the slack, the time that the
path has. Wire is the Manhattan length from pin to pin along the path, and
direct is the Manhattan distance from its start pin to its end pin.

Correlation with the sign-off
-----------------------------

================================ ============ ================ ==============
Figure                           Sign-off     Here, sign-off   Here, flow
                                              SPEF             SPEF
================================ ============ ================ ==============
worst setup slack                -64.2 ps     -64.2 ps         -75.0 ps
failing endpoints                425          425              467
negative slack in all            11.01 ns     11.01 ns         14.79 ns
timed endpoints                  18,744       19,098           19,098
================================ ============ ================ ==============

With the sign-off's own extraction the session gives the sign-off's figures,
and each of the five ``clk`` paths of its setup report to within 0.1 ps. The
worst path is the sign-off's on both extractions, from
``u_head_scan.g_queue[7].pointer[0]`` to ``u_head_scan.grant_lookup_slot[7]``.
The flow's SPEF of the same layout puts those five endpoints 5.4 to 10.8 ps
lower::

    clk  u_head_scan.grant_lookup_slot[7]$_DFFE_PP_     -64.2  -75.0  -10.8
    clk  u_req_table.command_tag[7]$_DFFE_PP_           -63.5  -68.9   -5.4
    clk  u_head_scan.g_queue[4].following[8]$_DFFE_PP_  -62.1  -69.6   -7.5
    clk  u_buffer.g_bank[0].port_address[4]$_DFFE_PP_   -58.9  -68.9  -10.0
    clk  u_head_scan.g_queue[0].following[8]$_DFFE_PP_  -58.6  -65.5   -6.9

On the worst path the net RC is 11 ps with either SPEF, while the cells take
975 ps against 963 ps. The flow's extraction therefore loads the cells with
more capacitance. Its cause has not been traced. The rest of this record gives
release 1.4 on the sign-off's extraction, except where it is set beside G0,
which has only the flow's. G0 reads 10.8 ps lower on the flow's SPEF than at its
own sign-off (+16.2 against +27.0 ps), with the same four worst endpoints in
the same order. The count of timed endpoints differs from the sign-off's by 354
on the same layout and constraints. The session counts every pin with a setup
check, and the difference has not been traced.

Failing endpoints by group
--------------------------

Every failing endpoint is a register to register path inside the block. No
port and no SRAM path fails.

========================== ========= ========== ============
Group                      Failing   Worst (ps) Negative (ns)
========================== ========= ========== ============
u_head_scan > u_head_scan  58        -64.2      1.48
u_alloc > u_req_table      7         -63.5      0.23
u_req_table > u_head_scan  266       -62.1      6.69
u_ret_write > u_buffer     24        -58.9      0.88
u_head_scan > u_buffer     29        -55.1      1.11
u_head_scan > u_req_table  13        -43.3      0.27
u_req_table > u_req_table  13        -34.9      0.16
u_req_table > u_regs       2         -32.8      0.05
u_ret_write > u_ret_write  6         -27.4      0.06
u_alloc > u_alloc          2         -25.9      0.04
u_ret_write > u_regs       4         -11.7      0.03
u_head_scan > u_ret_write  1         -0.1       0.00
========================== ========= ========== ============

The slack of the failing endpoints, in 10 ps bins:

============== ====== ====== ====== ====== ====== ====== ======
Slack (ps)     -70    -60    -50    -40    -30    -20    -10
               to -60 to -50 to -40 to -30 to -20 to -10 to 0
============== ====== ====== ====== ====== ====== ====== ======
Endpoints      3      14     58     81     113    105    51
============== ====== ====== ====== ====== ====== ====== ======

The request table into the head scan holds 266 of the 425 endpoints and 6.69 of
the 11.01 ns. These are the plan's head scan and grant paths (Timing budget),
from a queue's head pointer through the grant and the lookup of the granted
entry into each queue's following slot, to which the plan already gives the
least slack of the block at 900 MHz.

Worst path of each group
------------------------

========================= ===== ===== ===== ===== ======= ==== ==== ====== ===== ======= ======== ========
Group                     Slack Cells Logic Logic Buffers RC   Wire Direct Ratio L/R/SL  RVT to   All SLVT
                          (ps)              (ps)  (ps)    (ps) (um) (um)                 LVT (ps) (ps)
========================= ===== ===== ===== ===== ======= ==== ==== ====== ===== ======= ======== ========
u_head_scan > u_head_scan -64.2 23    16    801   162     11   88   32     2.7   8/15/0  +104.5   +261.6
u_alloc > u_req_table     -63.5 26    16    858   77      30   289  195    1.5   17/9/0  +42.8    +209.3
u_req_table > u_head_scan -62.1 27    15    814   136     23   179  13     13.9  21/6/0  +5.2     +179.1
u_ret_write > u_buffer    -58.9 25    14    865   90      13   135  56     2.4   16/9/0  +42.9    +216.7
u_head_scan > u_buffer    -55.1 24    13    745   203     18   179  96     1.9   15/9/0  +64.0    +228.9
u_head_scan > u_req_table -43.3 26    16    685   268     18   175  25     6.9   19/7/0  +41.1    +212.4
u_req_table > u_req_table -34.9 20    7     673   142     22   194  99     2.0   9/11/0  +112.7   +252.3
u_req_table > u_regs      -32.8 30    16    855   84      9    68   62     1.1   14/16/0 +96.5    +251.7
u_ret_write > u_ret_write -27.4 26    13    507   283     27   242  35     6.9   21/5/0  +27.3    +178.1
u_alloc > u_alloc         -25.9 33    12    888   29      18   196  174    1.1   31/2/0  +16.6    +185.0
u_ret_write > u_regs      -11.7 32    19    695   191     28   290  64     4.5   28/4/0  +25.0    +194.7
u_head_scan > u_ret_write -0.1  24    4     475   398     35   375  130    2.9   11/13/0 +140.0   +291.5
========================= ===== ===== ===== ===== ======= ==== ==== ====== ===== ======= ======== ========

The two swap columns give the path's own slack after the swap. Every path has
between 789 and 928 ps from its launch clock pin to its required time.

Traced paths
------------

Release 1.3's worst path, from ``u_req_table.u_command_queue.stored[0]`` to
``u_regs.chunks[8]``, had 35 cells in 42 um at 1.3, 1.7 times the straight
distance (record 028). In release 1.4 the same two registers are joined by 32
cells, 16 of them logic, in 66 um for 61 um straight. At 1 GHz it fails by
10.5 ps, and its logic takes 833 of its 915 ps, so it is still set by its depth
and not by its wire. The worst path into ``u_regs.chunks[8]`` now starts at
``u_req_table.command_valid`` (-32.8 ps).

The allocation loop closes the first fit, the entry search and the update of
both free maps in the cycle from the lookup stage to the command stage (plan,
Pipeline). Its paths are the chunk count (``u_alloc.lookup_size``) into the
command stage (``u_req_table.command_*``), the worst path into each free map,
and the credit into ``u_alloc.arready``.

====================== ====== ===== ===== ====== ======= ==== ====== ======== ======== ========
Path                   Slack  Cells Logic Logic  Buffers RC   Wire   L/R/SL   RVT to   All SLVT
                       (ps)               (ps)   (ps)    (ps) (um)            LVT (ps) (ps)
====================== ====== ===== ===== ====== ======= ==== ====== ======== ======== ========
chunk count            -62.2  26    14    772    147     30   272    16/10/0  +71.5    +225.6
free-chunk map         -16.0  21    14    832    91      13   104    11/10/0  +106.2   +267.4
free-entry map         +121.6 23    10    578    182     30   217    17/6/0   +193.3   +326.4
credit                 -25.9  33    12    888    29      18   196    31/2/0   +16.6    +185.0
SRAM read              +339.8 7     2     390    136     42   185    0/6/0    +418.2   +462.6
read data to R queue   +462.0 10    1     223    201     9    104    0/10/0   +584.4   +650.6
====================== ====== ===== ===== ====== ======= ==== ====== ======== ======== ========

The chunk count leaves ``u_alloc.lookup_size`` 194 um from the command stage
register that takes the tag, so this path carries 177 ps of buffers and RC. The
group's worst path into ``command_tag[7]`` starts at ``u_alloc.free_map[84]``
(-63.5 ps, the sign-off's second worst). The credit path is already LVT in 31 of
its 33 cells, so LVT buys it only 16.6 ps, and its 888 ps of logic are 98% of
the time that it has.

The SRAM read (bank 3, ``rd_out[129]``, through the 8:1 read multiplexer into
``u_buffer.data_beat[129]``) has 340 ps to spare, and the read-data register
reaches the R output queue with 462 ps. Both are far from the miss. The macro's
arc is an estimate, from its typical-only timing view under the constraints'
macro derate of 1.14.

Split of the miss
-----------------

Logic depth is what makes these paths long. The worst path of a failing group
holds 12 to 19 logic cells, but for 7 on ``u_req_table > u_req_table`` and 4 on
``u_head_scan > u_ret_write``, and its logic takes 52 to 98% of the time that
the path has, 801 of 910 ps on the worst path.
No path's logic alone exceeds that time at release 1.4's threshold voltages,
so no group needs fewer levels to meet 1 GHz.

The wire's RC is small, 9 to 35 ps a path or 1 to 4% of its delay, and below
the miss on every group's worst path but the last two. The wire costs more
through buffering, with 29 to 398 ps of buffers a path, the most on the paths
that run far from the line between their registers. The worst path of the
request table into the head scan runs 179 um between registers that stand 13 um apart
(13.9 times), out to the shared lookup in the request table and back, and LVT
closes it by the least of all the groups (+5.2 ps).

Threshold voltage is what turns the depth into a miss. Release 1.4 has no SLVT
cell and is 18.2% LVT and 81.8% RVT (54,849 cells). SLVT is used only where
placed timing needs it (plan, Timing budget), and at 900 MHz none was needed.
Its group worst paths hold 2 to 16 RVT cells each. Replacing only those RVT cells by LVT buys 37 to 169 ps a path, more than the
miss on every group's worst path, and making every cell of a path SLVT buys 206
to 326 ps. On the worst path the miss of 64.2 ps is outweighed by the 168.7 ps
that LVT buys on its 15 RVT cells and by its 173 ps of buffers and RC, while its
depth alone leaves 109 ps to spare.

The miss is therefore the RVT share of deep logic, made worse by buffered
detours on the head scan paths. Vt alone can take it out on every group's worst
path, straighter wire alone only on the smallest, and the depth is not over the
period on any path.

Trial G0
--------

The flow repaired the same RTL against 1.000 ns. On its flow SPEF (so about
11 ps below its sign-off) no endpoint fails and the worst is +16.2 ps. The
block is 21.7% LVT, 69.0% RVT and 9.4% SLVT (54,754 cells). Its group worst
paths, beside release 1.4's on the same kind of extraction:

========================== ======== ======= ========== ========== ========= =========
Group                      1.4 (ps) G0 (ps) 1.4 cells  G0 cells   1.4       G0
                                            / logic    / logic    L/R/SL    L/R/SL
========================== ======== ======= ========== ========== ========= =========
u_head_scan > u_head_scan  -75.0    +36.1   23 / 16    23 / 13    8/15/0    19/2/2
u_req_table > u_head_scan  -69.6    +25.3   27 / 15    30 / 19    21/6/0    14/2/14
u_alloc > u_req_table      -68.9    +16.2   26 / 14    29 / 16    16/10/0   22/2/5
u_ret_write > u_buffer     -68.9    +59.4   25 / 14    24 / 14    16/9/0    16/3/5
u_head_scan > u_buffer     -61.1    +59.6   24 / 13    25 / 11    15/9/0    16/6/3
u_ret_write > u_ret_write  -37.4    +64.1   26 / 13    27 / 14    21/5/0    12/3/12
u_alloc > u_alloc          -28.5    +23.2   21 / 14    28 / 14    11/10/0   12/5/11
u_ret_write > u_regs       -20.7    +59.0   32 / 19    31 / 17    28/4/0    16/2/13
u_ret_write > u_head_scan  -4.8     +51.9   26 / 13    24 / 15    18/8/0    14/5/5
========================== ======== ======= ========== ========== ========= =========

``u_req_table > u_req_table``, ``u_head_scan > u_req_table``, ``u_req_table >
u_regs`` and ``u_head_scan > u_ret_write`` are not among G0's 300 worst
endpoints, which end at +74.0 ps. One input group enters G0's list:
``axi_rready`` into the R output queue's clock gate at +26.9 ps, all of its
cells LVT or SLVT.

G0 keeps the depth (11 to 19 logic cells a path) and closes by threshold
voltage and by shorter buffering. Its group worst paths hold 2 to 6 RVT cells
against 4 to 15, and 65 to 239 ps of buffers against 92 to 287. On the worst
head scan path its logic takes 710 ps against 810 ps in release 1.4, and its
buffers 120 ps against 165 (both on the flow's SPEF). The traced paths in G0 are the chunk count to the command stage
at +16.2 ps (the block's worst, 29 cells in 132 um for 3.2 um between its
registers), the free-chunk map at +39.7 ps, the credit at +23.2 ps, the SRAM
read at +308.4 ps and release 1.3's worst path at +303.7 ps.

Fault cases
-----------

``make path-study-fault`` gives the report script the release's TSV with one
line short of its last field, with the first pin of a path renamed to a cell
that the DEF lacks, and an empty TSV, and the timer script a SPEF that does not
exist. Each was refused::

    FAIL path-study-report: build/study15/fault/short_line.tsv:11: 15 fields, expected 16
    FAIL path-study-report: instance no_such_cell of path pin no_such_cell/QN is not in the DEF's COMPONENTS
    FAIL path-study-report: build/study15/fault/empty.tsv is empty
    FAIL path-study: no file at build/study15/fault/missing.spef

Not checked
-----------

The SRAM arcs come from the macro's typical-only view and are estimates. The
wire's capacitance is part of the cell delays, so the RC column is the wire's
own delay only, and the layout was not timed without its parasitics. Each swap
was timed on one path at a time, so its effect on the other paths through the
same cells, on hold, on leakage and on the SLVT limit of 28% was not checked,
and the all-SLVT column is a bound rather than a repair. Hold, the TT and FF
corners and the shift mode were not timed. G0 was timed on its flow's SPEF
only. The difference between the two extractions of release 1.4 and the 354
endpoints between the two endpoint counts have not been traced, and the
sessions' memory was not measured.
