Plan of rrob
============

``rrob`` is the read reorder buffer of one LPDDR5 controller. The SoC has four
LPDDR5-6400 x32 controllers with one ``rrob`` each. The block takes AXI4 read
requests from the fabric crossbar on its west edge, reserves buffer space for
each, sends a tagged command to the scheduler on its east edge, stores the
beats that the data path returns in any order, and releases them on R in the
order that AXI requires. A register port on its own 100 MHz clock enters from
the north. What is seen at the ports is given in the interface specification.

The block is closed as one flat level on ASAP7 at 900 MHz under the
automotive 15-year grade, with eight ``fakeram7_64x256`` macros. Its size fits
one sign-off run, so no partition is hardened and no flat timing across a
hierarchy is needed.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Unit
     - Module
     - Contents
   * - AR intake and allocator
     - ``rrob_alloc``
     - two-entry AR skid buffer at the west edge, registered ``axi_arready``
       credit, queue-map lookup, 256-bit free-chunk bitmap, first-fit search
       for a run of 1 to 4 chunks, free-entry search over 64 entries
   * - Request table
     - ``rrob_req_table``
     - 64 entries of ID, first chunk, length, queue and next pointer, head,
       tail and empty flag of each queue, command stage toward the east
   * - Return write path
     - ``rrob_ret_write``
     - east input register, one write-data register for all banks with
       address and enables for each bank, 512-bit valid bitmap, 512-bit error
       bitmap, check for unexpected returns
   * - Head scan and release arbiter
     - ``rrob_head_scan``
     - next-beat pointer, beats left and the first slot of the request behind
       the head for each queue, valid lookups, round-robin arbiter, SRAM read
       request, chunk free
   * - Buffer
     - ``rrob_buffer``
     - eight SRAM wrappers, bank port control, forwarding history, 8:1 read
       multiplexer, read-data register, R output queue
   * - Register port
     - ``rrob_regs``
     - ``reg_clk`` handshake and registers, synchronizers, registers in the
       ``clk`` domain

SRAMs, clock gates and synchronizers are reached only through wrappers:
``rrob_sram_64x256``, ``rrob_clock_gate`` (ICG cell), ``rrob_sync``
(two-stage synchronizer) and ``rrob_reset_sync`` (asynchronous assertion,
release through two stages). The top is ``rrob``, with one module
in each file.

Each queue costs a 512-to-1 lookup of its current and next slot, a 256-to-1
lookup of the first slot of the request behind its head, and about 40
flip-flops, about 1,000 cells in all (estimate). ``NUM_QUEUES`` therefore moves
the block by about 16,000 cells at either end of its range, and throughput does
not depend on it. It is set from the cell counts of the first synthesis and the
first placement to come nearest 48,000 placed cells, because hold buffers and
scan repair are added after synthesis.

Pipeline
--------

Cycle ``c`` ends at ``clk`` edge ``c``. Each table starts with the transfer
sampled at edge 0.

Command path, with ``cmd_ready`` high:

===== ======================================================================
Cycle Work
===== ======================================================================
0     AR transfer, request written into the skid buffer
1     queue-map lookup of the ID, chunk count ``ceil((axi_arlen + 1) / 2)``
2     allocation: chunk search, entry search, bitmap update, table write and
      queue link, all closed in this one cycle
3     command stage register
4     command output register at the east edge drives ``cmd_*``, transfer at
      edge 4
===== ======================================================================

Return path, for a beat that heads its queue and wins arbitration at once:

===== ======================================================================
Cycle Work
===== ======================================================================
0     return sampled into the east input register
1     write-data register and the bank's address and enables loaded, valid bit
      set at edge 1
2     SRAM write at edge 2, head scan reads the queue's valid bits
3     round-robin arbitration, grant register
4     read address at the SRAM, read at edge 4
5     8:1 read multiplexer or forwarding history, read-data register
6     R output register at the west edge
7     beat on ``axi_r*``, transfer at edge 7
===== ======================================================================

The head scan reads the valid bits of each queue's current and next slot, and
after a grant the arbiter uses the next slot's bit, so a queue can be granted in
consecutive cycles. At the last beat of a request the next slot is the first
slot of the request behind the head, which each queue holds.

