Hold cells of the 1 GHz layouts
===============================

Release 1.5 holds 3,129 hold cells, against 1,814 in release 1.4 and 1,476 in
trial G3 of record 037. This record traces the rise to the stage that adds the
cells, the endpoints that they pad and what moved those endpoints. The cells
doubled between trials G3 and G4, in the hold repair of the clock tree stage,
on register to register scan hops and shift paths in ``u_buffer`` and
``u_ret_write``, whose capture clock arrives about 10 ps later against the
launch clock than in G3. The flow adds a further 31% of the tree stage's cells
by timing FF with the slow corner's aging derate.

Builds and method
-----------------

Each build's stage databases and logs were read as the runs left them:

========== ================================== ==================================
Build      Folder                             Identified by
========== ================================== ==================================
1.4        ``/var/cache/rrob-rel14-build``    final netlist sha256 ccba88e2, as
                                              run 59's build of release 1.4
G0         ``/var/cache/rrob-wt/exp5-build``  1,491 hold cells, as G0 in record
                                              037
G3         ``/var/cache/rrob-wt/exp4-build``  1,476 hold cells, as G3; written
                                              by the run of ``g3.log``
G4         ``/var/cache/rrob-wt/exp3-build``  written by the run of ``g4.log``
1.5        ``/var/cache/rrob-rel15-build``    final netlist equal to
                                              ``build/frozen-1.5/rrob.v``
========== ================================== ==================================

``scripts/hold_cells.sh`` runs ``scripts/hold_cells.tcl`` in the router's
report session (``REPORT_RUN`` of ``tools/tools.mk``), on core 7 with one
thread, with the flow scripts of commit e7bbc3e and the 1 GHz flow
constraints (release 1.4: its own 900 MHz flow constraints, whose hold side is
the same). Each build gave five sessions:

* the tree stage's database (``cts/rrob.odb``) as written, at SS and FF;
* the same with every hold cell taken out, which stands for the endpoints as
  the tree stage's hold repair found them;
* the same at FF alone, with ``SIGNOFF_CORNER=FF``, so under the sign-off's
  fast-corner derates (1.05 late on cells, no aging);
* the global route's database (``route/1_global.odb``) and the final one with
  its SPEF, for the cells that each stage added.

``scripts/hold_cells.py`` follows each hold cell of the final netlist through
buffers and delay cells to the pins that it pads, and back to where its tree
starts. The sessions took 10 to 40 s each; the tables are in
``build/trace16/hold`` and ``build/trace16/hold_cells.txt``::

    REPORT_RUN="taskset -c 7 <report session> -threads 1 -exit" FLOW_DIR=... \
      scripts/hold_cells.sh build/trace16/hold r15:/var/cache/rrob-rel15-build:SDC ...
    python3 scripts/hold_cells.py --tables build/trace16/hold --kit KIT --shift g3,r15 \
      r14=... g0=... g3=... g4=... r15=...

Stages
------

=============== ======= ======= ======= ======= =======
Hold cells      1.4     G0      G3      G4      1.5
=============== ======= ======= ======= ======= =======
clock tree      1,644   1,282   1,298   2,600   2,682
global route    141     193     136     293     340
routed repair   29      16      42      81      107
final           1,814   1,491   1,476   2,974   3,129
=============== ======= ======= ======= ======= =======

