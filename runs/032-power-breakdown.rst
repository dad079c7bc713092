Power and cell breakdown of release 1.3
=======================================

Release 1.3 (commit 58469f5) draws 61.79 mW on the sign-off's workload at TT
(run 33). Its eight ``fakeram7_64x256`` macros take 44.71 mW of that, and the
flow adds 29,154 of its 64,085 cells. Release 1.4 is to lower power and area
from this base, and each of its levers takes its expected gain from the tables
below. Every figure is of run 33's final layout. The tables were read from its
sign-off output (power of each instance, activity, Liberty view of the macro
and report) and its flow output (netlists, databases and stage reports). No
stage of the flow was run for it, so the record has no row in the runs table.

Each table is printed by a generator, run from the repository root:

========================== ===================================================
Table                      Command
========================== ===================================================
power by unit and group    ``python3 scripts/power_breakdown.py units``
macros by pin class        ``python3 scripts/power_breakdown.py macros``
cells that the flow adds   ``python3 scripts/power_breakdown.py added``
buffer trees               ``python3 scripts/power_breakdown.py trees``
hold cells by endpoint     ``python3 scripts/power_breakdown.py hold``
hold from tree to route    ``python3 scripts/hold_correlation.py``
========================== ===================================================

The inputs default to ``build/base-1.3-signoff``, ``build/base-1.3-flow`` and
the sessions' output in ``build/breakdown14/hold``. ``added``, ``hold`` and
``hold_correlation.py`` need the sessions of ``scripts/hold_correlation.tcl``,
below. Each generator stops with ``FAIL`` where its sums do not meet the
sign-off's figures. With the macros' fixed power set to 2.5 mW in a copy of
the limits, ``units`` and ``macros`` both failed::

    FAIL power-breakdown: the groups differ from the sign-off's figures by up to 4.0000 mW
    FAIL power-breakdown: the pin classes give 40.713 mW, the sign-off 44.713 mW

Power by unit and group
-----------------------

The sign-off's instances table gives each instance's internal, switching and
leakage power. Its sum is 37.79 mW, and the specification's limits add 3.0 mW
to each macro, which gives 61.79 mW. Each instance was put in one group:

============= ================================================================
Group         Instances
============= ================================================================
macro         the eight ``fakeram7_64x256`` instances, with their fixed 3.0 mW
clock         every cell all of whose outputs carry a clock, traced from
              ``clk`` and ``reg_clk`` through buffers, inverters and the
              ``CLK`` pins of clock gates (the tree's 766 buffers, the
              macros' 16 clock and branch buffers and the units' 125 clock
              gates)
sequential    the cells that have a flip-flop or latch in Liberty
combinational every other cell
============= ================================================================

The kit's clock gates model their latch as a state table, so the 26 spare
clock gates, whose clock is tied low, count as combinational, as the sign-off
counts them. The rows follow the instance names. A unit's cells start with its
name, the top level's are ``_N_``, and the flow's own cells have names by
kind. The groups meet the sign-off's figures to 0.00001 mW.

=============================== ====== ===== ========== ============= ===== ===== =========
Unit or kind                    Cells  Macro Sequential Combinational Clock Total Share (%)
=============================== ====== ===== ========== ============= ===== ===== =========
``u_alloc``                     2,786  0     0.517      0.046         0     0.563 0.9
``u_req_table``                 6,738  0     0.201      0.047         0.037 0.286 0.5
``u_ret_write``                 4,699  0     1.09       0.056         0.012 1.16  1.9
``u_head_scan``                 5,500  0     0.285      0.246         0.013 0.544 0.9
``u_buffer``                    5,747  44.71 2.16       0.801         0.011 47.69 77.2
``u_regs``                      4,614  0     0.143      0.009         0.003 0.155 0.3
reset synchronizers             13     0     0.005      0.000         0     0.005 0.0
top level                       4,834  0     0          0.264         0     0.264 0.4
timing repair                   8,960  0     0          3.16          0     3.16  5.1
slew repair                     8,846  0     0          3.62          0     3.62  5.9
hold repair                     6,317  0     0          1.01          0     1.01  1.6
logic remapped by timing repair 718    0     0          0.070         0     0.070 0.1
port buffers                    714    0     0          0.332         0     0.332 0.5
clock tree                      782    0     0          0             2.83  2.83  4.6
spare cells                     988    0     0.114      0.001         0     0.115 0.2
taps                            1,829  0     0          0             0     0     0.0
------------------------------- ------ ----- ---------- ------------- ----- ----- ---------
total                           64,085 44.71 4.52       9.66          2.90  61.79 100.0
sign-off figures                       44.71 4.52       9.66          2.90  61.79
=============================== ====== ===== ========== ============= ===== ===== =========

