Static drop with the write data toggling every cycle
====================================================

Design review J2 found that the worst static drop of run 61's wide layout,
beside the macro channels, is drawn mostly by the write-data trees, and
estimated by a linear scaling that data flipping every bit each cycle would
put it near 3.4%. This record runs that case. ``scripts/ir_activity.tcl``
computes the static drop of a final layout in OpenROAD, with power from
OpenSTA and the grid solved by PDNSim, and with every net of the write-data
trees at a given activity. At the workload's 0.445 toggles a cycle it gives
run 61's sign-off drop within 0.04 mV, at the sign-off's two points. With
every bit flipping each cycle the drop at the same points is 3.71% on VDD and
3.54% on VSS, over the specification's 2% limit. Release 1.5 reads 2.01% on
VDD in that case, and the final wide layout 2.20%.

Analysis
--------

The script reads a layout and sets the activities as follows.

================== ===========================================================
Item               Setting
================== ===========================================================
layout             the kit's technology, cell and macro LEFs, the final DEF
                   and the SPEF of the layout
libraries          the TT Liberty files of LVT, RVT and SLVT and the macro's
                   view, from ``build/kit``
constraints        the 1 GHz functional constraints with
                   ``SIGNOFF_CORNER=TT``, clocks propagated
write-data trees   every net reached from the outputs of the
                   ``u_ret_write.write_data`` registers through buffers and
                   inverters, with all of its pins at the data activity
other nets         0.11 toggles per cycle of ``clk`` on every pin, clock nets
                   at the clock's own activity
macros             their Liberty power at these activities and the
                   specification's fixed 3.0 mW each
cut resistance     the platform's ``setRC.tcl`` (17.2 ohm on V1 to V3, 11.8 on
                   V4 and V5, 8.2 on V6 and V7, 6.3 on V8)
layer resistance   ``setRC.tcl``'s ohm per um times the layer's width, so
                   1.27 ohm per square on M1 and 0.40 on M7, and M7's value on
                   M8 and M9, for which the kit gives none
sources            the block's supply pins, which are the M9 straps of each
                   net, at 0.70 V on VDD and 0 V on VSS
================== ===========================================================

The timer's global activity overrides every activity set on a pin. In a
first session with ``set_power_activity -global`` the trees drew 2.04 mW at
both data activities and the drop did not move. The script therefore sets the
global value pin by pin on every net outside the trees, and it checks that the
timer reads the data activity on a tree pin before computing power.

The supply is held along the whole length of each M9 strap, as the plan's
Power grid section takes it. On run 61 at 0.445 the cells below y = 20 um and
above y = 140 um drop 0.14 and 0.15 mV on average. Fed from its ends alone, a
strap would lose about 110 mV along its length (plan, Power grid).

============== ========= ===================== ====== ========= ============
Layout         Registers Buffers and inverters Nets   ``wd_in`` Other loads
============== ========= ===================== ====== ========= ============
run 61         256       3,207                 3,463  2,048     512
release 1.5    256       2,623                 2,879  2,048     512
final wide     256       3,197                 3,453  2,048     512
============== ========= ===================== ====== ========= ============

The other loads are the 256 scan inputs of the next flip-flops and the D
inputs of the 256 ``u_buffer.history_one`` registers. They take the data
activity on their pins, since they sit on tree nets. Run 61's 3,207 buffers
and inverters are the review's 3,207 cells.

The global activity of 0.11 was chosen to bring the standard cells near the
workload's power with the trees at 0.445:

============== ============ ============ ========= ========= ============
Layout         Cells, 0.445 Workload     Trees,    Trees,    Cells, 1.0
               (mW)         (mW)         0.445     1.0       (mW)
                                         (mW)      (mW)
============== ============ ============ ========= ========= ============
run 61         18.02        19.35        5.89      13.20     25.35
release 1.5    17.18        18.34        5.52      12.36     24.05
final wide     17.29        not compared 5.20      11.65     23.76
============== ============ ============ ========= ========= ============

Run 61 and release 1.5 stand 7% and 6% under the workload. The review gives
run 61's trees 5.65 mW, 0.24 mW less than here. The SPEF read here for run 61
and release 1.5 is the router's own extraction, which carries more
capacitance than the sign-off's (design review J1). The final wide layout's SPEF is OpenROAD's extraction. The macros draw
26.24 mW in every run against about 30.1 mW in the workload, and their
current reaches the M9 pins through their own stacks.

Results
-------

Each line is the worst point of a net over every cell power pin, in the
``RESULT`` lines of ``ir_activity.log``.

=========== ==== ======== ====== ====== ============== ================ ==============
Layout      Net  Data     Drop   Drop   Place (um)     Cell             Sign-off
                 activity (mV)   (%)
=========== ==== ======== ====== ====== ============== ================ ==============
run 61      VDD  0.445    11.54  1.65   (152.8, 113.7) load_slew138216  1.65% at
                                                                        (152.8, 113.7)
