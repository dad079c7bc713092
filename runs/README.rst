Runs
====

Each row is one run of the flow at full size (``make ci-flow`` or a part of
it), on eight pinned threads. Timing is at SS with the functional constraints
(5% OCV, 4% aging, 33 ps setup uncertainty), ideal clocks and wires estimated
from placement, so hold before the clock tree is only indicative. Cells are
placed standard cells without taps, and the area is that of the standard
cells, without the eight macros (12,449 um2). No run has reached routing, so
there is no routing overflow or DRC count yet; the overflow column gives the
global placement's density overflow.

=== ============================== ============ ======== ======= ======== ========= ===== ========== ======
Run Record                         Stage        WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Area (um2) Cells
=== ============================== ============ ======== ======= ======== ========= ===== ========== ======
1   ``001-scan-swap.rst``          scan         failed   n/a     n/a      n/a       n/a   n/a        42,547
2   ``002-first-placement.rst``    detail place +76.3    0       not run  0.10      n/a   not kept   62,839
3   ``003-buffering.rst``          detail place +39.2    0       not run  0.10      n/a   8,776      59,946
4   ``004-equivalence-job.rst``    equivalence  n/a      n/a     n/a      n/a       n/a   n/a        n/a
5   ``005-slews-after-repair.rst`` detail place +62.4    0       -0.5     0.10      n/a   8,618      59,401
6   ``006-queue-count.rst``        detail place +65.0    0       see rec. 0.10      n/a   7,350      49,995
7   ``007-reference.rst``          detail place +11.8    0       -1.2     0.10      n/a   8,801      60,322
=== ============================== ============ ======== ======= ======== ========= ===== ========== ======

Run 6 is the trial at ``NUM_QUEUES`` = 16; its record has the other sizes.

Cells by unit
-------------

Counts from run 7 (RTL at commit f2a3bd2, ``NUM_QUEUES`` = 32). Synthesis
keeps the unit hierarchy, so a cell's flat name starts with its unit. The top
level holds the inverters at output ports, since every flip-flop has only a
QN output, and the logic that synthesis merged across unit borders. Cells that
placement adds for slew, load and timing have names of their own.

==================== ========== ===============
Unit                 Synthesis  First placement
==================== ========== ===============
``u_alloc``          2,963      2,936
``u_req_table``      7,104      7,075
``u_ret_write``      4,876      4,855
``u_head_scan``      10,319     9,764
``u_buffer``         6,020      5,992
``u_regs``           5,279      5,218
reset synchronizers  9          9
top level            6,284      6,013
added by placement   0          18,460
total                42,854     60,322
==================== ========== ===============

Run times
---------

From a clean ``build/flow``, with the grade's Liberty copies in place
(``make kit`` takes another 45 s): synthesis 12 s, floorplan and power grid
2 s, scan swap 1 s, global placement 15 s, stitching 2 s, repair and detailed
placement 14 s, equivalence 10 s, early sign-off 95 s and the floorplan checks
7 s. ``make ci-flow`` takes under three minutes.