Power is in mW. Outside the macros the design draws 17.08 mW. The flow's
repair cells (timing, slew, hold and remapped logic) draw 7.86 mW of it,
more than the 5.95 mW of the synthesized registers and logic together. Of the
1.06 mW of leakage the macros draw 1.03 mW, so the choice of threshold
voltage moves no power at TT.

Macros by pin class
-------------------

``macro0.lib``, the view that the sign-off read, charges the clock pin
1.345 pJ on every rise and on every fall, with no condition on ``ce_in``.
``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` are charged 0.013 pJ a
transition (``wd_in`` under both states of ``we_in``), and ``rd_out`` has no
internal power. The table takes each pin's annotated toggle rate, and the
bus pins are read bit by bit from the netlist's concatenations.

==================== =========== ================= ======== ==================
Pin class            Energy (pJ) Toggles/s a macro Sign-off Liberty, every pin
==================== =========== ================= ======== ==================
fixed (limits)                                     24.00    24.00
``clk`` internal     1.345       1.8e+09           19.37    19.37
``ce_in`` internal   0.013       2.98e+08          0.031    0.031
``we_in`` internal   0.013       1.79e+08          0.019    0.019
``addr_in`` internal 0.013       5.45e+08          0        0.057
``wd_in`` internal   0.013       1.05e+11          0        10.91
``rd_out`` internal  none        1.23e+10          0        0
``rd_out`` switching                               0.262    0.262
leakage                                            1.03     1.03
-------------------- ----------- ----------------- -------- ------------------
total                                              44.71    55.68
==================== =========== ================= ======== ==================

Power is in mW for the eight macros together. The internal power of every
macro in the instances table equals ``clk``, ``ce_in`` and ``we_in`` at their
energies to 0.0001 uW, so the sign-off's timer charges the scalar pins and
leaves the two input buses out. The view's own energies would add 10.97 mW on
``wd_in`` and ``addr_in`` (last column), most of it because every bank's
``wd_in`` follows the one write-data register whether or not the bank is
written. The switching of ``rd_out``, recomputed from the sign-off's TT
parasitics and its loads' pin capacitance at 0.7 V, is the table's 0.262 mW.
The three sums agree::

    macro total by pin class 44.7128 mW, instances table with the fixed power 44.7128 mW,
      sign-off figure 44.7128 mW

Every macro's clock toggles twice a cycle at 900.09 MHz and draws 2.42 mW.
``ce_in`` is registered, so its share of time high is the share of cycles in
which the bank is accessed.

==== ========= =========== ======= ======= ===== ====== ============ ========
Bank clk/cycle ce_in/cycle ce_in % we_in % mW    clk mW clk gated mW gated mW
==== ========= =========== ======= ======= ===== ====== ============ ========
0    2.000     0.358       24.9    12.8    5.61  2.42   0.603        3.79
1    2.000     0.302       19.5    10.0    5.57  2.42   0.473        3.62
2    2.000     0.360       24.6    12.7    5.58  2.42   0.596        3.75
3    2.000     0.306       19.7    10.2    5.62  2.42   0.478        3.68
4    2.000     0.356       24.3    12.5    5.61  2.42   0.588        3.78
5    2.000     0.305       20.0    10.3    5.57  2.42   0.485        3.63
6    2.000     0.351       24.2    12.5    5.56  2.42   0.586        3.73
7    2.000     0.307       19.5    10.0    5.59  2.42   0.471        3.64
---- --------- ----------- ------- ------- ----- ------ ------------ --------
all                        22.1    11.4    44.71 19.37  4.28         29.62
==== ========= =========== ======= ======= ===== ====== ============ ========

With each bank's clock running only in the cycles in which the bank is
accessed, the macros would draw 29.62 mW instead of 44.71 mW, 15.09 mW less.
This estimate rests entirely on the fakeram view, which charges its clock pin
in every cycle. A compiled SRAM whose view charges the clock mainly in
accessed cycles would gain much less from the same gates. The macros' 16
clock and branch buffers draw 0.170 mW, and the design's 125 clock gates draw
0.61 uW each on average.

Cells that the flow adds
------------------------

The stage of each cell was found by comparing the stages' netlists and
databases by instance name: the detailed placement's netlist
(``place/rrob.v``), the cell lists of ``cts/rrob.odb`` and
``route/1_global.odb`` that the hold sessions wrote, and the final netlist.
The first column holds everything up to detailed placement, which is the taps
of the floorplan, the spares stage's cells, and the port buffers and repairs
of detailed placement. Detailed routing adds no cell
(the stage reports count 60,595 cells before and after it). Areas are the
LEF sizes, and power is that of the first table.

=============================== ========= ========== ============ ============= ====== ========== ==========
Kind                            Placement Clock tree Global route Routed repair Final  Area (um2) Power (mW)
=============================== ========= ========== ============ ============= ====== ========== ==========
timing repair                   7,773     0          1,187        0             8,960  746.1      3.16
slew repair                     8,804     35         7            0             8,846  945.0      3.62
hold repair                     0         3,435      1,339        1,543         6,317  515.1      1.01
logic remapped by timing repair 336       288        94           0             718    74.6       0.070
port buffers                    714       0          0            0             714    57.5       0.332
clock tree                      0         782        0            0             782    143.6      2.83
spare cells                     988       0          0            0             988    127.4      0.115
taps                            1,829     0          0            0             1,829  53.3       0
------------------------------- --------- ---------- ------------ ------------- ------ ---------- ----------
total                           20,444    4,540      2,627        1,543         29,154 2,662.6    11.13
synthesized registers                                                           8,213  3,126.3    4.41
synthesized logic                                                               26,710 2,672.4    1.54
=============================== ========= ========== ============ ============= ====== ========== ==========

The standard cells cover 8,461.3 um2, which less the taps is run 33's 8,408
um2. The flow's cells are 31.0% of the area without taps. Counted at the end
of each stage, the kinds show what later stages take out:

=============================== ========= ========== ============ =============
Kind                            Placement Clock tree Global route Routed repair
=============================== ========= ========== ============ =============
timing repair                   8,166     8,097      8,960        8,960
slew repair                     9,074     9,058      8,846        8,846
hold repair                     0         3,435      4,774        6,317
logic remapped by timing repair 435       679        718          718
port buffers                    714       714        714          714
clock tree                      0         782        782          782
spare cells                     988       988        988          988
taps                            1,829     1,829      1,829        1,829
=============================== ========= ========== ============ =============

The global route's timing repair took out 324 timing repair cells and 219
slew repair cells of the earlier stages while it added its 1,187. Without taps and tie
cells, the counts equal the ``(added)`` line of the stage reports at every
stage (19,273, 23,649, 25,678 and 27,221).

Buffer trees
------------

Each slew and timing repair cell was followed back through buffers and
inverters, the flow's or synthesis', to the cell or port that drives its tree.
Roots are grouped by register name without bit and entry indices. The
leaves are the pins at the end of the trees, macro bus pins included.

=========================================== ===== ======== ======= ===== ====== ======== ======= ========================================
Root                                        Roots Root um2 Root mW Slew  Timing Tree um2 Tree mW Main leaves
=========================================== ===== ======== ======= ===== ====== ======== ======= ========================================
``u_ret_write.write_data[#]``               256   94.4     0.413   1,982 2,323  447.2    4.47    macro wd_in 2,048, data (D) 256 of 2,560
``u_buffer.data_beat[#]``                   234   88.3     0.410   316   204    50.8     0.428   data (D) 936, logic 466 of 1,636
``u_buffer.u_r_queue.out_data[#]``          146   54.2     0.257   220   129    40.5     0.328   output port 146, scan-in (SI) 146 of 292
``u_ret_write.return_slot[#]``              9     3.7      0.023   85    180    22.3     0.184   logic 1,310, scan-in (SI) 9 of 1,319
``u_buffer.read_stage_select[#]``           9     3.4      0.013   160   107    26.1     0.107   logic 2,480, scan-in (SI) 9 of 2,489
``_10693_``                                 1     0.1      0.000   39    65     9.9      0.071   logic 881 of 881
``u_req_table.command_tag[#]``              8     3.0      0.009   116   79     20.0     0.038   logic 1,086, data (D) 16 of 1,110
``u_req_table.u_command_queue.out_data[#]`` 34    12.8     0.048   45    37     11.0     0.031   output port 34, scan-in (SI) 34 of 68
``u_head_scan.grant_lookup_slot[#]``        9     3.4      0.017   16    29     3.6      0.030   logic 75, scan-in (SI) 9 of 84
``u_alloc.lookup_size[#]``                  4     1.8      0.007   86    62     15.3     0.030   logic 1,602, scan-in (SI) 4 of 1,606
other registers                             3,313                  2,777 2,174  399.3    0.223
other logic                                 2,047                  2,365 2,782  469.7    0.787
other ports                                 54                     639   789    175.5    0.048
------------------------------------------- ----- -------- ------- ----- ------ -------- ------- ----------------------------------------
all                                         6,124                  8,846 8,960  1,691.0  6.78
=========================================== ===== ======== ======= ===== ====== ======== ======= ========================================

The write-data register stands in the data channel and drives each bit into
the ``wd_in`` pins of all eight macros, which face the channel from two
columns 193.2 um tall. Its trees hold 4,305 repair cells, 447.2 um2 and 4.47
mW, two thirds of the power of every slew and timing repair cell in the
design and over ten times the register's own 0.413 mW. ``_10693_`` is a top
level AO331 of ``u_req_table.u_command_queue.out_valid``, ``stored[1]`` and
``u_req_table.command_valid`` that fans out to 881 logic pins of the request
table. The other trees are small and spread over 5,414 roots.

Hold cells by endpoint
----------------------

Each hold cell was followed forward through buffers and inverters to the pins
that it pads, and counted by the most common kind among them (254 cells pad
more than one kind). The stage is the one in which the cell first appears, as
in the table of added cells.

======================= ========== ============ ============= ===== ==========
Endpoint                Clock tree Global route Routed repair Total Power (mW)
======================= ========== ============ ============= ===== ==========
scan-in (SI)            2,055      936          1,339         4,330 0.248
data (D)                948        191          162           1,301 0.446
macro wd_in             336        170          27            533   0.296
other: logic            33         29           3             65    0.005
macro addr_in           46         4            10            60    0.007
other: scan enable (SE) 1          9            0             10    0.000
macro ce_in             8          0            1             9     0.003
macro we_in             8          0            1             9     0.002
----------------------- ---------- ------------ ------------- ----- ----------
total                   3,435      1,339        1,543         6,317 1.01
======================= ========== ============ ============= ===== ==========

======================= =========== =============== =============== =============== ============ ========== =====
Endpoint                ``u_alloc`` ``u_req_table`` ``u_ret_write`` ``u_head_scan`` ``u_buffer`` ``u_regs`` other
======================= =========== =============== =============== =============== ============ ========== =====
scan-in (SI)            98          741             505             383             2,121        449        33
data (D)                8           46              1,110           1               133          3          0
macro wd_in             0           0               0               0               533          0          0
other: logic            34          7               0               0               23           0          1
macro addr_in           0           0               0               0               60           0          0
other: scan enable (SE) 6           0               1               0               0            3          0
macro ce_in             0           0               0               0               9            0          0
macro we_in             0           0               0               0               9            0          0
======================= =========== =============== =============== =============== ============ ========== =====

Scan hops between neighbouring registers take 69% of the hold cells and 87%
of those that the routed repair added. The data pins padded are mostly the
return-data registers of ``u_ret_write``, and the macro pins need 611 cells
for the view's 50 ps hold time. Every hold cell is a BUFx2 or BUFx4 (4,444 and
1,873), because the flow's dont-use list bars the kit's delay cells.

Hold from placement to routing
------------------------------

``scripts/hold_correlation.tcl`` opens a database of run 33 with the flow's
own procs (``open_stage`` with the SS and FF corners, then
``read_tree_constraints``), so each is timed as the stage that wrote it timed
it, and writes the hold slack at FF of the worst path to every endpoint and the
database's cells. It ran in the router's shell through ``REPORT_RUN`` of the
tool layer, pinned to core 14 on one thread, once for each database::

    make CPUS=14 THREADS=1 --eval 'hold-correlation: ; $(REPORT_RUN) scripts/hold_correlation.tcl' \
      hold-correlation INPUT_DB=build/base-1.3-flow/cts/rrob.odb PARASITICS=placement \
      REPORT=build/breakdown14/hold/cts.tsv CELLS=build/breakdown14/hold/cts.cells \
      RESULTS_DIR=$PWD/build/breakdown14/hold

The procs, timing settings and constraints that the sessions read are those
of release 1.3, and the Liberty files in ``build/kit`` match run
33's checksums (``kit.sha256``). The other sessions took
``route/1_global.odb`` with ``PARASITICS=global_routing``,
``route/rrob.odb`` with ``route/rrob.spef`` (the routed layout before the
routed repair) and ``final/rrob.odb`` with ``final/rrob.spef``. Each took under
10 s. Their worst hold at FF equals the stage reports' within rounding (9.95,
8.32 and 11.58 ps against 10.0, 8.3 and 11.6), except the global route's, 8.16
against 8.0 ps. All four time the same 27,491 endpoints. A session given a
missing SPEF stopped::

    FAIL hold-correlation: no SPEF at build/breakdown14/hold/missing.spef

The figures are routed minus placed slack in ps over the 8,572 endpoints whose
placed slack is under 30 ps. A point is the difference that the given share
of endpoints falls to or below. "Not padded" leaves out the endpoints behind a
hold cell that a stage after the tree added, whose difference includes that
repair. The last column is the least routed slack among the endpoints.

============== ========== ===== ===== ====== ===== ===== ====== ===========
Layout         Endpoints  Count Mean  0.1 %  1 %   5 %   Worst  Least slack
============== ========== ===== ===== ====== ===== ===== ====== ===========
global route   all        8,572 +2.80 -8.21  -4.23 -2.36 -10.57 +8.16
global route   not padded 7,170 +1.22 -8.28  -4.50 -2.58 -10.57 +8.16
detailed route all        8,572 +3.43 -9.89  -4.32 -1.91 -13.97 +8.32
detailed route not padded 7,170 +1.69 -10.22 -4.54 -2.17 -13.97 +8.32
final          all        8,572 +5.94 -5.42  -3.01 -1.17 -8.03  +11.58
final          not padded 5,627 +2.30 -6.07  -3.34 -1.59 -8.03  +11.58
============== ========== ===== ===== ====== ===== ===== ====== ===========

By kind, on the detailed route before the routed repair, not padded:

============ ===== ===== ====== ====== ====== ====== ===========
Endpoint     Count Mean  0.1 %  1 %    5 %    Worst  Least slack
============ ===== ===== ====== ====== ====== ====== ===========
scan-in (SI) 5,850 +1.52 -6.44  -3.72  -2.07  -8.04  +8.32
data (D)     1,152 +2.69 -8.58  -4.57  -1.65  -9.77  +10.83
macro        158   +0.57 -13.97 -13.30 -10.22 -13.97 +9.32
other        2     +8.01 +7.81  +7.81  +7.81  +7.81  +37.72
port         8     +6.78 -2.73  -2.73  -2.73  -2.73  +25.23
============ ===== ===== ====== ====== ====== ====== ===========

The largest losses fall on endpoints with most placed slack. The worst, at
``u_buffer.g_bank[5].u_sram.u_ram/wd_in[146]``, goes from +27.97 ps placed to
+14.00 ps routed, and the worst scan hop,
``u_req_table.u_command_queue.out_data[28]$_SDFF_PP0_/SI``, from +29.20 to
+21.16 ps. Over the 1,707 endpoints under 15 ps (``python3
scripts/hold_correlation.py --bound 15``) the detailed route, not padded,
loses at most 5.02 ps, with its 0.1 % point at -3.77 ps. From the tree's
+9.95 ps the least slack fell to +8.32 ps on the routed layout, with the
global route's round at 5 ps in between.

What the tables imply for release 1.4
-------------------------------------

Every gain below is an expectation drawn from run 33's tables, and none was
laid out or signed off.

- Macro clock gating per bank. Gating each bank's clock with its ``ce_in``
  is expected to save 15.09 mW of the macros' 44.71 mW on the fakeram view,
  taking the workload from 61.79 to about 46.7 mW (24%). Gates ahead of the
  macros' clock and branch buffers would also save about 0.13 mW of their
  0.170 mW, and eight gates the size of the design's own would cost a few uW.
  The gain is only as real as the view's flat clock charge. The 10.97 mW that
  the view defines on ``wd_in`` and ``addr_in`` is outside the sign-off's
  figure today, and it would appear at once if the timer began to charge bus
  pins.
- Hold margins and the kit's hold cells. Hold cells are 6,317 cells, 515.1 um2
  (6.1% of the standard-cell area) and 1.01 mW, and the routed repair added a
  quarter of them, nearly all on scan hops. Endpoints under 15 ps at the tree
  lost at most 5.0 ps on routing, so a tree margin of the routed target plus
  5 ps is expected to keep them at the target without the routed round.
  Endpoints with more placed slack lost more, up to 9.8 ps on data pins and
  14.0 ps on a macro pin between 15 and 30 ps, so a routed target above 5 ps
  needs the same check at their slack too. The kit's delay cells could replace
  the BUFx2 and BUFx4 chains on scan hops, but their delay per area was not
  compared here.
- Slew repair at the source. The write-data trees are the one large target.
  A second copy of ``u_ret_write.write_data`` (94.4 um2 and 0.413 mW), one for
  the north four banks and one for the south, is expected to halve the span
  and roughly halve the trees, about 2.2 mW and 224 um2, for a net gain near
  1.8 mW and 130 um2. No other root's trees exceed 0.43 mW.
- Synthesis area settings. Synthesized logic is 2,672.4 um2 (32% of the
  standard-cell area) and 1.54 mW, and the registers 3,126.3 um2 and 4.41 mW.
  Area settings act on the logic alone, so a 10% smaller logic is expected to
  give about 270 um2 and 0.15 mW. This is an area lever.
- Recovery on paths with slack. Timing repair cells are 8,960 cells,
  746.1 um2 and 3.16 mW, and run 33 closed with +43.5 ps of setup at SS. The
  share of them on paths with slack to spare was not measured, so 3.16 mW and
  746 um2 bound the gain.

Not done
--------

Power was read at TT on the sign-off's one workload alone, and no corner or
other test was computed. The gating estimate takes the clock gates' cost from
the design's own gates, and no gated layout was built or simulated. Why the
sign-off's timer leaves out the internal power of bus pins was not traced, and
the 10.97 mW is the view's figure, not a measured one. The hold sessions'
routed minus placed difference also holds the effect of the global route's
timing repair (1,187 cells) and resizing, which this record does not separate
from the wires. The global route session's worst hold, 8.16 ps against the
stage report's 8.0 ps, was not traced. The kit's delay cells were not tried.