run 61      VSS  0.445    11.25  1.61   (81.0, 117.2)  load_slew104575  1.61% at
                                                                        (81.0, 117.2)
run 61      VDD  0.54     14.01  2.00   (152.8, 113.7) load_slew138216
run 61      VSS  0.54     13.56  1.94   (81.0, 117.2)  load_slew104575
run 61      VDD  1.0      25.94  3.71   (152.8, 113.7) load_slew138216
run 61      VSS  1.0      24.76  3.54   (81.0, 117.2)  load_slew104575
release 1.5 VDD  0.445    6.34   0.91   (103.5, 191.4) load_slew109052  0.99%
release 1.5 VSS  0.445    3.34   0.48   (98.7, 143.1)  load_slew109084  0.55%
release 1.5 VDD  1.0      14.08  2.01   (103.5, 191.4) load_slew109052
release 1.5 VSS  1.0      7.44   1.06   (140.4, 40.5)  load_slew108433
final wide  VDD  0.445    6.99   1.00   (81.9, 117.5)  load_slew112516  not compared
final wide  VSS  0.445    6.63   0.95   (151.7, 113.4) load_slew111698  not compared
final wide  VDD  1.0      15.43  2.20   (81.9, 117.5)  load_slew112516
final wide  VSS  1.0      14.89  2.13   (151.7, 113.4) load_slew111698
=========== ==== ======== ====== ====== ============== ================ ==============

On run 61 the analysis meets the sign-off at both points. The sign-off reads
11.58 mV on VDD, 0.04 mV above this analysis, and 1.61% on VSS to the
hundredth. Release 1.5 reads 0.08 and 0.07 points under its sign-off. Its
sign-off's worst places were not compared. Every worst point in the table is
a slew repair buffer of the write-data trees.

With the other nets at 0.05 instead of 0.11 (standard cells 13.05 mW at
0.445), run 61 gave the same VDD drops, 11.54 and 25.94 mV, and 11.03 and
24.54 mV on VSS. Run 61's VDD drop is linear in the data activity, 26.0 mV per
toggle a cycle between 0.445 and 0.54 and 25.9 mV between 0.54 and 1.0, and
the line passes within 0.1 mV of zero at no activity. The current at both
points is therefore the trees' current almost alone, so the drop follows the
data and not the rest of the block.

Worst-case data
---------------

The limit is 14 mV. With every bit flipping each cycle, run 61 exceeds it by
11.9 mV on VDD and 10.8 mV on VSS, and the review's 3.4% estimate was low by
0.3 points. Run 61 reaches the limit at 0.54 toggles a cycle on VDD (run) and
at about 0.56 on VSS (interpolated). The final wide layout exceeds the limit
by 1.4 mV on VDD and 0.9 mV on VSS, and reaches it at about 0.91 and 0.94
toggles a cycle (interpolated from its two runs, not run). Release 1.5 exceeds
it on VDD by 0.08 mV and keeps 6.6 mV on VSS.

Commands
--------

The Makefile did not include ``ir.mk`` yet, so it was given to make as a
second file. Every session ran on core 7 with one thread and took about 7
minutes for two activities::

    make -f Makefile -f ir.mk ir-activity OUTLINE=wide CPUS=7 \
      IR_DEF=build/frozen-wide61/rrob.def IR_SPEF=build/frozen-wide61/rrob.spef \
      IR_DATA_ACTIVITY="0.445 1.0" IR_OUT=build/ir16/wide61

and the same with ``build/frozen-1.5`` (``OUTLINE=tall``) and with
``build/frozen-wide-final`` (sha256 of the DEF 6310b165). The session at 0.54
ran through the same target, and the one with the other nets at 0.05 ran the
script directly on the same inputs. Both were made before the script's last
two changes, which turn a command's error and a voltage line that does not
parse into FAIL lines. The sessions at 0.445 and 1.0 were made again with the
final script and gave the same lines. The logs and cell voltages are in
``build/ir16``. No stage of the flow was run, so the record has no row in the
runs table.

``make ir-activity-fault`` runs the script once without its SPEF and once on a
copy of the DEF without the VDD and VSS pins and their M9 stripes
(``tests/cases/ir_strap_fault.py``). Both were refused::

    FAIL ir-activity: no file at build/ir16/wide61/fault/absent.spef
    ir-activity-fault: the bad input is refused
    ir_strap_fault: dropped the VDD and VSS pins and 42 M9 stripes
    FAIL ir-activity: VDD has no M9 strap among its pins
    ir-activity-fault: the bad input is refused

Not done
--------

* The sign-off's own analysis was not run with other activities, and the
  figures are this script's. Outside the trees every net has one activity,
  not the workload's activity of each net.
* No sign-off figures of the final wide layout were compared.
* The script's FAIL on a grid analysis that reports no drop was not exercised
  by a fault case.
* The dynamic drop was not analysed.
