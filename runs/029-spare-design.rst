Spare cells in the floorplan and on the scan chains
===================================================

Release 1.3 places the spare clusters before global placement and stitches the
spare flip-flops into the scan chains. The steps below were each laid out to
the GDS on release 1.3's RTL (eight threads) and read with the sign-off's
timing group (runs 31 and 32). The release keeps the last step's spares, with
release 1.2's pins and a round of hold repair on the routed layout (record
031).

Placement
---------

``flow/spares.tcl`` now runs between the scan swap and global placement. It
puts each cluster's cells in six rows about its site on free sites, each cell
moved past any tap in its way and set to its row's orientation, and marks them
FIRM. Global placement, detailed placement and every repair keep them where
they are, so no legalization moves the logic for them afterwards. The gates,
ties and flip-flops are dont_touch from the start. The clock tree stage frees
the flip-flops while the tree is built and sets them dont_touch again right
after.

Scan
----

The spare flip-flops keep ``SE`` on ``scan_en`` and leave ``SI`` for the
stitching stage, which picks them up with the other ``clk`` registers by place.
The first build stitched a spare at the end of chains 13 and 14. The port
buffer of ``scan_out`` can't go on the net of a dont_touch cell, so the
sign-off's electrical group failed::

    fail slew/func/SS: 4 pins over; worst scan_out[14] 0.1259 ns (at most 0.08),
      spare_e4_sdfh_3/QN 0.1251 ns (at most 0.08)
    fail port_buffers: 2 ports meet logic with no buffer or pad between:
      scan_out[13], scan_out[14]

The stitching now trades a spare at either end of a chain with the nearest
other register, and the group passed on the next build.

The scan check then failed on the final netlist: ``chain 7 (clk): reported 550,
157 traced``. Timing repair had put a ``CKINVDCx16`` on the chain between
``u_buffer.u_r_queue.out_data[130]`` and the next register, and the chain
traces of the scan check and the floorplan check knew ``INV`` cells only. Both
now pass through ``CKINV`` cells as inverters, and the check flushes all 16
chains (``make check-scan``, 8,297 flip-flops, 104 of them spares).

Cluster places
--------------

With the control region's nine clusters still down its middle (build B3 of
record 028), 30 of the 50 worst functional setup paths at SS passed within 3 um
of a spare, and 83% of the pins of the 400 worst lay between x = 12 and 32 um. The
control clusters were moved into two columns 5 um inside the region's edges,
the east column staggered by half a pitch. The stage finds the widest pitch
that keeps every point of the region within 24 um of a site: five clusters in
the west column and six in the east, 45.8 um apart, every point within
23.6 um.

=================================== ============ ============ ============
Figure                              B3           B4           release
=================================== ============ ============ ============
clusters / spare cells              24 / 912     26 / 988     26 / 988
setup, func SS (sign-off)           +34.6 ps     +54.4 ps     +43.5 ps
hold, func FF (sign-off)            +11.3 ps     +10.3 ps     +12.4 ps
worst 50 paths with a spare in 3 um 30           2            14
(flow's timer, none from scan_en)
electrical group                    fail (ends)  pass         pass
=================================== ============ ============ ============

B3 also had spares at two chain ends, which B4 no longer has. ``make
check-spares`` on the release layout (run 34)::

    clusters 26 of 26, spares 988 (1.64% of 60281 standard cells), area 127.4 um2
    farthest cell row point 24.02 um from a cluster, at (140.1, 184.5) um
    PASS check-spares: 988 spares in 26 clusters, inputs tied, outputs open,
      flip-flops on the scan chains, every cell row within 24.0 um of a cluster

The check now also fails unless each spare flip-flop has ``SE`` from
``scan_en`` (through buffers and an even number of inverters), ``SI`` from a
scan cell or a ``scan_in`` port, and ``QN`` leading only to scan inputs or a
``scan_out`` port. ``check-spares-fault`` refuses a copy of the placed DEF
with a spare flip-flop's ``SI`` on a tie, besides the four earlier cases.

Not done
--------

No fix was made with a spare in this release, so the wiring of a spare
flip-flop into logic while it stays on its chain has not been tried.
