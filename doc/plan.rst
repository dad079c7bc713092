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
       credit, lookup stage with the queue-map lookup and the chunk count,
       256-bit free-chunk map, first-fit search for a run of 1 to 4 chunks,
       free-entry search over 64 entries
   * - Request table
     - ``rrob_req_table``
     - command stage register, 64 entries of ID, first chunk, length and next
       pointer, head, tail and occupied flag of each queue, lookup of the
       request after the one behind a new head, three-entry command output
       queue at the east edge
   * - Return write path
     - ``rrob_ret_write``
     - east input register, copy of the return's bank for the arbiter, check
       for unexpected returns, 512-bit valid bitmap, 512-bit error bitmap, a
       write-data register for each half of the banks
   * - Head scan and release arbiter
     - ``rrob_head_scan``
     - current and following slot of each queue with their valid bits, beats
       left, forwarding flag and copies of the two requests behind the head,
       shared valid lookup, round-robin arbiter, grant register, chunk and
       entry free
   * - Buffer
     - ``rrob_buffer``
     - address and enables of each bank, eight SRAM wrappers, two forwarding
       history registers, 8:1 read multiplexer, read-data register, R output
       queue of five beats and its release credit
   * - Register port
     - ``rrob_regs``
     - ``reg_clk`` handshake and registers, synchronizers, registers and queue
       map in the ``clk`` domain

SRAMs, clock gates and synchronizers are reached only through wrappers:
``rrob_sram_64x256``, ``rrob_clock_gate`` (ICG cell), ``rrob_sync``
(two-stage synchronizer) and ``rrob_reset_sync`` (asynchronous assertion,
release through two stages). Both output queues are ``rrob_out_queue``, an
output register with storage behind it. The top is ``rrob``, with one module
in each file.

``NUM_QUEUES`` is 16. A queue costs about 480 cells at synthesis and 670 at
placement, most of them in the head scan (Number of queues against the placed
cell count, run 6). The parameter therefore moves the block by about 21,000
placed cells over its range of 16 to 48, and throughput does not depend on it.
It is set to the count that comes nearest 48,000 placed cells, because hold
buffers and scan repair are added after synthesis. In run 6, 16 queues placed
49,995 cells and 32 placed 59,401, so 16, the least that the range allows, is
the nearest.

Pipeline
--------

Cycle ``c`` ends at ``clk`` edge ``c``. Each table starts with the transfer
sampled at edge 0.

Command path, with ``cmd_ready`` high:

===== ======================================================================
Cycle Work
===== ======================================================================
0     AR transfer, request written into the skid buffer
1     queue-map lookup of the ID and chunk count ``ceil((axi_arlen + 1) / 2)``
      into the lookup stage
2     first fit, entry search and the update of the free-chunk and
      free-entry maps, all closed in this one cycle, into the command stage
3     table write, queue link, head-scan append and the valid bit of the pad
      slot, all from the command stage register, command output queue loaded
4     ``cmd_*`` driven from the command output register, transfer at edge 4
===== ======================================================================

The table write and the queue link are made from the registered command stage,
one cycle ahead of the command, which keeps the first-fit result off the inputs
of the table and the head scan. The command latency is therefore 4 cycles when
no earlier command waits.

The command stage always moves on into the command output queue, which holds
three commands (its output register and two behind it). Allocation therefore
waits while the command stage and the queue hold more than two commands. With
``cmd_ready`` low the lookup stage then waits, and the skid buffer fills. The
credit also needs a free place in the skid buffer, so ``axi_arready`` falls.
After a stall the commands that waited can take 5 cycles, which is the
requirement, until the block has caught up.

Return path, for a beat that heads its queue and wins arbitration at once:

===== ======================================================================
Cycle Work
===== ======================================================================
0     return sampled into the east input register
1     return check, the half's write-data register, the bank's address and
      enables and the valid bit loaded at edge 1, the head scan compares the
      slot with each queue's two pointers
2     SRAM write at edge 2, arbitration, grant register loaded at edge 2
      with the bank's read port, or for a forwarded beat with the first
      history register
3     SRAM read at edge 3, or the beat moves to the second history register
4     8:1 read multiplexer or second history register into the read-data
      register at edge 4
5     R output queue loads the beat into its output register at edge 5
6     beat on ``axi_r*``, transfer at edge 6
===== ======================================================================

The return latency is therefore 6 cycles.

Head scan
~~~~~~~~~

Each queue holds the slot of its head beat (the current slot) and of the beat
after it (the following slot), the beats left in the head request, and copies
of the entry, first chunk and length of the two requests behind the head. It
also holds the valid bits of both slots, which are not read from the bitmap in
every cycle. Each accepted return's slot is compared with both pointers of
every queue, and a match sets that bit at the edge at which the return's own
valid bit is set. When a grant moves a queue's pointers, the valid bit of the
new following slot is read in the next cycle through a shared 512-to-1 lookup
of the valid bitmap. One queue is granted in a cycle, so one lookup is enough,
and a return to the slot in the cycle of the lookup is caught by the
comparison. No cycle is spent on a lookup between a return and its grant.

After a grant the arbiter uses the following slot's bit, so a queue can be
granted in every cycle, whatever the lengths of its requests. At the last beat
of a request the following slot is the first slot of the request behind the
head. A retirement takes the new following slot from the copies: the second
slot of the new head, or for a new head of one beat the first slot of the
request behind it. A slot of a request that is being linked in that cycle is taken as unwritten
without a lookup, which holds because a return to it is dropped (see Errors).

The copies are loaded from the queue link when the appended request becomes the
second or the third of its queue, also behind a request that becomes head in
that cycle. A retirement moves the copy of the third request to the second.
When that request is not the queue's tail, the copy of the third is read in the
next cycle from its next pointer, through a shared lookup in the request table,
and a retirement in that cycle takes the lookup's result directly, so no grant
waits for the table. One queue retires in a cycle, so one table lookup is
enough. Table entries hold no queue field.

Bank conflicts and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Returns always win a bank. A read granted in cycle ``c`` loads its bank's
address and enables at edge ``c`` and reads at edge ``c + 1``. The return in
the east input register during cycle ``c`` loads the same registers at edge
``c`` and writes at edge ``c + 1``, so the arbiter holds back every read of
that bank that is not forwarded. It takes the bank from a copy of
``ret_slot[2:0]`` that is loaded from the pins at the same edge as the east
input register, into a register of its own that placement can put beside the
arbiter. The copy is set for every return, dropped or not, which keeps the
return check off this path.

A beat is forwarded when its queue is granted in the cycle right after its
return passed the check, the cycle in which the beat is in the write-data
register. The head scan marks such a beat when the return's slot matches the
slot that will head the queue in the next cycle, which is the current slot, or
the following slot if the queue is granted in the cycle of the match. A
forwarded grant makes no SRAM read and is not held back by a write to its bank.
The beat passes from its write-data register through two history registers,
each of which loads whenever the stage before it holds a new beat. The read
multiplexer takes it from the second register two cycles after the grant, the
cycle in which the SRAM output of a read granted at the same time would arrive.
A head beat that is not granted in that one cycle is read from its bank later.
The history holds no slots and makes no comparison. Without forwarding, the
returns that follow a head beat into its bank would hold its read back.

The R output queue holds five beats, its output register included. A release
credit counts the beats that have been granted and not yet taken on R, those
still in the read pipeline included, and grants stop while it counts five. A
place is taken at the grant and given back at the R transfer four edges later,
so with ``axi_rready`` high at most four beats are counted at a grant, and five
places let a queue be granted in every cycle. A smaller queue loses no beat but
lowers the release rate.

The data channel on R runs at 25.6 GB/s, which is 8/9 of one 256-bit beat per
cycle at 900 MHz (28.8 GB/s). The required release rate of 8 beats in 9 cycles
is that ratio.

A grant held back for a write to its bank costs a cycle unless another queue
has a releasable beat. One queue alone, with returns in random order over the
eight banks, is held in about one cycle of eight, so it releases about 8 beats
in 9 cycles. A request of one beat has its slot in an even bank, so one ID
reading one beat at a time is held in about one cycle of four once several of
its beats are owed, and releases about 4 beats in 5 cycles (record 050).

Memories
--------

The buffer is eight single-port ``fakeram7_64x256`` macros of 64 words of 256
bits, 16 KB in all. Slot ``s`` is in bank ``s[2:0]`` at row ``s[8:3]``. The
beats of a request have consecutive slots, so they fall into consecutive banks.
Each bank does one read or one write in a cycle.

A write-data register for each half of the banks drives the data inputs of
its four banks: one for banks 0 to 3, one for banks 4 to 7, by bit 2 of the
slot. Each loads only for an accepted return to its half, so at most one of
them switches in a cycle, whatever the data (Power integrity). The first
history register loads from the half written in the cycle before, which a
one-bit register holds. Only the address, write enable and chip enable are held
for each bank. A register for each bank would put over 2,000 macro inputs
behind their own hold buffers. With a register for each half the hold buffers
on the data inputs can still sit before most of the fanout. Up to release 1.6
one register drove all eight banks. A dropped return loads neither write-data
register nor the history.

The 8:1 read multiplexer sits in the data channel between the two macro
columns, whose pins face it. Its select is registered from the grant register,
with one more input for the second history register. The read data then
crosses the west column to the R output queue in the next cycle.

The macro timing view is typical-only. Every figure on a path through a macro
is an estimate until a corner view is available.

Ordering rules
--------------

1. All requests with one ID go to one queue. A queue releases its requests in
   the order of its list and the beats of each request in slot order. IDs that
   share a queue are ordered against each other too.
2. A request's table entry and queue link are written from the command stage,
   one edge before its command can be transferred. A return sampled at the
   edge at which the request enters the command stage is checked before the
   link has loaded the head scan, and is dropped as a return to a free chunk.
   Returns sampled earlier find the chunk free.
3. The request table alone keeps each queue's head, tail and occupied flag.
   When an append and the retirement of the queue's last request fall in one
   cycle, the new entry becomes both head and tail.
4. The write path writes each return in the fixed cycle after its check. The
   arbiter avoids every bank conflict with a write, so no read is cancelled.
