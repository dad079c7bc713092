Number of queues against the placed cell count
==============================================

The plan sets ``NUM_QUEUES`` so that placement comes nearest 48,000 cells.
The same RTL (commit f000202) was synthesized and placed at four sizes by
parameter, with the RTL unchanged (``make PARAMETERS=NUM_QUEUES=16
FLOW=build/trial/q16 place``).

=========== ========= ========= ========== ======== ==============
Queues      Synthesis Placement Area (um2) WNS (ps) Start use
=========== ========= ========= ========== ======== ==============
16          35,208    49,995    7,350      +65.0    49.7%
24          40,053    52,523    8,196      +42.0    51.4%
32          42,496    59,401    8,618      +62.4    52.5%
48          50,452    71,303    10,252     +46.5    55.5%
=========== ========= ========= ========== ======== ==============

Cells by unit at 16, 24 and 48 queues (synthesis / placement):

=============== =============== =============== ===============
Unit            16              24              48
=============== =============== =============== ===============
``u_alloc``     2,864 / 2,821   2,929 / 2,915   3,118 / 3,089
``u_req_table`` 6,569 / 6,503   6,977 / 6,937   7,741 / 7,670
``u_ret_write`` 4,690 / 4,666   4,694 / 4,687   4,703 / 4,681
``u_head_scan`` 5,853 / 5,775   8,164 / 7,897   14,488 / 13,124
``u_buffer``    6,009 / 5,907   6,070 / 6,018   6,070 / 5,991
``u_regs``      4,233 / 4,187   5,773 / 5,741   6,177 / 6,117
top level       4,981 / 4,981   5,437 / 5,437   8,146 / 8,146
added           0 / 15,146      0 / 12,882      0 / 22,476
=============== =============== =============== ===============

A queue costs about 480 cells at synthesis and 670 at placement between 16 and
48 queues, most of them in the head scan and in the buffers that its 512 valid
bits need. Even 16 queues, the least that the plan allows, place 49,995
cells, 4% over 48,000, before hold repair adds its buffers behind the clock
tree.

The recommendation is ``NUM_QUEUES`` = 16. Timing at 16 queues is no worse
than at 32. The floorplan was fixed at 32 queues: at 16 the cells and macros
fill 49.7% of the present core, so the die would shrink to about 154 by 231 um
to stay at 52%. The RTL keeps 32 until its owner changes it.