The arbiter never grants a read whose SRAM cycle meets a write to the same bank
unless the forwarding history holds the beat. A read at edge 4 meets the write
of the return sampled at edge 2, which is in the east input register during
cycle 3. The arbiter therefore takes the bank of that return from the east
input register, one cycle ahead of the read. This path runs from the east strip
to the arbiter in the control region, across both macro columns, and is
expected to be the tightest in the block.

The R output queue holds every beat that has been granted and has not yet left
on R. The arbiter grants only while the queue has a place for the beat, counting
the beats still in the pipeline. A place is taken at the grant in cycle 3 and is
seen free again in the cycle after the R transfer at edge 7, so the queue needs
at least five places, its output register included, for a grant in every cycle.
A smaller queue loses no beat but lowers the release rate.

The data channel on R runs at 25.6 GB/s, which is 8/9 of one 256-bit beat per
cycle at 900 MHz (28.8 GB/s). The required release rate of 8 beats in 9 cycles
is that ratio.

Memories
--------

The buffer is eight single-port ``fakeram7_64x256`` macros of 64 words of 256
bits, 16 KB in all. Slot ``s`` is in bank ``s[2:0]`` at row ``s[8:3]``. The
beats of a request have consecutive slots, so they fall into consecutive banks.
Each bank does one read or one write in a cycle.

One write-data register drives the data inputs of all eight banks. Only the
address, write enable and chip enable are held for each bank. A register for
each bank would put over 2,000 macro inputs behind their own hold buffers. With
one register the hold buffers on the data inputs can sit before the fanout.

Returns always win a bank. The data channel keeps the last three written beats
with their slots. A granted read whose slot is in the history takes its data
from there and uses no SRAM cycle. Three beats are enough because a head beat is
written at edge 2 and read at edge 4, and at most two other writes (edges 3 and
4) come between. If the history holds a slot twice, the newest entry is used. A
dropped return is not written and does not enter the history.

The 8:1 read multiplexer sits in the data channel between the two macro
columns, whose pins face it, and its select is the registered bank of the
grant. The read data then crosses the west column to the R output register in
the next cycle.

The macro timing view is typical-only. Every figure on a path through a macro is
an estimate until a corner view is available.

Ordering rules
--------------

1. All requests with one ID go to one queue. A queue releases its requests in
   the order of its list and the beats of each request in slot order. IDs that
   share a queue are ordered against each other too.
2. A request's table entry and queue link are written in the allocation cycle,
   two cycles before its command leaves. No return can come before its link.
3. The request table alone keeps each queue's head, tail and empty flag. When an
   append and the retirement of the queue's last request fall in one cycle, the
   new entry becomes both head and tail. The head scan's copy of the first slot
   of the request behind the head is rewritten whenever that entry's next
   pointer is written.
4. The write path writes each return in the fixed cycle after capture. The
   arbiter avoids every bank conflict with a write, so no read is cancelled.
5. A chunk returns to the free bitmap, and its two valid bits clear, only after
   the SRAM read of the request's last beat in that chunk. At most one chunk is
   freed in a cycle, in the same single-cycle bitmap update as the allocation.
   The request's entry is freed after the read of its last beat.
6. A return to a free chunk or to a slot that is already valid is dropped,
   counted and flagged. A return with ``ret_err`` set is stored, and the beat is
   released with SLVERR.
7. The queue map can be written only while intake is disabled and the table is
   empty. Other map writes are refused.
8. The R output queue holds every granted beat, so ``axi_rready`` may stay low
   for any time without loss. Grants stop while the queue is full.

Two protocol models in ``model/`` check these rules at the smallest size at
which requests collide. The message model has two IDs on one queue, three
entries, four chunks and requests of one or two beats, with returns in any
order. The pipeline model steps the allocator, the table, the head scan and the
release pipeline cycle by cycle with their tables at the same size. Both check
ownership of slots, data, order for each ID and freedom from deadlock. The
pipeline model includes the same-cycle append and retire, the lookahead at a
request boundary and the forwarding history. They run under ``make model``
outside CI. Neither has run yet, so their findings are still to be added here.