5. A chunk returns to the free map, and its two valid bits clear, in the cycle
   after the grant of the request's last beat in that chunk, so the chunk is
   free again no earlier than the edge at which that beat is read. At most one
   chunk is freed in a cycle, in the same register update as the allocation,
   and the allocator does not take a chunk or an entry freed in that cycle.
   The request's entry is freed in the cycle after the grant of its last
   beat.
6. A return to a free chunk or to a slot that is already valid is dropped,
   counted and flagged. The unused second slot of the last chunk of a request
   of odd length is marked valid from the command stage, so a return to it is
   dropped as a duplicate. A return with ``ret_err`` set is stored, and the
   beat is released with SLVERR.
7. The queue map can be written only while intake is disabled and the block is
   empty. Other map writes are refused.
8. The R output queue holds every granted beat, so ``axi_rready`` may stay low
   for any time without loss. Grants stop while five granted beats have not
   been taken.
9. A tag is not unique among outstanding commands. A request's first chunk is
   freed once its beats in that chunk have been read, and it can be reserved
   for a new request, which then has the same tag, while later beats of the
   first request are still owed. Returns are told apart by slot only, so the
   scheduler must track what it owes by slot, not by tag alone.

Two protocol models in ``model/`` check these rules at the smallest size at
which requests collide. The message model has two IDs on one queue, three
entries, four chunks and requests of one or two beats, with returns in any
order. The pipeline model steps the pipeline as built, cycle by cycle, at two
queues, three entries, three chunks and two banks: the table write and link
from the command stage, the head scan's tracking of valid bits from the
returns with one grant lookup a cycle, its two copies behind the head, the
two history registers and the bank rule, with stray returns at the
reservation edge. A run with one queue and five entries reaches the table
lookup after a retirement and a retirement during it. Both models check
ownership of slots, data, order and freedom from deadlock, and the pipeline
model also the bank rule, the drop of stray returns, the latency of a head
beat and, with one queue, a grant in the cycle after a grant whenever the
queue's next beat has returned and its bank is free. Both pass, and each of their deliberately
broken variants gives its counterexample (Protocol models, Results).
The models run under ``make model`` outside CI.

Intake credit
-------------

``axi_arready`` comes straight from a register. Its next value is computed from
the free entries and the free chunks, and it must count every request that has
been accepted and not yet allocated, those in the skid buffer and the lookup
stage and one accepted at the edge at which the register loads, plus one more.
``axi_arvalid`` therefore reaches the credit register, which puts that register
on the west input budget.

The credit counts free aligned groups of four chunks (chunks ``4k`` to
``4k+3``), two for each request, because a first-fit run of up to four chunks
can break two groups. Each request then finds its run whatever the others take.
When no accepted request waits for allocation, the credit is also given when an
entry is free and four free chunks lie in a run at any alignment. Without this
second rule the credit needs two free groups for the last request, so with
eight-beat requests only the 64th is never accepted, and a mix of two-beat and
eight-beat requests can leave runs of four that are not aligned and cannot be
used.

The credit is also given only while the skid buffer has a free place for the
next request. An accepted request therefore never waits for space at
allocation, and with ``cmd_ready`` high its command leaves 4 cycles after the
AR when no earlier command waits, and within 5 after a stall.

Resets
------

Each reset is asserted asynchronously and released through ``rrob_reset_sync``
in its own domain (two ``DFFASRHQNx1`` stages). All other resets are
synchronous, because no ASAP7 scan flip-flop has an asynchronous reset. A clock
gate that feeds registers with a reset value is enabled during reset, or those
registers would keep their power-up state. A synchronous reset acts only at the
next edge, so ``axi_arready``, ``axi_rvalid`` and ``cmd_valid`` are ANDed with
the output of a second reset synchronizer on ``clk``, which falls with
``rst_n``. It has few loads and is kept apart from the reset tree.
``axi_arvalid``, ``axi_rready`` and ``cmd_ready`` are ANDed with it too, so the
logic sees only the transfers that the ports show. In the same way ``reg_ack``,
``reg_rdata`` and ``reg_error`` are ANDed with the output of the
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
synchronizer before the pin rises. The first ``reg_clk`` edge inside the
pulse can meet ``rst_n`` inside the window and lose its sample. The second
edge then loads the first stage cleanly, the third the second stage, and the
register side withdraws a pending request at the fourth. The pulse must
therefore hold four ``reg_clk`` edges, so that the request is low before the
main side leaves reset (design review, F5).

For ``reg_rst_n``, the register domain is reset at the second ``reg_clk`` edge,
and its synchronizers of the main acknowledge and of the main reset hold clean
samples after the third. The third edge matters when both resets fall together,
because ``rst_n`` then changes at the first edge. The gated request falls with
``reg_rst_n``, and the main side finishes an access in hand, raises and drops
its acknowledge within four ``clk`` edges. At 900 MHz that is less than one
``reg_clk`` period, but with ``clk`` at 50 MHz it is 80 ns, and an acknowledge
that outlives the register reset answers the next access. The register reset
must therefore also hold four ``clk`` edges (design review, F6).

A pulse of 40 ns holds at least four edges of the 10 ns ``reg_clk`` and at
least 36 edges of ``clk`` at any phase, and one of 30 ns at least three edges of
``reg_clk`` and 27 of ``clk``, so at the target rates ``reg_clk`` sets the length
of each reset. With ``clk`` slower than about 133 MHz its four edges set them. Both resets together need each one's own length.

Main reset alone
~~~~~~~~~~~~~~~~

The main domain clears every request, chunk, valid bit, register and counter.
The SRAM contents are not cleared, because the valid bitmap marks them invalid.
Returns are ignored while the main domain is in reset. The read data and error
that the main side holds for the register side, and the access it has taken
from the register side, have no reset.

The register side acts on its copy of the main reset:

* An acknowledge that is already high stays high with its data until
  ``reg_req`` falls.
* An access whose acknowledge reaches the register side before the copy
  asserts completes as usual, with the data that the main side held for it.
  Those registers have no reset, so the main reset cannot change them before
  the register side has taken them.
* An access that is still waiting for its acknowledge when the copy asserts is
  marked aborted, and its request to the main side is withdrawn at the next
  ``reg_clk`` edge. It is answered with ``reg_error`` = 1 after the copy
  releases.
* A request registered while the copy is asserted is marked aborted at once,
  is not passed to the main side, and is answered in the same way.

The copy lags ``rst_n`` by two to three ``reg_clk`` edges at each end. For
those edges after ``rst_n`` falls, an acknowledge that is crossing can still
rise and complete its access as one carried out before the reset. For those
edges after ``rst_n`` rises, a new request can still be answered with
``reg_error`` = 1.

The main side keeps no record of a request across its own reset. Once out of
reset it serves any request that its synchronizer shows high. An aborted access
therefore has no effect only if its request has been withdrawn before the main
side leaves reset, which the minimum length of ``rst_n`` ensures (design
review, F5).

Register reset alone
~~~~~~~~~~~~~~~~~~~~

The register domain clears its request, acknowledge and data registers. The
request that crosses to the main side is gated by the register reset, so the
main side sees it fall at once. The main side finishes the access that it was
serving, lowers its acknowledge when it sees the request low, and returns to
idle. The register side's synchronizer of the main acknowledge resets to 1, so
after the reset the register side passes on a new request only after it has
seen the main acknowledge low.

Both resets
~~~~~~~~~~~

Each domain behaves as when reset alone, and either reset may rise first. If
``reg_rst_n`` rises three or more ``reg_clk`` cycles first, the register side
still holds its copy of the main reset, and answers any request with
``reg_error`` = 1 after the main reset ends. The register side starts its first
access at the fifth ``reg_clk`` edge after ``reg_rst_n`` rises or later, after
two edges in its release synchronizer and two in its acknowledge synchronizer,
which resets to 1. With less than three cycles between the two resets, a
request is either answered in that way or served as usual, because the copy may
already have released by that edge. If ``rst_n`` rises first, the main side
waits idle, and the register side sends nothing until its own reset ends.

Errors
------

The outcomes of errors at the ports are given in the interface specification,
Errors and Register port. Inside the block they arise as follows.

A return is checked from the east input register before its write. Its chunk is
looked up in the free-chunk map and its slot in the valid bitmap. The chunks of
the request in the command stage count as free. Within a request's last chunk
the only slot beyond its length is the unused second slot of a request of odd
length, which is marked valid from the command stage, so the check keeps no
lengths. A return that fails the check is dropped. It loads no write enable,
sets no valid bit, enters no history, and only updates the error status and the
dropped count in the register port. It is counted as a return to a free chunk
when its chunk is free, and as a duplicate otherwise. Because a return sets its
valid bit at the edge after its capture, a second return to the same slot in
the next cycle already sees the bit.

A return with ``ret_err`` set is stored like any other and sets its bit in the
error bitmap. The bit is read with the beat at release and gives
``axi_rresp``.

A queue-map write is checked in the ``clk`` domain against the intake enable,
the empty state and the number of queues at the cycle when it is carried out,
and a refused write is answered with ``reg_error`` = 1.

Clocks and modes
----------------

======= ====================== ====================== ==================
Mode    ``clk``                ``reg_clk``            ``scan_en``
======= ====================== ====================== ==================
func    1.000 ns (1 GHz) or    10 ns, asynchronous    held at 0
        1.111 ns (900 MHz)
shift   10 ns                  10 ns                  timed, 5 ns budget
======= ====================== ====================== ==================