Every hold cell that a stage added is still in the final netlist, so no stage
undoes another's repair. The tree stage's own log agrees (release 1.5: 44
cells inside setup repair, then 2,623 for 2,619 endpoints, worst -47.9 ps at
``u_alloc.free_map[38]``'s scan input). The doubling is at the tree stage,
from G3 to G4, and G4 to the release adds 155 cells.

With the tree stage's hold cells taken out, the endpoints under its 6 ps
margin were:

===== ======= ======= ====== ======= ========== =========== ===============
Build Under   FF only SS     Under   FF, fast   SS or FF    Worst SS / FF
      6 ps            only   0 ps    derates    fast, 5 ps  (ps)
===== ======= ======= ====== ======= ========== =========== ===============
1.4   1,584   1,309   0      703     971        842         -42.6 / -33.5
G0    1,191   881     0      619     787        718         -48.0 / -39.5
G3    1,146   845     0      615     779        703         -49.3 / -33.3
G4    2,574   2,272   0      1,303   1,638      1,452       -44.3 / -32.8
1.5   2,668   2,328   0      1,511   1,841      1,637       -46.0 / -37.8
===== ======= ======= ====== ======= ========== =========== ===============

Under 0 ps is at SS or FF with the flow's derates. FF, fast derates counts the
endpoints under 6 ps at FF under the sign-off's derates, and the next column
those under 5 ps at SS or at FF under them. The count under the margin follows
the cells (2,668 endpoints, 2,682 cells in
the release). No endpoint is under the margin at SS alone, so FF sets the
repair.

Endpoints
---------

Final hold cells by the kind of endpoint that most of their pins are, with the
tree, global route and routed shares:

================ ==================== ================== ======================
Endpoint         1.4                  G3                 1.5
================ ==================== ================== ======================
scan-in (SI)     1,186 (1,058/100/28) 840 (734/78/28)    2,133 (1,859/200/74)
data (D)         435 (418/16/1)       404 (387/16/1)     764 (700/64/0)
macro pins       162 (139/23/0)       204 (151/40/13)    206 (98/75/33)
other            31                   28                 26
================ ==================== ================== ======================

By where the padded path starts:

=========================== ====== ====== ====== ======
Group                       1.4    G3     G4     1.5
=========================== ====== ====== ====== ======
port inputs, data           285    374    314    295
port inputs, scan-in        16     16     25     23
macro pins                  162    204    186    206
registers, scan-in          1,170  824    2,118  2,110
registers, data             137    18     291    463
=========================== ====== ====== ====== ======

Port inputs and macro pins hold the same number from G3 to the release. The
rise is register to register. By unit, scan hops into ``u_buffer`` went from
339 cells in G3 to 1,346, into ``u_ret_write`` from 112 to 226 and into
``u_head_scan`` from 30 to 103; data pins in ``u_buffer`` went from 6 to 265
and in ``u_ret_write`` from 381 to 494.

Under the tree's margin before repair, by register group, with the median
capture clock arrival less the launch clock arrival (FF, with derates):

================================== ===== ===== ===== ====================
Endpoints of 256 or 1,064          G3    G4    1.5   Capture minus launch
(pre-repair, FF, under 6 ps)                         G3 / G4 / 1.5 (ps)
================================== ===== ===== ===== ====================
R output queue entries, scan-in    60    704   718   20.9 / 31.6 / 32.3
``history_two``, scan-in           56    128   133   21.2 / 28.8 / 33.7
``data_beat``, scan-in             80    113   118   12.0 / 29.5 / 31.4
``history_two`` from               0     141   255   24.7 / 33.8 / 41.9
``history_one``
``write_data`` from                3     240   226   25.2 / 38.8 / 38.1
``return_data``
================================== ===== ===== ===== ====================

The R output queue entries are ``u_buffer.u_r_queue.g_entry[*].entry_data``
(1,064 registers behind the entries' clock gates), and ``write_data`` and
``return_data`` are in ``u_ret_write``.

Causes
------

Clock skew is what moved these endpoints. For every scan hop the data path
after the launch register is a bare wire (median 0.1 ps, 0.0 ps at the 1%
point), so setup repair made none of them faster. On the hops into
``u_buffer`` the other terms of the check, clock-to-output less the
uncertainty, have a median of -37.8 ps in every build to within 0.1 ps. What
changed is the capture clock's arrival against the
launch clock, with derates, on the hops into ``u_buffer``: median 19.9 ps in
G3, 30.3 ps in G4 and 29.6 ps in the release, 90% point 30.3, 36.2 and
40.4 ps. Over all scan hops the median moved by 1.5 ps only, so the change sits
in the channel's register groups (the R output queue entries behind their
clock gates, the history and data-beat registers) and in ``u_ret_write``.

The tree stage's script was the same in G3 and G4. Their placed databases
differ, because the design review's changes (I1, I3) also changed setup repair
at placement, and G3 shares its placement with G0. The tree was therefore
built on a different placement, under the same 40 ps skew limit, within which
the tree builder may spend skew on setup. Which share of the 10 ps is placement
and which is skew spent on purpose was not separated, because no tree was
built again.

The other causes that were weighed:

* SLVT for hold. G3's setup and slew repair left 666 SLVT delay cells: 342
  in front of logic inputs, 270 on the ``scan_en`` tree, and only 45 in front
  of a register's scan or data pin. They account for a few tens of cells at
  most, not for the rise. The release has 25 delay cells outside hold repair,
  at the port buffers and in slew repair.
* Data paths made faster by setup repair. Over all endpoints the pre-repair
  data side is 22.7 ps slower at FF in the release than in G3 (no SLVT), and
  on the endpoints new under the margin it is 2.4 ps faster, against 16.6 ps
  on the clock side.
* Margins and uncertainties. They are the same in G3, G4 and the release
  (6, 5 and 6 ps, 11 ps at the macros' clock pins), so they do not explain the
  doubling. Only 79 macro pins were under the margin in the release.
* The FF corner's derate. The flow times FF with the slow corner's late
  derate of 1.09 (design review I6), which stretches the capture clock of each
  hold check. Under the sign-off's fast derates the release's count falls from
  2,668 to 1,841, and G3's from 1,146 to 779.

Whether the flow is at fault
----------------------------

The aging derate at FF is a margin that the sign-off does not take. On the
release's final layout the flow reads hold at FF 6.1 ps, the same session under
the fast derates 7.8 ps, and the sign-off 7.6 ps (record 041), so with the fast
derates the 6 ps routed margin still covers the difference. The tree margin
itself rests on measured movement (plan, Hold repair) and is not at fault.
Under the fast derates, 5 ps in place of 6 would take 204 endpoints more off
the list and 0 ps 1,066, but the routed layout moves hold by -4.3 ps at its 1%
point.

Proposed setting, ``hold_fast_derates``: 0 in ``flow/outline_tall.tcl``, 1 in
``flow/outline_wide.tcl``. With it on, ``read_constraints`` and
``read_tree_constraints`` in ``flow/load.tcl`` (lines 64 to 70 and 404 to 413)
read ``SDC_FILE`` twice, into a mode for SS with ``SIGNOFF_CORNER=SS`` and a
mode for FF with ``SIGNOFF_CORNER=FF`` (``read_sdc -mode``), and
``read_libraries`` (lines 21 to 26) defines each corner's scene with its own
mode (``define_scene -mode``), so that FF is timed with 0.95 and 1.05 and no
aging. ``macro_hold_margin`` must then set the macros' uncertainties in both
modes. The tall outline reads its constraints as now, so its layout does not
change.

Expected gain, from the release's tree database: about 830 fewer hold cells at
the tree stage (2,668 to 1,841 endpoints, one cell an endpoint as measured),
31% of that stage's cells. The release's 3,129 hold cells take 215.1 um2 and
0.329 mW of the workload at TT, so this is about 57 um2 and 0.09 mW. The tall
layout stays as it is; built with the setting, it would have had about 2,300
hold cells in place of 3,129, and the flow would read its hold at FF 1.7 ps
higher. Neither figure was built: the gain is the count of endpoints under the margin, and the
global route and routed rounds may take back some of it.

The skew on the channel's register pairs is the larger share (about 1,250
endpoints more than G3 under the margin in the groups above). It is left open
here: a tighter skew limit for the tree of the wide outline is a candidate,
but its cost in setup was not measured.

Not checked
-----------

The pre-repair state is the tree database with its hold cells taken out, not
the database before repair, since no stage writes that one; setup repair's
sizing after the tree is in it. Ten hold cells that a port drives were unhooked
by hand. The flow scripts of commit e7bbc3e timed every build, so G0 and
release 1.4 are read with the 11 ps macro uncertainty that they did not have.
The per-scene derate was not built in a flow, and the gain above is an
estimate. The skew change was measured on the estimated wires of the tree
stage only.

Each script was seen to refuse a bad input once (``build/trace16/fault``)::

    FAIL hold-cells: no database at build/trace16/fault/none.odb
    FAIL hold-cells: REPORT_RUN is not set
    FAIL hold-cells: build/trace16/fault/x.cts_strip.tsv is not an endpoint table