Intake credit
-------------

``axi_arready`` comes straight from a register. Its next value is computed from
the free entries and the free chunks, and it must count every request that has
been accepted and not yet allocated, including one accepted at the edge at
which the register loads, plus one more. ``axi_arvalid`` therefore reaches the
credit register, which puts that register on the west input budget.

The credit counts free aligned groups of four chunks (chunks ``4k`` to
``4k+3``), two for each request, because a first-fit run of up to four chunks
can break two groups. Each request then finds its run whatever the others take.
When no accepted request waits for allocation, the credit is also given when an
entry is free and four free chunks lie in a run at any alignment. Without this
second rule the credit needs two free groups for the last request, so with
eight-beat requests only the 64th is never accepted, and a mix of two-beat and
eight-beat requests can leave runs of four that are not aligned and cannot be
used.

The credit also counts the places in the intake stages, which fill while
``cmd_ready`` holds the command path. An accepted request therefore never waits
for space, and its command leaves within the command path's four cycles
whenever ``cmd_ready`` is high.

Resets
------

Each reset is asserted asynchronously and released through ``rrob_reset_sync``
in its own domain (two ``DFFASRHQNx1`` stages). All other flip-flops take a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. A
clock gate that feeds registers with a reset value is enabled during reset, or
those registers would keep their power-up state. A synchronous reset acts only
at the next edge, so ``axi_arready``, ``axi_rvalid`` and ``cmd_valid`` are ANDed
with the synchronizer output, which falls with ``rst_n``. In the same way
``reg_ack``, ``reg_rdata`` and ``reg_error`` are ANDed with the output of the
register-domain reset synchronizer.

The main reset reaches the register domain only through a ``rrob_sync``
two-stage synchronizer, which is asserted and released at ``reg_clk`` edges.
The register side never changes ``reg_ack`` asynchronously on the main reset.
This copy of the main reset takes no reset from ``reg_rst_n``, so that after
its own reset the register side never takes the main side to be running while
it is still in reset.

Minimum lengths
~~~~~~~~~~~~~~~

The lengths given in the interface specification, Resets, follow from three
rules.

* The first edge of a clock after the reset falls is not counted. The reset may
  still be on its way through the buffer tree to some flip-flops, and a signal
  that changes with the reset may meet that edge inside a flip-flop's setup and
  hold window.
* The edges during which the release synchronizer keeps a domain in reset after
  the pin rises are not counted, so all the work of a reset is done while the
  pin is low.
* A domain leaves reset with its synchronizers from the other domain holding a
  sample taken during the reset. A two-stage synchronizer needs a clean sample
  in its first stage at the second edge and the transfer to its second stage at
  the third.

For ``rst_n``, the main domain is reset at the second ``clk`` edge and its
synchronizer of the register request holds a clean sample after the third. The
interface specification asks for four ``clk`` edges, which keeps one edge in
hand. The register domain must see the main reset through its two-stage
synchronizer before the pin rises. The first and last ``reg_clk`` edges inside
the pulse can meet ``rst_n`` inside the window, so the pulse must hold three.
The middle one loads the first stage cleanly and the last one the second stage.

For ``reg_rst_n``, the register domain is reset at the second ``reg_clk`` edge,
and its synchronizers of the main acknowledge and of the main reset hold clean
samples after the third. The third edge matters when both resets fall together,
because ``rst_n`` then changes at the first edge. The gated request falls with
``reg_rst_n``, and the main side sees it low within three ``clk`` edges, which
is less than one ``reg_clk`` period. This sets no length.

A pulse of 30 ns holds at least three edges of the 10 ns ``reg_clk`` and at
least 27 edges of ``clk`` at any phase, so ``reg_clk`` sets the length of each
reset. Both resets together need each one's own length.

Main reset alone
~~~~~~~~~~~~~~~~

The main domain clears every request, chunk, valid bit, register and counter.
The SRAM contents are not cleared, because the valid bitmap marks them invalid.
Returns are ignored while the main domain is in reset.

The register side acts on its copy of the main reset:

