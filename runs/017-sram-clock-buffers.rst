Larger SRAM clock buffers
=========================

The clock-net slew check gave 49.0 ps at SS against the 50 ps limit, at the
outputs of the eight buffers that the clock tree stage hangs in front of the
SRAM clock pins (BUFx8, each driving one 25 fF pin). To gain margin, the
buffer was changed to BUFx12f in the flow settings and the layout rebuilt from
synthesis in a build folder of its own (commit 8db1ba7 with that one change,
eight pinned threads, 3 minutes to GDS).

================================ =============== ===============
Figure                           BUFx8 (run 15)  BUFx12f
================================ =============== ===============
worst clock-net slew at SS       49.0 ps         52.7 ps
pins over 50 ps                  0               7
setup, func SS (flow)            +51.7 ps        +33.6 ps
hold, func FF (flow)             +7.3 ps         +10.2 ps
cells (flow's count)             59,533          60,246
router markers                   0               0
================================ =============== ===============

The outputs of the SRAM buffers fell to 35.0 ps and below, so the drive into
the 25 fF pin was the cause there. But the larger input pins loaded the net of
the tree that drives two of them, ``clknet_7_2__f_clk``, which already read
47.9 ps, and all seven pins of that net went over the limit (52.7 ps at the
bank 7 buffer's input). The tree also came out differently, with 18 ps less
setup slack and 713 more cells.

The change was not taken. The layout stays with BUFx8, at 49.0 ps. A real gain
needs the larger SRAM buffers together with a stronger driver, or a net of
their own, at the level of the tree above them, which was not tried.