Every input of the register port is captured, and every output driven, by
``reg_clk`` registers, so the north budgets are timed inside ``reg_clk``. The
registered request is synchronized into ``clk`` and served there. The main
side's acknowledge is synchronized back into ``reg_clk``. Address and write
data cross as held data qualified by the synchronized request, and read data
and error as held data qualified by the synchronized acknowledge. None of the
held data has a reset. The main reset crosses through its own synchronizer.
Every data path between the clocks is bounded by ``set_max_delay`` of one
``clk`` period, because the qualifier takes at least two edges of the receiving
clock to arrive. All registers of the map live in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 40

   * - Instance
     - Wrapper
     - Clock
     - Input and reset
   * - ``u_main_reset``
     - ``rrob_reset_sync``
     - ``clk``
     - ``rst_n``, cleared asynchronously
   * - ``u_port_reset``
     - ``rrob_reset_sync``
     - ``clk``
     - ``rst_n``, cleared asynchronously, for the port gates only
   * - ``u_register_reset``
     - ``rrob_reset_sync``
     - ``reg_clk``
     - ``reg_rst_n``, cleared asynchronously
   * - ``u_regs.u_request_sync``
     - ``rrob_sync``
     - ``clk``
     - register request gated by the register reset, 0 on the main reset
   * - ``u_regs.u_acknowledge_sync``
     - ``rrob_sync``
     - ``reg_clk``
     - main acknowledge, 1 on the register reset
   * - ``u_regs.u_main_reset_sync``
     - ``rrob_sync``
     - ``reg_clk``
     - ``rst_n``, no reset

Their twelve stages stay plain flip-flops and are left out of the scan chains.

Clock gating and scan
---------------------

Clock gates are instantiated through ``rrob_clock_gate`` on the request-table
entries, the queue heads and tails, the head-scan state of each queue, the
valid and error bitmaps in groups of 64 slots, the queue map in groups of 32
IDs, the wide data registers (east input, write data, history, read data
and both output queues), and the clock of each SRAM (Power). Gates are ICGx2 or larger, because an ICGx1 output
reaches 62 ps at 5 fF, beyond the 50 ps clock slew limit. The test enable of
each gate is ``scan_en``, so every gated register shifts.

Every flip-flop except the synchronizers is replaced by an ``SDFH*`` scan
flip-flop after the floorplan and stitched by location after the first global
placement into 16 chains, 15 on ``clk`` and one on ``reg_clk``. At 32 queues
the ``clk`` chains held 623 or 624 flip-flops each and the ``reg_clk`` chain 54
(Reference placement, run 7). At 16 queues they are shorter, and the flow's
chain report gives the lengths. The SRAM wrapper blocks chip enable while
``scan_en`` is high, so shift never writes the buffer.

The clock root enters at the north edge. Clock nets above the leaf level are
routed on M5 to M7. At least 90% of that wire must lie on those layers, and a
project script reports the share on each layer.

The tree is built to a clock slew limit of 44 ps, 6 ps under the limit of
50 ps at SS, because routed clock nets and the Arnoldi delay calculator read up
to 8 ps above the tree stage's estimate on the gated subtrees. The clock gates
of the SRAMs are taken off ``clk`` while the tree is built, because the tree
builder would clock the SRAMs on a tree of their own, early. Each SRAM's gate
then stands in the place of a copy of the buffer that feeds the nearest
register leaf's net, fed from the net ahead of it, and a BUFx12f beside the
SRAM's clock pin drives the pin. The SRAM therefore sees as many stages as the
registers round it, and its gate adds no load to their branch (Power). The clock-net slew check times every pin
of the clock network at SS under both the default and the Arnoldi delay
calculator, and fails at 50 ps under either.

Power
-----

Release 1.3 drew 61.8 mW on the testbench's workload at TT (run 33). The
macros took 44.7 mW of it, and 24.0 mW of that is the specification's fixed
3 mW for each macro, which no design change moves. The rest of the macros'
power was almost all clock: the fakeram view charges its clock pin 1.345 pJ
on every rising and every falling edge, whether or not ``ce_in`` is high,
2.42 mW a bank, while each bank is accessed in 19.5 to 24.9% of the cycles.
The standard cells drew 17.1 mW, and 7.9 mW of that went to cells that the
flow's repairs add. The write-data register's buffer trees to the 2,048 data
pins of the macros alone drew 4.5 mW (Power and cell breakdown of release
1.3, record 032). Leakage is 1.06 mW, of which the macros draw 1.03 mW, so
threshold voltage is no lever at TT.

Release 1.4 takes three measures, each from that breakdown.

Macro clocks
~~~~~~~~~~~~

Each bank's macro is clocked through a clock gate of its own
(``u_buffer.g_bank[N].u_bank_gate``), enabled by the bank's registered chip
enable ``port_enable`` and tested by ``scan_en``. The gate's latch is
transparent while ``clk`` is low and samples its enable then. ``port_enable``
is a register on ``clk`` and changes only after a rising edge, so through the
whole low phase ahead of an edge it holds the value that the macro samples at
that edge as ``ce_in`` (``port_enable`` and not ``scan_en``). An access
therefore always gets its edge, and a cycle without an access gets none. In
shift mode the gate is open and the SRAM wrapper holds ``ce_in`` low, as
before. Two assertions in the RTL, which every testbench run on the RTL
evaluates, check that the gate's enable is high at the rising edge of every
access, which is the wiring at the gate and not the edge at the macro, and that
every edge of the gated clock is an access. A gate that cut the edge of a read
would also show as stale data at the testbench's data check.

The expected saving is the clock power of the idle cycles, 15.1 mW at the
workload's access rates. It rests on the fakeram view. A compiled SRAM that
charges its clock mainly in accessed cycles would gain much less, so the
figure is an estimate of the design and not of silicon.

The clock tree stage keeps the macros' clock structure of release 1.3. Each
gate is fed from the same net as the branch buffer nearest to the macro's own
BUFx12f, among the buffers that feed register leaf buffers, so the macro still
sees as many stages as the registers round it (Clock gating and scan). The
gate is sized up to ICGx5 for the wire to the macro's buffer. It is slower
than the buffer that it replaced, so the macros are clocked about 4 ps (FF) to
8 ps (SS) later than in release 1.3 (design review, H7).

From release 1.5 the gate stands at that branch buffer's place only if that is
within 20 um of the macro's buffer. Otherwise it stands 20 um from the buffer
towards the branch, and the tree net, whose driver is stronger, takes the rest
of the wire (design review, H5). Several gates can hang on one tree net, so
the stage sizes the net's driver up along the clock buffer list until the net
meets the tree's 44 ps slew limit again, and stops if the largest buffer does
not. On the release layout the branches stand 0.7 to 20.5 um from the macros'
buffers, and the seven tree nets with gates read 16.9 to 32.2 ps on the
estimate. On the global routes every clock net is checked against the same
limit, and one that reads over it has its buffer or clock gate sized up
along its list. Where the largest size is already in place the net is
reported and left to the clock-net slew check, because the global-route
estimate reads trunk nets up to 18 ps above their routed slew.

Hold repair
~~~~~~~~~~~

Release 1.3 padded hold to 10 ps behind the tree and again on the routed
layout, on top of the 8 ps uncertainty, and the repair also padded every
endpoint that met its margin narrowly. Its 6,317 hold cells were 69% scan-in
hops. Release 1.4 repairs only endpoints under the margin, lets hold repair
alone use the kit's HB delay cells (which the dont-use list bars from every
other step, because their names carry ``xp``), and sets the margins from the
measured movement of hold between stages.

================================ ======== ===================================
Stage                            Margin   Derivation
================================ ======== ===================================
clock tree, estimated wires      6 ps     routed minus placed hold at FF on
                                          release 1.3 has its 1% point at
                                          -4.3 ps (record 032), so 6 ps keeps
                                          nearly every endpoint above 0 ps
                                          when routed
global routes                    5 ps     the routed layout moves hold by a
                                          few ps either way; what it leaves
                                          under 6 ps the routed round
                                          repairs
routed layout                    6 ps     the 5 ps target at sign-off and
                                          1 ps for the sign-off reading
                                          registers below the flow
macros' data pins, every stage   3 ps     the sign-off reading macro data
                                          pins below the flow
                                 more
================================ ======== ===================================

Endpoint by endpoint the sign-off reads hold below the flow at some endpoints,
because it extracts the layout itself. Among the endpoints that the flow put
under 20 ps, the sign-off read registers up to 0.85 ps lower on release 1.3
and up to 0.94 ps lower on the first 1 GHz layout (trial G0), and macro data
pins up to 2.83 and 2.40 ps lower. A routed margin of 6 ps therefore keeps
the registers at 5 ps at sign-off, and the macros' clock pins carry a hold
uncertainty of 11 ps in the flow, the constraints' 8 ps and 3 ps more
(design review, H3). The bound is measured on two layouts and is not a proof,
so the release run's sign-off figure is the one of record. The flow times FF
with the slow corner's aging derate (1.09 on cells, 1.14 on the macros), where
the sign-off uses 1.05 and 1.10, so the flow reads hold at FF 1.8 to 4.4 ps
below the sign-off's own derates. The correlation above is measured with that
difference in it, so the margins rest on the flow's derates as they stand
(design review, I6).

A routed layout with any endpoint under its margin at FF gets a round of hold
repair on the routed wires, which reroutes only what it changed.

Write-data bus
~~~~~~~~~~~~~~