* An acknowledge that is already high stays high with its data. An acknowledge
  that is still in the synchronizer completes its access as usual, so the read
  data that the main side holds for it must not change on the main reset until
  the register side has taken it.
* A request that is pending and not acknowledged when the copy asserts is
  withdrawn from the main side. It is answered with ``reg_error`` = 1 after the
  copy releases.
* A request registered while the copy is asserted is not passed to the main
  side, and is answered in the same way.
* After its reset the main side serves a new request only after it has seen the
  request low, so no access is carried out twice.

The copy lags ``rst_n`` by two to three ``reg_clk`` edges at each end. For
those edges after ``rst_n`` falls, an acknowledge that is crossing can still
rise and complete its access as one carried out before the reset. For those
edges after ``rst_n`` rises, a new request can still be answered with
``reg_error`` = 1.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

The register domain clears its request, acknowledge and data registers. The
request that crosses to the main side is gated by the register reset, so the
main side sees it fall at once. The main side finishes the access that it was
serving, lowers its acknowledge when it sees the request low, and returns to
idle. After the reset the register side passes on a new request only after its
synchronizer shows the main acknowledge low.

Both resets
~~~~~~~~~~~

Each domain behaves as when reset alone, and either reset may rise first. If
``reg_rst_n`` rises first, the register side still holds its copy of the main
reset, and answers any request with ``reg_error`` = 1 after the main reset ends.
If ``rst_n`` rises first, the main side waits idle, and the register side sends
nothing until its own reset ends.

Errors
------

The outcomes of errors at the ports are given in the interface specification,
Errors and Register port. Inside the block they arise as follows.

A return is checked from the east input register before its write. Its chunk is
looked up in the free bitmap, its slot in the valid bitmap, and its beat number
against the request's length, which the write path must know for each reserved
chunk from the allocation cycle on. A return that fails the check is dropped. It
loads no write enable, sets no valid bit, enters no history, and only updates
the error status and the dropped count in the register port. Because a return
sets its valid bit at the edge after its capture, a second return to the same
slot in the next cycle already sees the bit.

A return with ``ret_err`` set is stored like any other and sets its bit in the
error bitmap. The bit is read with the beat at release and gives
``axi_rresp``.

A queue-map write is checked in the ``clk`` domain against the intake enable and
the empty state at the cycle when it is carried out, and a refused write is
answered with ``reg_error`` = 1.

Clocks and modes
----------------

======= ====================== ====================== =============
Mode    ``clk``                ``reg_clk``            ``scan_en``
======= ====================== ====================== =============
func    1.111 ns (900 MHz)     10 ns, asynchronous    0
shift   10 ns                  10 ns                  1
======= ====================== ====================== =============

Every input of the register port is captured, and every output driven, by
``reg_clk`` registers, so the north budgets are timed inside ``reg_clk``. The
registered request is synchronized into ``clk`` and served there. The main
side's acknowledge is synchronized back into ``reg_clk``. Address and write
data cross as held data qualified by the synchronized request, and read data as
held data qualified by the synchronized acknowledge. The main reset crosses
through its own synchronizer. Every data path between the clocks is bounded by
``set_max_delay`` of one ``clk`` period, because the qualifier takes at least
two edges of the receiving clock to arrive. All registers of the map live in
the ``clk`` domain.

Clock gating and scan
---------------------

Clock gates are instantiated through ``rrob_clock_gate`` on the request-table
entries, the queue heads, the queue map, the valid-lookup state and the wide
data registers. Gates are ICGx2 or larger, because an ICGx1 output reaches 62 ps
at 5 fF, beyond the 50 ps clock slew limit. The test enable of each gate is
``scan_en``, so every gated register shifts.

Every flip-flop except the synchronizers is replaced by an ``SDFH*`` scan
flip-flop after the floorplan and stitched by location after the first global
placement into 16 chains, 15 on ``clk`` and one on ``reg_clk``. The ``clk``
chains hold about 520 flip-flops each and the ``reg_clk`` chain about 90
(estimates). The SRAM wrapper blocks chip enable while ``scan_en`` is high, so
shift never writes the buffer.

