Detailed routing and the V8 cuts of the grid
============================================

The first detailed route closed its own signal wiring in four rounds (5,257
markers, then 1,246, 541, 159, 95, 5, 2 and 0), and the check at its end then
found 3,168 cut spacing markers on V8, all on the supply nets::

   Violations left: 3168 Cut Spacing on V8.
     22 at ( 16.12 10.49 ) - ( 17.30 10.57 ): pins or wires hemmed in by obstructions or supply wires

Each M8 strap is centred on a rail of its own net, and the M2 to M9 stack of that
rail puts a V8 cut in the middle of every crossing with an M9 strap. The M8 to
M9 connection of the strap grid put its own two rows of cuts 0.114 um apart,
0.057 um either side of the middle, so each row stood 17 nm from the stack's cut
where the technology LEF asks for 57. The markers came in pairs, one either side
of each stack cut.

The strap grid's cuts now stand in two rows 0.2 um apart, which leaves 0.06 um
to the stack's cut and keeps both rows inside the 0.288 um strap. The rows of M9
cuts across the strap keep their pitch of 0.114 um. Taking the strap grid's cuts
out altogether was refused by the grid generator, which drops a grid without
vias, and merging the straps into the rail grid left its channel repair
unfinished.

================================ ============ ============
Figure                           Before       After
================================ ============ ============
router markers at the end        3,168        0
V8 cut spacing markers           3,168        0
grid check, VDD and VSS          connected    connected
================================ ============ ============

Two more stops followed. The router reports the LEF's density limits on M5 and
Pad as rules it cannot keep, which the tool layer now lets pass, since density
belongs to fill in the GDS. The filler placer wants fillers of every threshold
voltage in use, so the flow names the filler cells of all three.
