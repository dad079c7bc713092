First placement of the full design
==================================

The first run from synthesis to detailed placement used timing-driven global
placement with its own buffering and sizing, and let timing repair choose
SLVT. It met setup with room and placed 62,839 cells, against the 42,537 of
synthesis.

================================= =========
Figure                            Value
================================= =========
cells at synthesis                42,537
cells at global placement         62,808
cells at detailed placement       62,839
WNS / TNS at SS                   +76.3 / 0 ps
SLVT share                        15.0%
================================= =========

Most of the growth came from global placement itself, which added 20,648
buffers and inverters named ``rebuffer*`` and grew the cell area by 26.6%
(``GPL-1013``). At that point the scan enable, with 9,362 loads, and the scan
chains were not yet connected, so the buffering was planned for a netlist that
the next two stages change. Timing was far from the target, so the repair
could afford the SLVT swaps of timing repair.

The next runs leave buffering to the stage after stitching and keep SLVT out
until LVT and RVT have been tried (``003-buffering.rst``).