The clock root enters at the north edge. Clock nets above the leaf level are
routed on M5 to M7. At least 90% of that wire must lie on those layers, and a
project script reports the share on each layer.

Floorplan
---------

The floorplan is a rectangle 1.5 times as tall as wide at a starting
utilization of 52%, counted as cells and macros over the core. The cells are
estimated at 7,000 um2. They are about 7,900 flip-flops, most of them scan
flip-flops of 0.36 um2, and about 40,000 other cells, many of them above the
smallest size because of the 80 ps slew limit. The macros are 33.25 by 46.8 um,
12,449 um2 for eight. The core then needs 19,449 / 0.52 = 37,400 um2, which at
an aspect ratio of 1.5 is about 158 um wide and 237 um tall. The core keeps a
margin of about 1 um inside the die, so the die is about 160 by 239 um. The
size is fixed from the area of the first synthesis.

==================== ============== ==========================================
Region, west to east Width          Contents
==================== ============== ==========================================
control              about 51 um    AR intake and R output queue at the west
                                    edge, allocator, request table, valid
                                    bitmap with the head scan, arbiter
west macro column    33.25 um       four macros stacked, MY, pins facing east
data channel         about 26 um    write-data register with the banks'
                                    addresses and enables, forwarding history,
                                    8:1 read multiplexer, read-data register
east macro column    33.25 um       four macros stacked, R0, pins facing west
east strip           at least 14 um east input register, command output
                                    register
==================== ============== ==========================================

The control region takes the width that the other regions leave, 158 - 106.5 =
about 51 um, so a larger cell area widens it alone. The macro pins lie on M4
along one side of the macro, which faces west at R0, and the mirrored west
column turns them to face the channel. The columns are 187.2 um tall and are
centred vertically, which leaves about 25 um above and below for routing around
them and for the register port near the north edge.

The macros block M1 to M4. Signals cross the columns on M5 to M7, and the
east-west crossings use M6, the one horizontal layer among them. A 256-bit bus
fills 16.4 um of M6 tracks at 0.064 um pitch, under a tenth of a column's
height. Return data runs from the east strip over the east column to the
channel, and read data from the channel over the west column to the R output
queue.

======= ====== ==============================================================
Edge    Pins   Contents
======= ====== ==============================================================
west    316    AR and R channels, about 0.75 um apart
east    314    command and return ports, about 0.75 um apart
north   114    clocks, resets, register port and scan, about 1.4 um apart
south   none
======= ====== ==============================================================

The 256-bit buses (``axi_rdata`` and ``ret_data``) take the middle of their
edges, level with the columns that they cross.

Power grid
----------

Standard-cell rails run on M1 and M2 and alternate VDD and VSS every 0.27 um.
Straps run on M8 (horizontal) and M9 (vertical). Each M9 strap is joined by via
stacks to the rails of its net below it, and to the M4 power stripes of the
macros, which run horizontally and alternate every 0.384 um. No power strap
runs on M3 to M7, which carry signals only. The block's supply pins are its M9
straps.

The M8 straps run parallel to the rails and the macro stripes. A strap wide
enough to cover a rail of the other net would cut that rail's via stacks, and
about 16% of the rails would float with 1.6 um straps. Each M8 strap is
therefore at most 0.36 um wide and centred on a rail or macro stripe of its own
net, which keeps it clear of the via landing on the nearest rail of the other
net. The grid check must report no unconnected rail or stripe.

Static IR drop is limited to 2% of the supply on each rail. The block is one
flat level, so the whole of that share is its own, from the M9 pins down. At
0.63 V the limit is 12.6 mV. The estimate below assumes M9 straps of each net
10.8 um apart (20 rail pitches) and one cut at each via level.

================================== ==========================================
Item                               Estimate
================================== ==========================================
macro current                      3 mW each at 0.63 V, 4.8 mA, 38 mA for
                                   eight
cell current                       30 mW assumed until the workload run gives
                                   the power, 48 mA, 1.9 uA/um2 over the
                                   24,950 um2 outside the macros
