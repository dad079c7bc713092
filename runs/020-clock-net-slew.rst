Clock-net slew under both delay calculators
===========================================

The clock-net slew check now reads every clock pin at SS with the timer's
default delay calculator and with Arnoldi. On the release 1.0 layout it
failed: 49.0 ps under the default and 51.7 ps under Arnoldi, at the output of
the bank 2 SRAM clock buffer. All eight SRAM buffers (BUFx8, one 25 fF pin
each) read 49.4 to 51.7 ps under Arnoldi, and their input net
``clknet_7_2__f_clk`` read 49.2 ps. The next worst nets were the first
levels of the gated subtrees behind the R queue and command queue clock gates,
at 44.7 to 46.1 ps under Arnoldi.

Three changes to the clock tree stage were tried, each on the placed database
of release 1.0 and routed to the end in a build folder of its own (commit
a789374 with the change, eight pinned threads, about two minutes from the
tree to the repaired layout).

A. Branch of its own for each SRAM. The SRAM buffer becomes a BUFx12f, and it
   is driven by a copy of the driver of the net that feeds the nearest leaf,
   placed beside that driver and fed from the net ahead of it. The SRAM still
   sees as many stages as the registers around it, and its buffer loads no
   register branch.
B. A with the tree built to a clock slew limit of 44 ps in place of 50 (the
   sign-off constraints keep 50).
C. A with a limit of 46 ps.

============================== ========= ========= ========= =========
Figure                         1.0       A         B         C
============================== ========= ========= ========= =========
tree buffers (tree builder)    839       839       888       942
levels of the tree             10        10        11        10
latency at the tree (ps)       269-292   269-292   295-313   275-292
setup SS, global route (ps)    +19.1     +20.4     +19.2     +11.4
hold FF, global route (ps)     +9.0      +9.4      +9.5      +8.5
setup SS, final (flow, ps)     +51.7     +46.0     +45.4     +45.3
hold FF, final (flow, ps)      +7.3      +8.0      +9.0      +7.1
worst clock slew, default (ps) 49.0      44.2      42.7      46.3
worst clock slew, Arnoldi (ps) 51.7      46.0      43.9      48.4
============================== ========= ========= ========= =========

A removed the SRAM buffers from the top of the list (their outputs read about
35 ps), and left the gated subtrees at 46.0 ps. Their nets read 38 ps in the
tree stage's estimate, so their slew comes from routed wire that the estimate
on M5 does not see, and a larger driver would not remove it. B has the tree
aim at 33.9 ps at the registers, which splits those nets: the worst pin is
43.9 ps under Arnoldi, on the gated subtree behind ``u_buffer.u_r_queue``.
It costs one more level. C kept ten levels but built a different tree whose
command queue subtree read 48.4 ps, so the limit does not act smoothly, and
it was not taken.

B was taken. The sign-off's timing, electrical and power groups on it
(``--only timing,electrical,power``, 16 minutes on six threads) passed, with
these figures against release 1.0 (run 18).

============================== ================ ================
Figure                         run 18           B
============================== ================ ================
setup, func SS                 +53.3 ps         +64.6 ps
hold, func SS / FF             +31.8 / +9.9 ps  +30.2 / +11.0 ps
clock skew                     37.0 ps          33.7 ps
port skew                      22.5 ps          19.0 ps
clock latency at SS            274.4 ps         298.0 ps
clock buffers (whole network)  855              911
clock power                    2.90 mW          2.85 mW
total power                    61.81 mW         61.80 mW
clock trunk on M5 to M7        97.0%            96.6%
============================== ================ ================

The cost is 56 clock buffers (48 in the tree, 8 branch drivers) and 24 ps of
insertion delay, which the output ports' budgets absorb. Clock power fell by
0.05 mW, because the SRAM clock edges are sharper. The figures for A and C are
the flow's own, not the sign-off's.
