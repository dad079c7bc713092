Buffering after stitching, SLVT after LVT and RVT
=================================================

Global placement now only moves cells (``-keep_resize_below_overflow 0``),
and repair works on the stitched netlist. Timing repair first runs with SLVT
barred, and only a miss left after it would free SLVT for a second pass.

============================================= ========= ========= ======= ======
Run                                           Cells     WNS (ps)  SLVT    Area
============================================= ========= ========= ======= ======
global placement buffers, SLVT free (run 2)   62,839    +76.3     15.0%   not kept
placement only moves, SLVT free               58,020    +73.6     18.3%   8,563
placement only moves, SLVT after LVT and RVT  59,946    +39.2     0.0%    8,776
same, no slew margin in design-rule repair    58,433    +22.1     0.0%    8,726
============================================= ========= ========= ======= ======

The third row is the flow's setting. Setup is met without any SLVT, so the
share stays at 0% against the limit of 28%, and the design has 2,900 fewer
cells than in run 2. Dropping the 10% slew margin saved 1,500 cells but
leaves nothing for routed wires, so the margin stays.

Design-rule repair inserts about 10,900 buffers in 6,600 nets for 7,000 slew
violations at 80 ps. Traced back to their drivers, the largest groups are the
read path of ``u_buffer`` (1,400), top-level cells (1,000), the shared write
data register of ``u_ret_write`` that feeds all eight macros (900), the scan
enable (680) and the queue map of ``u_regs`` (650). These follow from the
architecture and the floorplan rather than from a setting.