local cell current, twice average  2.1 uA for each um of rail (0.54 um strip)
rail resistance, M1 and M2         28 ohm/um, from the kit's layer resistances
via stack M9 to M2                 81 ohm, from the kit's via resistances
drop in a rail between stacks      0.8 mV
drop in a stack feeding 10.8 um    1.8 mV
worst drop on a cell rail          2.6 mV, 0.4%
via stack M9 to M4                 46 ohm, 183 of each net for a macro
worst drop in a macro              1.4 mV, 0.2%
================================== ==========================================

The rail and stack terms grow with the strap spacing, and reach the limit at
about 30 um, so the M9 straps of each net must be no more than 30 um apart.
VSS has the same figures as VDD.

The estimate takes the supply as applied along each M9 strap, since the straps
are the block's pins. If the drop were counted from the north and south ends of
the straps only, a strap 1.6 um wide would lose about 45 mV along its length
alone, taking the M9 sheet resistance equal to M7's (0.40 ohm per square)
because the kit gives none for M8 and M9. The first routed run shows which
case the sign-off check applies.

Timing budget
-------------

================================ =============================================
Item                             Value
================================ =============================================
period                           1111 ps at SS, 0.63 V, 100 C
setup uncertainty                33 ps, leaving 1078 ps in a cycle
setup derates at SS              cells 1.09 late (5% OCV and 4% aging) and
                                 0.95 early, nets 1.05 and 0.95, macros 1.14
                                 and 0.90 (10% for the typical-only view, and
                                 aging)
hold, at SS and FF               derates 1.05 and 0.95 without aging,
                                 uncertainty 8 ps
slew at SS                       80 ps on data nets, 50 ps on clock nets
================================ =============================================

A port budget is the period less the external delay and the setup uncertainty.
At an input it covers the wire and cells from the pin to the first register and
that register's setup. At an output it covers the clock insertion delay to the
last register, its clock-to-output delay, and the wire and cells to the pin.
The nominal column is the budget divided by the late cell derate of 1.09.

========= ====== ========== ======== =========== ===========================
Edge      Dir    External   Budget   Nominal     Path in the block
========= ====== ========== ======== =========== ===========================
west      in     610 ps     468 ps   429 ps      skid buffer, credit register,
                                                 R output queue on
                                                 ``axi_rready``
west      out    555 ps     523 ps   480 ps      credit register, R output
                                                 register, reset AND gate
east      in     445 ps     633 ps   581 ps      east input register
east      out    445 ps     633 ps   581 ps      command output register
north     both   5000 ps    4967 ps              ``reg_clk`` port registers
scan      both   5000 ps    4967 ps              chain ends, in shift
========= ====== ========== ======== =========== ===========================

The west budgets are short because the fabric crossbar is far away, so every
west input and output is registered at the edge. ``axi_rready`` is the widest
west load, because it moves the R output queue. In shift the same port delays
apply against a 10 ns period. With a minimum input delay of zero, every input
register needs a data path longer than its clock insertion delay, its hold time
and 8 ps, so hold buffers are expected on the west and east inputs.

Inside the block, a cycle gives 1078 ps, or 989 ps of nominal delay under the
late derate. The estimates of the main paths are these.

=============================== =========================================
Path                            Estimate
=============================== =========================================
allocator loop                  about 780 ps in LVT at SS, 850 ps with the
                                late derate, 230 ps of margin
head scan                       about 630 ps, 690 ps with the late derate,
                                390 ps of margin
SRAM read                       218 ps access in the typical-only view,
                                249 ps with the macro derate, 829 ps left
                                for the read wire, the 8:1 multiplexer and
                                the read-data register
bank mask to the arbiter        no estimate yet, from the first synthesis
=============================== =========================================

Synthesis maps to LVT and RVT. SLVT is used only where placed timing needs it,
at most 28% of the cells.

Sizes and margins
-----------------

=================================== ===========================================
Item                                Figure
=================================== ===========================================
hold buffers on macro inputs        about 1,600 with one write-data register
                                    for all banks, against about 10,500 with a
                                    register for each bank, at about five for
                                    each input (estimate)
return latency                      one cycle inside the limit
command latency                     one cycle inside the limit
static IR drop                      about a fifth of the limit (estimate)
=================================== ===========================================
