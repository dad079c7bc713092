Clock tree and the macro clock pins
===================================

The clock tree stage builds the trees of ``clk`` and ``reg_clk`` from their north
pins with LVT buffers, estimates the clock wires on M5 (19 ohm/um against the
platform's 51), bounds the skew at 40 ps, and then reads the SDC again so that
the port budgets count from the mean clock arrival. Setup is repaired at SS and
hold at SS and FF, with both corners loaded in one session. These runs used the
floorplan of run 8.

The eight macro clock pins are taken off the net before the tree is built and
joined to the register tree afterwards. The first version joined each pin to the
leaf net with the nearest sink. Three macros landed on one leaf, 25 um from its
sinks, and the leaf broke the 50 ps clock slew limit::

   u_buffer.g_bank[3].port_write$_SDFF_PP0_/CLK   50.00  221.38 -171.38 (VIOLATED)
   u_buffer.g_bank[3].u_sram.u_ram/clk    50.00  169.50 -119.50 (VIOLATED)

The macro then arrived last of all (381 ps), and the worst hold was into bank 7
(-82 ps at ``wd_in[236]``). Each macro now gets a buffer of its own beside its
clock pin, driven from the net ahead of the nearest leaf buffer, so that it sits
at the same depth as the registers beside it and loads no leaf. A BUFx4 there
gave 86 ps of slew, because the macro's clock pin is 25 fF (its view is in pF),
so the buffer is a BUFx8.

======================================= ============ ============ ============
Figure, after repair                    on the leaf  own BUFx4    own BUFx8
======================================= ============ ============ ============
worst clock slew at SS                  221 ps       86 ps        under 50 ps
latest clock arrival                    381 ps       349 ps       332 ps
hold buffers added                      4,120        2,735        2,429
setup WNS at SS                         +21.8 ps     +35.0 ps     +23.4 ps
hold at SS / FF                         +23.1 / +9.9 +24.3 / +9.8 +27.7 / +10.0
======================================= ============ ============ ============

The latencies are reported over both corners together, so a spread such as 138
to 332 ps mixes the fast corner's earliest arrival with the slow corner's
latest. The stage now reports skew and latency for each corner alone.

Before hold repair, the worst hold ends were the east input register, fed from
``ret_data`` with no minimum input delay (-62 ps), and scan inputs of the queue
map (-65 ps). Of 3,387 hold buffers in a later run, 1,657 were on scan inputs,
1,054 on data inputs, 418 on macro inputs and 254 on other logic. The derates
(0.95 early, 1.09 late on the capture clock at SS) make every hold check pay
about 14% of the clock path that launch and capture do not share.

Two messages of the router stopped these runs under its strict mode and are now
allowed in ``tools/pnr_stage.tcl``. The kit's RVT FF view gives XOR2 and XNOR2 a
plain A to Y arc that the SS view lacks, and the end checks take the first of
the two corners. The macro's single view is read for the fast corner from a
run-time copy under another library name, because a library name can be read
only once in a session.