Slew repair buffers the write-data register's 256 nets to the eight macros
(from release 1.7 each half's 256 nets to its four macros and the history),
and those trees reach the macros' data pins with about 680 ps to spare at
placement. Setup repair nevertheless rebuilt them, 2,761 cells at placement
and 3,612 at the end in release 1.4's first layout (run 38). Setup repair now
holds the nets of these trees, and frees them again for hold and slew repair.

Levers weighed and not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was built to the GDS on the gated RTL and compared with the same base
(record 033).

* A write-data register for each macro column, loaded only for writes to its
  column, so that the other column's data pins and trees keep still. It cut
  the standard cells' power to 15.1 mW, but added 2,137 placed cells and
  260 um2, which put the cell count over release 1.4's target. Release 1.7
  takes it for the static drop at the worst-case data (Power integrity).
* Synthesis at high effort saved 62 um2, but the equivalence checker left
  one point of its netlist undecided against release 1.3's.
* Power recovery on paths with slack, on placement and on global routes: the
  router took its changes back as saving no area.
* Estimates from the extraction rules, and setup repair that gives spare
  slack to area: both ended with more area.
* A slew margin of 5% in place of 10% saved 23 um2 and cut the headroom to
  the data slew limit, so it was left.

Floorplan
---------

This section describes the tall outline of the first SoC, and the wide outline
has its own section (Wide outline).

The floorplan is a rectangle 1.5 times as tall as wide at a starting
utilization of 52%, counted as the synthesized cells, their growth as scan
flip-flops and the macros over the core. The macros are 33.25 by 46.8 um,
12,449 um2 for eight. At 32 queues the die was fixed from the first synthesis
at 157.680 by 236.520 um, with 52.5% at the start (Reference placement, run 7).
At 16 queues the cells and macros filled 49.7% of that core (run 6), so the
die was fixed again from the first placement at 16 queues, at 154.224 by
231.390 um with 52.0% at the start (run 8). The core keeps 1.08 um inside the
die.

==================== ============== ==========================================
Region, west to east Width          Contents
==================== ============== ==========================================
control              the rest,      AR intake and R output queue at the west
                     41 um          edge, allocator, request table, valid
                                    bitmap with the head scan, bank copy,
                                    arbiter
west macro column    33.25 um       four macros stacked, MY, pins facing east
data channel         30 um          banks' addresses and enables, write-data
                                    register, history registers, 8:1 read
                                    multiplexer, read-data register
east macro column    33.25 um       four macros stacked, R0, pins facing west
east strip           14.56 um       east input register, command output
                                    queue
==================== ============== ==========================================

The control region takes the width that the other regions leave, so a change in
cell area widens or narrows it alone. The channel was widened from 26 to 30 um
at 16 queues, because the first global route overflowed at the mouths of the
channel (run 10), and the control region then came to 41 um. The macro pins lie on M4 along one side of the macro, which faces
west at R0, and the mirrored west column turns them to face the channel. The
columns are 193.2 um tall, four macros of 46.8 um with 2.0 um between them, and
are centred vertically, which leaves 18.0 um of core above and below them for
routing around the columns and for the register port near the north edge.

The macros block M1 to M4. Signals cross the columns on M5 to M7, and the
east-west crossings use M6, the one horizontal layer among them. A 256-bit bus
fills 16.4 um of M6 tracks at 0.064 um pitch, under a tenth of a column's
height. Return data runs from the east strip over the east column to the
channel, and read data from the channel over the west column to the R output
queue. The bank copy for the arbiter is loaded from ``ret_slot`` across both
columns.

======= ====== ==============================================================
Edge    Pins   Contents
======= ====== ==============================================================
west    316    AR and R channels
east    314    command and return ports
north   114    clocks, resets, register port and scan
south   none
======= ====== ==============================================================

Pins are on M4 at the west and east edges and on M5 at the north edge, at
least 0.48 um apart. The 256-bit buses (``axi_rdata`` and ``ret_data``) lie
within the height of the macro columns that they cross. The pin placer put them there
up to release 1.2. Its choice follows the netlist, so from release 1.3 the
floorplan places every signal pin where release 1.2 has it
(``flow/pin_places.tcl``), and the SoC's floorplan does not change with a new
netlist.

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
net. The grid check must report no unconnected rail or stripe. In the routed
reference (run 12) the M8 straps are 0.288 um wide, each on a rail of its own
net, and their cuts to M9 stand in two rows 0.2 um apart, clear of the cut of
the rail's own stack (run 11). The M9 straps are 0.64 um wide and those of each
net stand 10.8 um apart. A wider strap put M7 pads wider than the 640 nm that
M7 allows into its via stacks (run 12). Both nets pass the grid check, and the
sign-off measured a static drop of 1.36% on VDD and 1.19% on VSS at 61.8 mW
(run 12).

Static IR drop is limited to 2% of the supply on each rail. The block is one
flat level, so the whole of that share is its own, from the M9 pins down. The
drop is computed at TT and 0.70 V with the workload power, so the limit is
14 mV.

Each M9 strap feeds the rails of its net through a stack of 23 ohm, which has
six cuts at every level except V5, whose single cut is half of it. The rails
stop at the macros' halos, and a strap over a halo or a macro lands no stack
on them, so beside a column a rail can be fed from one end only. The worst drop
is on such rails. In the channel the VDD strap at x = 75.96 um stands in the
west column's halo, and the VDD rails run 10.2 um from their west end to the
first stack. In the east strip the VSS rails run 6.4 um from their west end
to their stack. A rail fed from one end over a length L with a current j for
each um drops j r L²/2, four times the drop of a rail fed from both ends over
twice that length, and its stack carries j (L + S/2) for a strap spacing S.
The cells at the column edges draw several times the average, because clock
buffers and repair buffers crowd there.

============================ ========================= =========================
Item                         VDD, channel west edge    VSS, east strip west edge
============================ ========================= =========================
cell power                   17.1 mW, 0.64 uA for each the same
                             um of rail on average
current on the rail          49 uA over 10.2 um        59 uA over 6.4 um, 49 uA
                             (4.9 uA/um), 16 uA of it  of it in three clock
                             in one clock buffer at    buffers at its far end
                             its far end
rail resistance, M1 and M2   28 ohm/um                 28 ohm/um
drop in the rail             7.1 mV (j r L²/2), 7.7 mV 7.6 mV (49 uA at 5.6 um),
                             computed                  6.9 mV computed
via stack M9 to M2           23 ohm, 78 uA, 1.8 mV     23 ohm, 59 uA, 1.4 mV
worst drop on a cell rail    9.5 mV, 1.36%             8.3 mV, 1.19%
macro power                  5.6 mW each, 2.6 mW from  the same
                             the macro's Liberty at
                             the workload and 3.0 mW
                             from the statement of
                             work
via stack M9 to M4           186 of each net for a     the same
                             macro, three on each
                             stripe
worst drop in a macro        2.8 mV, 0.39%             2.5 mV, 0.36%
============================ ========================= =========================

The computed figures are from the sign-off's static analysis of run 12. The
macros reach the M9 pins through their own stacks, so their current does not
add to the drop on the cell rails, and it makes no difference at either worst
point. At the current density of the channel's edge a rail fed from both ends
reaches the limit at a strap spacing of about 25 um, and a rail fed from one
end at a length of about 13 um. A large clock buffer at the unfed end of such
a rail costs about as much as the rest of its cells together.

The M8 and M9 resistances do not enter, since the supply is applied along each
M9 strap, which are the block's pins. The kit gives no resistance for M8 and
M9, and the analysis takes M7's 0.40 ohm per square. If the drop were counted
from the north and south ends of the straps only, each 0.64 um strap would
lose about 110 mV along its length alone.

The grid is kept as built. A VDD strap just east of the west column's halo and
a VSS strap in the east strip would bring the drops to about 0.6% each
(analysis only), but each takes a band of M3, M5 and M7 tracks at a column edge
where the macros' pins enter. Six cuts at V5 in every stack would cost no
routing and gain about 0.1% on each rail, but the grid generator inserted no
rail stack at all with the single-cut V5 excluded, and the cause was not
traced.

The legalizer puts the tree's strongest drivers against the macro halos, at
the unfed ends of the rails. In release 1.4 the worst VSS drop (0.70%) was at a
clock leaf buffer at the east strip's west edge, and in a first 1 GHz layout
the worst VDD drop (1.54%) at a gated subtree's BUFx12f at the channel's west
edge (record 037). From release 1.5 the clock tree stage moves every clock
gate and every BUFx12f and BUFx16f clock driver that stands in such a band,
from a halo edge to the farther of the first VDD and VSS straps away from the
column, onto that strap. The bands are 33.08 to 40.58 um (east edge of the
control region), 76.83 to 87.08 um and 97.88 to 103.83 um (the channel's two
edges) and 140.08 to 146.48 um (the east strip). On the release layout 102
cells moved, and the worst drop is 0.99% on VDD and 0.55% on VSS (run 55).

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
                                                 R output queue and release
                                                 credit on ``axi_rready``
west      out    555 ps     523 ps   480 ps      credit register, R output
                                                 register, port reset gates
east      in     445 ps     633 ps   581 ps      east input register, bank
                                                 copy for the arbiter
east      out    445 ps     633 ps   581 ps      command output register,
                                                 port reset gate
north     both   5000 ps    4967 ps              ``reg_clk`` port registers
scan      both   5000 ps    4967 ps              chain ends, in shift
========= ====== ========== ======== =========== ===========================

The west budgets are short because the fabric crossbar is far away, so every
west input and output is registered at the edge. ``axi_rready`` is the widest
west load, because it moves the R output queue. The bank copy is the longest
east input, because it is loaded across both macro columns. In shift the same
port delays apply against a 10 ns period. With a minimum input delay of zero,
every input register needs a data path longer than its clock insertion delay,
its hold time and 8 ps, so hold buffers are expected on the west and east
inputs.

Inside the block, a cycle gives 1078 ps, or 989 ps of nominal delay under the
late derate. The SRAM read was estimated at 218 ps of access in the
typical-only view, 249 ps with the macro derate, which leaves 829 ps for the
read wire, the 8:1 multiplexer and the read-data register. Placement at 32
queues (Reference placement, run 7, RTL at commit f2a3bd2, ideal clocks) meets
setup, with these worst paths.

=============================== ========== ====================================
Path                            Slack      Start and end
=============================== ========== ====================================
head scan and grant             +11.8 ps   a queue's pending flag, through the
                                           round-robin grant and the lookup of
                                           the granted entry, into each queue's
                                           following slot
allocation                      +53.1 ps   chunk count of the lookup stage into
                                           the command stage tag
bank copy to the arbiter        +56.9 ps   bank copy into the grant register
credit                          +57.6 ps   free-chunk map into the credit
                                           register
SRAM read                       +64.0 ps   not among the eight worst start
                                or more    points, the last of which has
                                           +64.0 ps
=============================== ========== ====================================

The head-scan path has 12 ps in hand under ideal clocks, which the clock tree's
skew can take, so it is the first candidate for an RTL change. At 16 queues the
worst slack was +65.0 ps (run 6, RTL at commit f000202).

Synthesis maps to LVT and RVT. SLVT is used only where placed timing needs it,
at most 28% of the cells. Run 7 uses none.

Speed grade
-----------

From release 1.5 the block has a 1 GHz grade. It keeps the corner, derates,
uncertainties, slew and layer limits and macro power of the 900 MHz grade, as
well as release 1.4's RTL, outline, pins, macro places and power grid. The
west and east port budgets keep their share of the period, and the north port
and scan keep 5 ns. ``constraints/rrob_grades.tcl`` holds both grades. A
tall layout of the 1 GHz grade is signed off under both configurations, so
that it also serves a 900 MHz socket. The wide outline (below) is specified at
1 GHz alone and signed off under ``signoff/rrob_wide.toml``.

========= ====== ====================== ======================
Edge      Dir    900 MHz                1 GHz
========= ====== ====================== ======================
``clk``          1111 ps                1000 ps
west      in     610 ps, 468 ps left    550 ps, 417 ps left
west      out    555 ps, 523 ps left    500 ps, 467 ps left
east      both   445 ps, 633 ps left    400 ps, 567 ps left
north     both   5000 ps                5000 ps
========= ====== ====================== ======================

Cycle budget
~~~~~~~~~~~~

A register-to-register path at SS gets the period less the setup uncertainty,
the clock's spread between launch and capture, the launching flip-flop's clock
to QN and the capturing one's setup time. The figures are those of the worst
internal path of the first 1 GHz layout, from the lookup stage's chunk count
into the command stage's tag (trial G0, record 037).

=============================== ========== ==========
Item                            900 MHz    1 GHz
=============================== ========== ==========
period                          1111 ps    1000 ps
setup uncertainty               33 ps      33 ps
clock spread: launch 340.8 ps   58 ps      58 ps
late, capture 270.8 ps early,
12.2 ps of common path given
back
clock to QN, SDFHx4 SLVT        51 ps      51 ps
setup, SDFHx1                   18 ps      18 ps
left for logic and wire         951 ps     840 ps
the same, nominal (/1.09)       872 ps     771 ps
=============================== ========== ==========

About half of the clock spread is skew of the tree itself: with every derate
at 1.0 the launch clock arrives at 314.2 ps and the capture clock at 285.0 ps,
26.5 ps apart after 2.7 ps of common path. The OCV derates on the unshared
part of the tree add the other 31.3 ps (design review, I8). Useful skew is not
used, since the tree builder balances the registers and the grade closes
without it. An RVT SDFHx1 or SDFHx2, the usual flip-flop, takes 95 to 110 ps from
clock to QN under its load, about twice the SLVT SDFHx4's. The 1 GHz grade
therefore leaves about 110 ps less for logic and wire in every cycle.

Paths
~~~~~

Timed at 1.000 ns with the 1 GHz budgets, release 1.4's layout misses setup by
64.2 ps at 425 of 18,744 endpoints (Path study of release 1.4 at 1 GHz, record
036). Every failing endpoint is register to register. The request table into
the head scan holds 266 of them, and the head scan, the allocation into the
request table, the return write into the buffer and the head scan into the
buffer follow, each within 10 ps of the worst. No port and no SRAM path fails.

The worst path of each failing group holds 12 to 19 logic cells, and its logic
takes 52 to 98% of the time that it has, but on none does the logic alone take
more than the period allows. The wire's own RC is 9 to 35 ps a path. The
buffering that the wire brings costs 29 to 398 ps, most on the head scan paths,
which run out to the shared lookup in the request table and back (179 um of
wire between registers 13 um apart). Release 1.4 has no SLVT cell and is 82%
RVT. Changing only a path's RVT cells to LVT gains 37 to 169 ps, more than the
miss of every group's worst path.

Fixes
~~~~~

Each failing group is mended at its cause, in this order.

1. RTL logic depth. The specification and the locked testbench allow a return
   latency of up to 8 cycles, but the testbench holds the command latency at 4,
   and the head scan, the allocation and the credit each close a loop in one
   cycle (Pipeline). A stage added in one of these loops changes the function
   that the testbench checks, and a stage in the return path would mend no
   failing group. Since the depth fits the period on every path, the RTL is
   kept.
2. Placement. The floorplan, macro places and grid stand. The detour of the
   head scan paths comes from the shared lookup, which placement cannot
   shorten without a change of structure.
3. Threshold voltage. Setup repair sizes and swaps within LVT and RVT first,
   and turns to SLVT only where a miss is left, within 28% of the cells. The
   first 1 GHz layouts used SLVT for 9 to 11% of their cells, but the miss
   that turned repair to it was ``scan_en``, which the flow's constraints
   timed at half the functional period (design review, I1). With the scan
   ports given the whole period, LVT and RVT close the grade, and the release
   layout has no SLVT cell (record 037). LVT takes 24.2% of its cells, against
   18.2% in release 1.4.
4. Sizing, by setup repair.

SRAM access
~~~~~~~~~~~

The macro has only a typical timing view, which the constraints derate by
1.14 late (10% for the view and 4% aging) at SS and TT, 1.10 at FF, and 0.90
early. The derate reaches the macro's clock-to-output arc but not its 50 ps
setup and hold checks, which are the view's own, so the macros' input hold at
FF is an estimate without a view margin (design review, I5). On the release
layout the sign-off's worst read from a macro through the 8:1 read
multiplexer into the read-data register has 347.7 ps of setup slack at SS,
the write-data register reaches the macros' data pins with 270.3 ps, and the
macros' input hold at FF is +10.4 ps (run 55). The read path would still
meet 1 GHz if a slow view of the macro took about 340 ps longer than the
derated typical access. This is a margin against the view and not a
statement about a real SRAM's slow corner.

Register port
~~~~~~~~~~~~~

The crossings of the register port are bounded by one ``clk`` period of the
grade, 1000 ps at 1 GHz. The request and the acknowledge still cross through
two-stage synchronizers, and no step counts cycles of the other clock, so a
faster ``clk`` only shortens an access. The interface specification gives
``clk`` from 50 MHz to 1 GHz. The synchronizers' resolution time is one
``clk`` period less the flip-flop's clock to QN, the gate between the stages
(the reset's NOR2, NAND2 or inverter) and setup. No MTBF figure is computed,
since the kit gives no metastability data.

Hold
~~~~

Faster cells shorten short paths too. The SLVT cells come in during setup
repair, and hold repair follows at both corners on every stage after them. On
the release layout the sign-off reads +7.6 ps of hold at FF with 3,129 hold
cells (record 037). The margins are derived under Hold repair.

Wide outline
------------

Release 1.6 lays out release 1.5's RTL again, unchanged, for a second SoC
whose slot is 1.5 times as wide as tall (231.40 by 154.25 um and 35,700 um2 at
most), under the 1 GHz grade (Speed grade) and the settings of
``flow/outline_wide.tcl``. The tall layout stays the first SoC's. Figures are
those of run 61 (commit 5ce18fe) or of its sign-off, which fails only its
record check, as the wide configuration has no sign-off record yet. Tall
figures are from run 55.

Outline, regions and pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 231.390 by 154.170 um (35,673.4 um2), and the core 1.08 um inside
it holds 4245 sites by 563 rows (229.23 by 152.01 um). The synthesized cells
and macros (17,558.5 um2) with 598 um2 of growth to scan flip-flops fill 52.1%
of it at the start, as in the tall core, and 56,321 placed cells fill 59.1%.

The macros keep their pins on M4 along one side and are not turned by 90
degrees, so each pair of columns faces a vertical channel. Four columns of two
stand in a band from y = 42.144 to 137.760 um, 46.8 um each with 2.016 um
between, the first of each pair mirrored (MY). The contents give the share of
a unit's registers that run 61 placed there.

================ ======== =====================================================
Region           Size     Contents
================ ======== =====================================================
control band     41.06 um request table (99%), command stage (88%), head scan
                 high     queue state (54%), queue map (80%), R output queue
                          (73%), read-data register (63%)
north strip      15.33 um east input register (93%), write-data register
                 high     (73%), valid and error bitmaps (84% and 86%)
west end strip   18.36 um register port registers (all)
columns 1 and 2  33.25 um banks 0 (north) and 1 MY with pins facing east,
                 each     banks 2 and 3 R0 with pins facing west
channel A        30.0 um  free-chunk map (all), rest of the allocator (55%),
                          history registers (65%)
gap              2.0 um   no rows, since the 1.5 um halos overlap
columns 3 and 4  33.25 um banks 4 and 5 MY, banks 6 and 7 R0
channel B        30.0 um  bank addresses and enables (all), head scan lookups
                          and grant (68%), read-data register (36%)
east end strip   15.87 um head scan queue state (32%)
================ ======== =====================================================

Pins stand 0.48 um apart, every tenth track of M5 at the south and north edges
and of M4 at the west edge, at places in um from the south-west corner.

====== ==== ===================================================================
Edge   Pins Groups in order
====== ==== ===================================================================
south  316  AR (47 pins) 26.41 to 48.49, R control (13) 48.97 to 54.73,
            ``axi_rdata`` 55.21 to 177.61
north  314  command (47) 27.37 to 49.45, return control (11) 50.41 to 55.21,
            ``ret_data`` 55.69 to 178.09
west   114  scan chains 0 to 6 at 4.72 to 48.78, chain 15 and the register
            port with ``scan_en``, ``clk`` and ``rst_n`` in its middle at 57.04
            to 96.88, chains 7 to 14 at 98.03 to 149.34
east   none
====== ==== ===================================================================

The south and north groups take two thirds of their edge's 482 places, and each
256-bit bus is centred within 0.6 um of the macro band's middle. Port budgets
go by the ports' names, so the AR and R channels take the ``axi_*`` budgets of
the 1 GHz grade (550 ps in, 500 ps out), the command and return ports the
``cmd_*`` and ``ret_*`` budgets (400 ps each way), and the west edge its own.

Return and read data
~~~~~~~~~~~~~~~~~~~~

The cycles are those of the Pipeline section. The write-data register drives
``wd_in`` of all eight macros, in four pin columns (x = 52.7, 82.7, 151.2 and
181.2 um) at y = 61.7 to 73.9 and 110.5 to 122.7 um, so each bit's tree
reaches both channels. ``rd_out`` lies at y = 42.2 to 54.4 and 91.0 to 103.3 um.

======================= ==== ========= ========= ========= ========= ===========
Stage                   Edge Run 61    Run 61    1.5       1.5       Slack, 61
                             straight  routed    straight  routed    / 1.5 (ps)
======================= ==== ========= ========= ========= ========= ===========
pin to input register   0    29 (85)   29 (86)   4 (27)    4 (28)    +279 / +299
to write-data register  1    8 (40)    8 (40)    3 (12)    3 (18)    +697 / +700
to the eight ``wd_in``  2    171 (196) 372 (430) 174 (223) 342 (389) +358 / +267
``rd_out`` to read data 4    140 (167) 650 (757) 126 (152) 492 (548) +235 / +307
to R output register    5    30 (126)  36 (169)  82 (140)  87 (175)  +375 / +414
to ``axi_rdata`` pin    6    19 (115)  19 (123)  28 (164)  27 (167)  +160 / +122
======================= ==== ========= ========= ========= ========= ===========

Lengths in um are the median (largest) of the 256 bits on the final DEFs,
straight as Manhattan between cell centres, pins and the macro pins' LEF places
(to the farthest macro), routed as the sum of every net on the bit's way.
Slacks are each stage's worst at SS under the 1 GHz functional constraints, in
OpenSTA on the flow's extraction, about 10 ps under the sign-off (record 036).

Control logic
~~~~~~~~~~~~~

In release 1.5 the request table, the head scan and the queue map share the
control region, and the bitmaps the channel. In run 61 the request table
(x = 131 to 220 um) and the head scan's queue state (x = 171 to 225 um) share
the control band's east end, and their path of record 036, a queue's head into
a following slot, runs 186 um pin to pin for 73 um between its registers
(+28.9 ps in the flow). The bitmaps lie far north-west of the head scan, so
the grant into the read stage's error runs 316 um (+31.1 ps) and the return
slot into a valid group's gate 329 um for 43 um (+41.0 ps). The chunk count
runs 251 um from channel A to the command stage (+22.0 ps). Run 61 is 1.8%
SLVT. The sign-off's worst setup is +20.1 ps at SS, on ``axi_rready`` (release
1.5: +15.6 ps), and the session reads +79.0 ps on ``cmd_ready`` and +32.6 ps
or more on the other ports (+50.2 and +35.3 ps).

Power grid
~~~~~~~~~~

The grid generator and straps are the tall outline's (Power grid): M8 every 54
rows, and M9 0.64 um wide at 10.8 um for each net, VSS from x = 6.08 um and
VDD from 11.48 um. Rails in the control band and north strip run the whole
width. In the macro band the halos cut each rail into four pieces, each fed
only by the straps over it, and the gap between the pairs holds no rails.

================ ================ ======================= ======================
Piece            Rails (x, um)    VDD unfed, west / east  VSS unfed, west / east
                                  end (um)                end (um)
================ ================ ======================= ======================
west end strip   1.08 to 17.94    10.40 / 6.46            5.00 / 1.06
channel A        54.19 to 81.19   0.49 / 4.91             5.89 / 10.31
channel B        152.69 to 179.69 9.99 / 6.21             4.59 / 0.81
east end strip   215.94 to 230.31 0.74 / 2.83             6.14 / 8.23
================ ================ ======================= ======================

The VSS strap at 81.68 um and the VDD strap at 151.88 um fall in the halos,
which leaves rails fed from one end over 10.31 and 9.99 um beside the macros,
about the 10.2 um of the tall channel's west edge. The sign-off reads a static
drop of 1.65% on VDD (11.6 mV) and 1.61% on VSS (11.3 mV), within 2%, against
0.99% and 0.55% in release 1.5. The worst points lie on those two pieces, at
(152.8, 113.7) and (81.0, 117.2) um, at slew repair buffers of the write-data
trees by the upper macros' ``wd_in``. Elsewhere the drop is 0.80% at most.

The clock tree stage moved 209 clock drivers out of its bands beside the
macros (Power grid), against 102 in release 1.5. Its bands span the core's
height, though only the macro band's rails are cut, and the two at the gap
(108.68 to 116.44 and 117.44 to 124.88 um) lie over the next column, so 27 of
the 59 drivers centred on a band's strap stand outside the macro band.

Clock and scan
~~~~~~~~~~~~~~

``clk`` enters at the west edge on M4 at y = 80.08 um, in the register port
group, where the tall outline takes it from the north. The sign-off reads a
mean latency of 300.3 ps at SS and a skew (spread of arrivals) of 43.1 ps
(release 1.5: 303.7 and 41.2 ps). The project's trunk script puts 95.0% of
11,217 um of trunk on M5 to M7 (95.6% of 11,894 um). The farthest register, a
request table tail at (220.7, 18.0) um, is 282.8 um from the pin (293.4 um),
the longest path down the tree, hop by hop, 411 um (480 um), and the latest
arrival at SS an R output queue register in channel B. The tree left -48.5 ps
of hold at SS on the east input register, and after repair the sign-off reads
+20.0 and +7.5 ps at SS and FF with 1,712 hold cells (+21.6, +7.6 and 3,129).

Scan is stitched by place into 15 chains of 550 or 551 flip-flops on ``clk``
and one of 54 on ``reg_clk`` by the register port. Each ``clk`` chain takes a
horizontal strip, the chains stacked from the south edge up, runs east along
its strip's south half and back along its north half, and ends where it
starts, at the west edge. The ports stand by
chain number in two spans (1.08 to 55.5 and 98.0 to 152.5 um), but chains 0 to
8 lie within y = 1.5 to 46.0 um, so the ports of chains 7 to 10 stand 41 to
59 um north of their strips, of chains 2 to 6 and 11 up to 18 um.

Release layout
~~~~~~~~~~~~~~

The release layout (run 66) keeps run 61's outline, band, pins and regions,
and changes what design review J and the levers of record 042 found:

============================= ================== ==============================
Item                          Run 61             Release layout
============================= ================== ==============================
columns (x of west edges, um) 19.44, 82.69,      19.16, 83.53, 116.78, 181.15
                              117.94, 181.19
channels                      30.0 um            31.12 um
between the pairs             2.0 um, no rows    none, the pairs abut
end strips, west / east       18.36 / 15.87 um   18.08 / 15.91 um
longest rail end beside a     10.31 um           5.75 um
macro to a strap of its net
clock-driver bands            the core's height, beside each macro's rows,
                              every halo edge    edges with rows only
scan ports                    by chain number    at the middle height of each
                                                 chain's strip
extraction in the flow        the router's       the sign-off's (record 041)
FF in the flow                slow derates       its own, no aging (record 040)
============================= ================== ==============================

The columns stand where each halo edge beside rows has an M9 strap 0.35 to
0.78 um outside it, so that the rails of one net run at most 5.75 um from a
strap beside the channels and the end strips. The two halo edges between the
pairs adjoin no rows. Each main chain takes the i-th fifteenth of the
``clk`` scan cells from the south, so nine strips lie in the control band;
their ports stand at the strips' middle heights of run 61's placement, at
5.3 to 39.7 um, and those of chains 9 to 11, whose strips the register port
covers, beside it at 53.5, 55.5 and 97.5 um. The sign-off figures of the
release layout are those of record 042.

Power integrity
---------------

The specification limits the static drop to 2% of 0.70 V on each rail at TT
with the workload's power. Both SoCs train and test LPDDR5 with checkerboards
and with return streams in which each beat is the complement of the one
before, and the block has no say over the data it is given, so the limit must
hold for any data. The sign-off judges the drop at the testbench's workload.
The project's own analysis (``make check-drop-data``, record 046) judges it
with every bit of the write data and the read data flipping in every cycle
and the rest of the block at the workload, and it matches the sign-off at the
workload within 0.1 points on the same layout. The release aims at 1.6% there.

Cause
~~~~~

Up to release 1.6 one write-data register drove the data pins of all eight
macros in every write, through about 2,600 buffers on the tall layout and
3,200 on the wide one. These trees drew 5.2 to 5.9 mW at the workload's 0.445
toggles a cycle and 11.7 to 13.2 mW at one toggle a cycle. Their slew buffers
stand beside the macros' data pins, where the rails stop at the halos and are
fed from one end (Power grid), and every worst point of record 044 is one of
them. With the write data flipping in every cycle the drop reached 2.01% on
VDD on the tall layout and 2.20% on VDD and 2.13% on VSS on the wide one. The
wide layout's clock root stood at the core's west edge, where the rails run
10.4 um from the edge to the first VDD strap (design review J7).

Fix
~~~

============================= =================================================
Lever                         Change
============================= =================================================
activity (RTL)                a write-data register for each half of the
                              banks, loaded only for a write to its half
                              (Memories)
placement, clock              clock drivers, the root included, leave the
                              one-ended rails at the core's west and east
                              edges, as they leave those beside the macros
placement, trees              at global route, after the last repair, every
                              buffer, inverter and delay cell of the
                              write-data trees that stands on a one-ended rail
                              beside a macro or the core's edge moves onto the
                              far strap of that rail, and is then legalized
data slew                     data pins over the 75.3 ps aim on the extracted
                              wires get a round of slew repair with 74.5 ps as
                              their limit, in the ECO stage
grid                          unchanged
============================= =================================================

At most one write-data register loads in a cycle in the functional mode: the
two clock gates' enables exclude each other, and ``accept`` is low in reset
and for a dropped return (design review K5). So whatever the data and the
order of the banks, the two halves' trees together toggle at most once a
cycle. The static drop is linear in the currents, so its worst case over all
data is one half's trees at one toggle a cycle with the other's still, and
the analysis runs both halves so. Returns can go to one half for as long as
the scheduler likes, so the average rate is the measure. In shift both
registers load, at the shift clock's 5 ns. The burst of current just after
each edge is not analysed, since the specification sets a static limit.

The two halves' trees hold 3,656 buffers and inverters on the tall layout and
3,878 on the wide one, against 2,623 and 3,197 for the single register. At one
toggle a cycle each half draws 56 to 60% of what the single register's trees
drew, and at the workload the two halves draw 3.2 and 3.1 mW together, against
5.5 and 5.2 mW (design review K10, on the layouts before lever T).

The split alone did not bring the worst case under the limit (design review
K1 and K2). Each column's data pins face its own edge of the channel, so on
the tall layout the west half's trees still stood at the west edge of the
channel, where the VDD rails run 10.2 um to their first stack. On the wide
layout the two registers stand along the return bus, and some cells of each
half's trees lie in the other pair's channel. The worst drop is set by the
current at the unfed end of a rail, not by the block's total, so the trees'
cells had to leave those ends. They move up to 10.2 um away from the pins
they drive, which costs a little of the trees' slew, and the ECO stage mends
the pins that then read over the slew aim.

The grid stays as built. An extra strap of each net just outside every halo
edge would feed those rails from both ends, but its stacks take M3, M5 and M7
tracks and M4 landings at the edge where the macros' pins enter (Power grid),
and the placement lever met the aim without it.

Cost and result
~~~~~~~~~~~~~~~

The levers were judged one at a time, each on the layout before it, at the
sign-off's slack, electrical, power, drop and clock checks, and the worst-case
drop by the project's analysis with the write data alone (record 047).

=========================== ============ ============ ============ ============
Figure                      Tall, 1.6    Tall, 1.7    Wide, 1.6    Wide, 1.7
=========================== ============ ============ ============ ============
setup, func SS              +15.6 ps     +41.4 ps     +28.7 ps     +32.9 ps
hold SS / FF                +21.6 /      +16.3 /      +9.6 /       +14.9 /
                            +7.6 ps      +6.0 ps      +6.1 ps      +6.1 ps
power / standard cells      48.4 /       47.3 /       49.0 /       47.6 /
                            18.3 mW      17.2 mW      18.9 mW      17.4 mW
cell area                   7,893 um2    8,154 um2    8,060 um2    8,293 um2
placed cells / hold cells   56,426 /     56,795 /     55,613 /     57,967 /
                            3,129        1,482        923          1,342
drop at the workload, VDD / 0.99 /       0.67 /       1.03 /       0.52 /
VSS                         0.55%        0.64%        0.96%        0.58%
worst case, write data      2.01 /       0.65 /       2.20 /       1.25 /
alone, VDD / VSS            1.06%        0.94%        2.13%        1.19%
data slew, SS               75.3 ps      74.6 ps      79.8 ps      74.8 ps
=========================== ============ ============ ============ ============

The worst case of release 1.6 has both halves at one toggle a cycle, since it
had one register; that of release 1.7 is the worse of its two halves. The
tall layout's VSS drop at the workload rose over its 0.61% aim, because the
trees' cells gather east of the VDD strap at 87.08 um, half-way between two
VSS straps.

Planned size
------------

The statement of work estimates about 48,000 placed cells, and the
architecture reached that figure with 32 queues of about 1,000 cells each. The
block as built places about 59,500 cells at 16 queues, the least that the plan
allows, so the planned size is corrected to the measured one. The sign-off's
planned-size ceiling of 96,000 cells, twice the estimate, is kept, because
synthesis settings alone move the count by about half.

Cells by unit, from the routed reference (run 12, RTL at commit 71fdd7f). A
cell's name starts with its unit, and cells that the flow adds have names of
their own.

=================== ========== ========= =======
Unit                Synthesis  Placement Final
=================== ========== ========= =======
``u_alloc``         2,937      2,848     2,834
``u_req_table``     6,798      6,758     6,738
``u_ret_write``     4,827      4,720     4,707
``u_head_scan``     5,888      5,701     5,647
``u_buffer``        6,046      5,831     5,800
``u_regs``          4,671      4,628     4,617
reset synchronizers 9          9         9
top level           5,132      4,866     4,785
added by the flow   0          17,903    24,396
total               36,308     53,264    59,533
=================== ========== ========= =======

The sign-off counts 59,540 placed cells on the final layout, the table's
total and seven tie cells. The estimate was off in three places.

* A queue costs about 480 cells at synthesis and 670 at placement (run 6), not
  1,000. Each queue keeps its slots, counters and copies of the request behind
  its head, but the valid lookups are shared by all queues.
* The units that do not scale with the queues take about 27,600 cells at
  synthesis, where the estimate left about 16,000. The free-chunk map and its
  first-fit search, the 512-bit valid and error bitmaps, 64 request entries,
  the 256-entry queue map in the ``clk`` domain and the wide write and read
  data registers of the buffer were counted low. Every one of the 8,213
  registers is a scan flip-flop with only a ``QN`` output, so the top level
  also holds an inverter at each registered output port.
* The flow adds 24,396 cells, 41% of the final count, where the estimate
  counted only hold buffers on the macro inputs and scan repair.

The cells that the flow adds, in the final layout:

====================== ====== ==============================================
Kind                   Cells  Reason
====================== ====== ==============================================
timing repair buffers  10,006 setup at SS with the grade's derates, in the
                              wide lookups and bitmaps
slew repair buffers    7,689  the 80 ps data slew limit at SS, which a small
                              ASAP7 driver meets only at low fanout, on the
                              select and enable nets of the bitmaps, the
                              queue map and the SRAM data
hold buffers           4,359  the macros' 50 ps hold at every input, and hold
                              at FF between registers across the clock tree
clock tree buffers     855    847 in the trees and one on each SRAM clock pin
                              after the tree
rebuilt logic          772    cells that timing repair wrote anew
port buffers           715    one at each port, so that the sign-off's
                              driver and load meet a known cell
====================== ====== ==============================================

Scan takes no cells of its own, because scan flip-flops replace the
flip-flops one for one and the chains are stitched through their scan inputs.

The table gives release 1.0. Release 1.1 (run 21) places 59,488 cells, among
them 912 spare cells (Spare cells) and 802 clock buffers, 786 in the trees and
two for each SRAM.

Spare cells
-----------

Spare cells let a late logic fix be made in metal alone. From release 1.3 they
are placed by a stage of their own (``flow/spares.tcl``) after the scan swap
and before global placement, on free sites between the taps, and held FIRM, so
that the placer puts the logic round them. Release 1.1 added them after global
placement and legalized them into the placed logic, which cost 10 to 27 ps of
setup at SS (record 028). The outline and the starting utilization of 52% are
set without them, and their area is counted apart (see Area below).

Kinds and mix
~~~~~~~~~~~~~

Every cluster holds the same 34 spares and four tie cells.

========= ======================== ======= ========================================
Kind      Cell                     Cluster Use in a fix
========= ======================== ======= ========================================
``inv``   ``INVx2_ASAP7_75t_L``    6       polarity behind a ``QN``-only flip-flop,
                                           a multiplexer select, a short repeater
``buf``   ``BUFx4_ASAP7_75t_L``    2       repeater or hold delay
``nand2`` ``NAND2x1_ASAP7_75t_L``  4       any small function, with the inverters
``nor2``  ``NOR2x1_ASAP7_75t_L``   4       the same
``aoi21`` ``AOI21x1_ASAP7_75t_L``  2       and-or terms in one cell
``oai21`` ``OAI21x1_ASAP7_75t_L``  2       or-and terms in one cell
``aoi22`` ``AOI22x1_ASAP7_75t_L``  2       and-or terms in one cell
``oai22`` ``OAI22x1_ASAP7_75t_L``  2       or-and terms in one cell
``ao22``  ``AO22x1_ASAP7_75t_L``   4       2:1 multiplexer with an inverter on the
                                           select, because the kit has no MUX2
``xor2``  ``XOR2x2_ASAP7_75t_L``   1       compare or parity, XNOR with an inverter
``sdfh``  ``SDFHx1_ASAP7_75t_R``   4       a new register or pipeline stage
``icg``   ``ICGx2_ASAP7_75t_L``    1       gating a new group of registers
``tielo`` ``TIELOx1_ASAP7_75t_L``  3       holds the spare inputs low
``tiehi`` ``TIEHIx1_ASAP7_75t_L``  1       output open, a constant 1 for a spare
                                           input that a fix leaves unused
========= ======================== ======= ========================================

The mix follows what the units are built of. The synthesized netlist holds
these cells by function.

=================== ======= =====
Function            Cells   Share
=================== ======= =====
AO and OA           12,182  33.5%
inverters           9,113   25.1%
flip-flops          8,213   22.6%
AND and OR          5,137   14.1%
NAND and NOR        1,070   2.9%
AOI and OAI         246     0.7%
adders and majority 146     0.4%
clock gates         125     0.3%
XOR and XNOR        59      0.2%
buffers and ties    19      0.1%
total               36,310
=================== ======= =====

Half of the logic is non-inverting AND, OR, AO and OA cells. The spares give
that logic as NAND, NOR, AOI and OAI cells with inverters, which build any such
gate with one cell more, and as AO22, which is also the multiplexer. Inverters
are the largest kind of spare because every flip-flop has only ``QN``.
Flip-flops are 12% of the spares by count, about half their share at synthesis,
because an SDFHx1 has four times the area of a NAND2. Buffers are 6% although
synthesis uses almost none, because the flow's repairs add about 23,600 and a
late timing or hold fix is most often one more buffer. One clock gate and one
XOR per cluster cover the rare fix that needs them.

The logic spares are LVT, the faster flavour that synthesis maps to, because a
late fix is usually on a path with little slack. The spare flip-flops are RVT
like nearly all of the design's registers, so that a spare's clock-to-output
and hold time are those of the registers round it.

Amount and spread
~~~~~~~~~~~~~~~~~

26 clusters of 38 cells give 988 cells, 1.64% of the 60,281 standard cells of
the final layout of release 1.3. A cluster column runs down the middle of the
data channel and of the east strip, the control region has two columns, and one
cluster stands above and one below each macro column, near the north and south
edges. The regions are taken between the macros' keep-outs.

======================= ========== ======== ======== ========================
Region                  Cell width Clusters Pitch    Names
======================= ========== ======== ======== ========================
control, west column    39.5 um    5        45.8 um  ``w0`` to ``w4``
control, east column               6        45.8 um  ``w5`` to ``w10``
data channel            27.0 um    6        38.2 um  ``c0`` to ``c5``
east strip              13.1 um    5        45.8 um  ``e0`` to ``e4``
above the macro columns 18.0 um    2                 ``n0`` (west), ``n1``
                        high                         (east)
below the macro columns 18.0 um    2                 ``s0`` (west), ``s1``
                        high                         (east)
======================= ========== ======== ======== ========================

The control region's worst setup paths, from the allocator and the request
table to the head scan and the command stage, run down its middle: 83% of the
pins of the 400 worst paths at SS lay between x = 12 and 32 um when its
clusters still stood there (record 028). Its clusters therefore stand in two
columns 5 um inside its west and east edges, the east column staggered by half
a pitch and ending at the core's edges, with the pitch the largest that keeps
every point of the region within 24 um (23.6 um at 45.8 um). The west column
lies next to the west port group, the east strip's next to the east port group,
and the clusters above the macro columns next to the north port group.

Clusters are numbered from south to north. In a region of width w, one column
of clusters at a pitch p keeps every point within the square root of
(w/2)² + (p/2)² of a cluster. The pitch is the largest that keeps this within
24 um, shortened so that the clusters divide the core height evenly. The
target is 25 um, and the remaining 1 um is left for the spread of a cluster's
cells, whose centre lies up to 0.8 um from its site where taps push them
aside. A spare 25 um away is reached
with at most about 35 um of wire each way, 5.4 fF on M3, which an INVx2 spare
drives at about 40 ps of transition at SS, within the 80 ps data limit, so a
fix needs no repeater of its own.

The cells of a cluster are placed in six rows about its site, each cell
followed by a gap of its own width and moved past any tap in its way, so that
the cluster covers about 6 by 1.6 um at half density.

Wiring
~~~~~~

Every spare input is tied low through the low ties of its own cluster, one
TIELO for every 32 pins, except the flip-flops' ``CLK``, ``SE`` and ``SI``.
Every output is left open, that of the TIEHI included, except the flip-flops'
``QN``. The spare flip-flops are scan cells like the others: ``SE`` is on
``scan_en``, and ``SI`` and ``QN`` are stitched into the chains by place, so a
register that a fix makes from a spare is tested and flushed. Only ``D`` is
tied. A spare flip-flop never starts or ends a chain, since the port buffer of
``scan_in`` or ``scan_out`` can't be put on the net of a dont_touch cell; the
stitching trades it with the nearest other register.

Every spare, the ties and the tie nets are set dont_touch when they are created,
so that repair, resizing and buffering leave them as placed. The clock tree
stage frees the spare flip-flops while the tree is built, because the tree
builder stops at a flip-flop that it may not touch, and sets them dont_touch
again right after.

Clock of the spares
~~~~~~~~~~~~~~~~~~~

The spare flip-flops' ``CLK`` is joined to ``clk`` before the clock tree, so
that the tree builder gives each of them a leaf like any other register. A fix
then wires only ``D`` and ``QN``, the spare's clock arrival is already part of
the signed-off tree, and no clock net is touched. This costs the clock load of
104 flip-flops, about 1.3% of those on ``clk``. The spare clock gate's ``CLK``
is tied low like its other inputs, because a fix that gates a group of
registers moves those registers' clock pins in any case.

Names
~~~~~

Each spare is named ``spare_<cluster>_<kind>_<n>``, with the cluster and kind
names above and n counted from 0 within the cluster (``spare_c3_ao22_2``). The
ties are ``spare_<cluster>_tielo_<n>`` and ``spare_<cluster>_tiehi_0``, and the
tie nets ``spare_<cluster>_low_<n>``. The pattern ``spare_*`` finds every
spare, tie and tie net, and ``spare_*_tie*`` the ties alone.

Area
~~~~

=============================== =============================================
Item                            Value
=============================== =============================================
spare cells                     988: 884 spares, 78 TIELO and 26 TIEHI
spare area                      127.4 um2, 4.9 um2 a cluster, 0.37% of the
                                core
utilization at the start        52%, unchanged, since the core is sized
                                without the spares
placed utilization              60.0% in release 1.3 (run 33), 58.0% in
                                release 1.1
die                             154.224 by 231.390 um (35,685.9 um2),
                                unchanged
=============================== =============================================

``make check-spares`` runs ``scripts/spare_report.py`` on the final DEF. It
lists every spare by cluster, kind and place, and fails unless every cluster
holds all of its kinds, every spare input but a flip-flop's ``CLK`` is on a low
tie of its own cluster, every such ``CLK`` is reached from ``clk`` through the
clock tree, every spare output is open, and every point of the cell rows lies
within 25 um of a cluster's centre. It also fails unless every spare
flip-flop has ``SE`` from ``scan_en`` through buffers and an even number of
inverters, ``SI`` fed from a scan cell's ``QN`` or a ``scan_in`` port, and
``QN`` leading only to scan inputs or a ``scan_out`` port. On the final layout
of release 1.3 the farthest point is 24.0 um away, in the east strip at
(140.1, 184.5) um.

Release 1.1 (run 21) carries the spares together with the clock tree built to
44 ps, so the sign-off's figures below hold both changes against release 1.0
(run 18).

============================ ================== ==================
Sign-off figure              Release 1.0        Release 1.1
============================ ================== ==================
setup, func SS / FF          +53.3 / +251.1 ps  +38.0 / +239.4 ps
hold, SS / FF                +31.8 / +9.9 ps    +21.8 / +10.6 ps
placed cells                 59,540             59,488, 912 spares
cell area                    8,033 um2          8,177 um2
clock power / total power    2.90 / 61.81 mW    3.00 / 62.03 mW
============================ ================== ==================

Setup at SS fell by 15 ps. Release 1.1's clusters were put in after global
placement and legalized into the placed logic of the control region's middle
and the channel, where the worst paths run. On one global placement that cost
26.6 ps on release 1.1's RTL and 10.6 ps on release 1.3's (record 028). The
spare flip-flops add about 0.1 mW of clock power.

Release 1.3 places the clusters before global placement, off the control
region's middle, with release 1.2's pins and a round of hold repair on the
routed layout (run 33).

============================ ================== ==================
Sign-off figure              Release 1.2        Release 1.3
============================ ================== ==================
setup, func SS / FF          +38.0 / +239.4 ps  +43.5 / +246.7 ps
hold, SS / FF                +21.8 / +10.6 ps   +33.7 / +12.4 ps
placed cells                 59,488, 912 spares 62,248, 988 spares
cell area                    8,177 um2          8,408 um2
clock power / total power    2.99 / 61.90 mW    2.90 / 61.79 mW
============================ ================== ==================

Metal-only change of release 1.2
--------------------------------

Release 1.2 resets ``CTRL.INTAKE_EN`` to 0. The change is one reset value of
``u_regs.intake_enable``, whose next state in release 1.1 is

    D = q & ~write | wdata[0] & write | ~reset

from one AO221 (``u_regs._7048_``) whose C pin is the reset's complement. In
release 1.2 it is

    D = (q & ~write | wdata[0] & write) & reset

which is the AO221's output ANDed with the reset, since the reset term of the
AO221 is then masked. The layout stage (``flow/spare_eco.tcl``) builds it from
two spares and no other cell:

=============================== ======================== ======================
Cell                            Inputs                   Output
=============================== ======================== ======================
``spare_n0_inv_5`` (INVx2)      the AO221's output       ``eco_intake_enable_n``
``spare_n0_nor2_3`` (NOR2x1)    ``eco_intake_enable_n``, ``eco_intake_enable_next``,
                                a leaf of the reset's    to the register's D
                                complement
=============================== ======================== ======================

The stage takes the free spare of each kind nearest the register, in cluster
``n0`` above the west macro column, about 17 um from it. The reset's
complement is taken from the leaf of the reset tree nearest the NOR2
(``net111773``, two buffers below the AO221's ``net108349``), found by walking
the tree's buffers and inverters from the reset synchronizer and keeping the
polarity. That leaf is routed only on M1 to M4, so its branch stays low, where
``net108349`` reaches M6.

The register's D pin leaves the AO221's net, the two spares' inputs leave
their low tie, and the new nets are made. The wires of the AO221's net and of
the tie net are destroyed, and those two and the new nets are routed again by
an incremental global route and a detailed route, the AO221's net and the new
nets on M2 and M3 alone. The tie net keeps the layers of its first route so
that the router can lay its remaining wires as before. The reset leaf keeps its
wires and gains one branch. No cell is added, removed, resized or moved, and
the filler cells stay where they are, so there is nothing to refill. The stage
writes the spares that it used (``used_spares.txt``), which
``make check-spares`` accepts, and the nets that it touched.

The change alters the masks of M1, V1, M2, V2 and M3. The cell pins are on M1,
so each new connection needs a V1 cut and its M1 landing, and the wires between
the register and the cluster need one layer each way. M4 to M9 and V3 to V8,
the base layers and the fill are those of release 1.1, which
``scripts/eco_compare.py`` and the sign-off's ``[frozen]`` table check.

Sizes and margins
-----------------

=================================== ===========================================
Item                                Figure
=================================== ===========================================
placed cells                        59,540 at 16 queues in the final layout
                                    (run 12), the corrected planned size,
                                    against the statement of work's estimate
                                    of about 48,000 (Planned size)
hold buffers on macro inputs        about 1,600 with one write-data register
                                    for all banks, against about 10,500 with a
                                    register for each bank, at about five for
                                    each input (estimate)
release rate                        0.998 beats per cycle against 0.889
                                    (testbench, RTL at commit 71fdd7f)
return latency                      6 cycles, two inside the limit of 8
                                    (testbench, same RTL)
command latency                     4 cycles, one inside the limit of 5, with
                                    no command waiting (testbench, same RTL),
                                    and up to the limit after a stall
static IR drop                      1.36% on VDD and 1.19% on VSS, about two
                                    thirds and three fifths of the limit
                                    (run 12)
=================================== ===========================================

RTL freeze
----------

The RTL is frozen at commit 71fdd7f, the last RTL change, after the full
sign-off of the routed reference passed on it (run 12). An RTL change after
the freeze needs a reason from a report, a review or a failing test, which its
commit message and its run record give.
