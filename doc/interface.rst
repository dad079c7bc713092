Interface of rrob
=================

``rrob`` is the read reorder buffer of one LPDDR5 controller. It accepts AXI4
read requests on its west edge, reserves buffer space for each one, passes a
tagged command to the scheduler on its east edge, stores the returned beats in
whatever order they come back, and releases them on the AXI R channel in the
order that AXI requires for each ID. A register port on its own clock holds the
queue map, the enables, error status and occupancy counters.

Everything that a testbench needs in order to check the block from its ports is
stated on this page. The internal pipeline is described in the plan.

Terms
-----

Chunk
   64 bytes of buffer, two beats. There are 256 chunks, numbered 0 to 255.

Slot
   One 32-byte beat of buffer. Slot ``s`` belongs to chunk ``s >> 1``. There
   are 512 slots.

Request
   One accepted AR transfer. Its length is ``axi_arlen + 1`` beats, 1 to 8.

Tag
   The number of the first chunk reserved for a request. Beat ``i`` of a
   request with tag ``t`` lives in slot ``2*t + i``.

Queue
   An ordered list of requests. Each AXI ID maps to one queue through the queue
   map. The number of queues is the parameter ``NUM_QUEUES`` (16 to 48).

Cycle
   One period of ``clk``. Edge ``n`` is the rising edge of ``clk`` at which a
   transfer is sampled.

Parameters
----------

=============== ======= ===================================================
Name            Value   Meaning
=============== ======= ===================================================
``NUM_QUEUES``  16      number of ordering queues, 16 to 48
=============== ======= ===================================================

Sizes that do not change: 64 request entries, 256 chunks, 512 slots, 8-bit
AXI ID, 34-bit address, 256-bit beats.

Ports
-----

All ports but ``reg_*`` and the resets are synchronous to ``clk``. The
``reg_*`` ports are synchronous to ``reg_clk``.

West edge, AXI read channels:

================= ==== ===== ===================================================
Port              Dir  Width Meaning
================= ==== ===== ===================================================
``axi_arvalid``   in   1     AR transfer offered
``axi_arready``   out  1     AR transfer accepted when both are high at an edge
``axi_arid``      in   8     AXI ID
``axi_araddr``    in   34    byte address, passed to the scheduler unchanged
``axi_arlen``     in   3     beats minus one; 32-byte INCR beats only
``axi_rvalid``    out  1     R beat offered
``axi_rready``    in   1     R beat taken when both are high at an edge
``axi_rid``       out  8     ID of the request that the beat belongs to
``axi_rdata``     out  256   beat data, as returned on ``ret_data``
``axi_rresp``     out  2     0 (OKAY), or 2 (SLVERR) for a beat returned with
                             ``ret_err`` set
``axi_rlast``     out  1     last beat of its request
================= ==== ===== ===================================================

East edge, scheduler command and return beats:

================= ==== ===== ===================================================
Port              Dir  Width Meaning
================= ==== ===== ===================================================
``cmd_valid``     out  1     command offered
``cmd_ready``     in   1     command taken when both are high at an edge
``cmd_tag``       out  8     first chunk reserved for the request
``cmd_addr``      out  34    ``axi_araddr`` of the request
``cmd_len``       out  3     ``axi_arlen`` of the request
``ret_valid``     in   1     return beat present; there is no backpressure
``ret_slot``      in   9     slot of the beat, ``2*cmd_tag + beat``
``ret_data``      in   256   beat data
``ret_err``       in   1     the beat carries an error
================= ==== ===== ===================================================

North edge, clocks, resets, register port and scan:

================= ==== ===== ===================================================
Port              Dir  Width Meaning
================= ==== ===== ===================================================
``clk``           in   1     main clock, 1 GHz (900 MHz in the 900 MHz grade)
``rst_n``         in   1     main reset, active low, asynchronous assertion
``reg_clk``       in   1     register port clock, 100 MHz, asynchronous to
                             ``clk``
``reg_rst_n``     in   1     register port reset, active low, asynchronous
                             assertion
``reg_req``       in   1     four-phase request
``reg_write``     in   1     1 for a write, 0 for a read
``reg_addr``      in   9     word address
``reg_wdata``     in   32    write data
``reg_ack``       out  1     four-phase acknowledge
``reg_rdata``     out  32    read data, valid while ``reg_ack`` is high
``reg_error``     out  1     the access was refused or aborted, valid while
                             ``reg_ack`` is high
``scan_en``       in   1     scan shift enable; held at 0 in functional use
``scan_in``       in   16    scan chain inputs
``scan_out``      out  16    scan chain outputs; not defined in functional use
================= ==== ===== ===================================================

Output values while not valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``axi_rvalid`` is low, ``axi_rid``, ``axi_rdata``, ``axi_rresp`` and
``axi_rlast`` are 0. While ``cmd_valid`` is low, ``cmd_tag``, ``cmd_addr`` and
``cmd_len`` are 0. While ``reg_ack`` is low, ``reg_rdata`` and ``reg_error``
are 0. A testbench checks these values in every cycle after reset.

Handshakes
----------

AR, R and command transfers follow the AXI rules. A transfer takes place at an
edge where valid and ready are both high. Once ``axi_rvalid`` or ``cmd_valid``
is high, it stays high, with its payload unchanged, until the transfer takes
place, unless ``rst_n`` falls. ``axi_arready`` may rise and fall in any cycle,
whether ``axi_arvalid`` is high or not. ``axi_rready`` and ``cmd_ready`` may be
low for any number of cycles.

Normal operation
----------------

Intake
~~~~~~

An accepted request reserves ``ceil((axi_arlen + 1) / 2)`` contiguous free
chunks, 1 to 4, the lowest-numbered such run (first fit). Runs do not wrap
from chunk 255 to chunk 0. It also takes one of the 64 request entries and is
appended to the tail of the queue that the queue map gives for its ID at the
time of acceptance.

``axi_arready`` is a registered credit. It is high only when every request
already accepted and not yet allocated, and one more, are certain to find an
entry and a run of chunks. The block counts the free entries and the free
aligned groups of four chunks (chunks ``4k`` to ``4k+3``), two groups for each
request, because a first-fit run can straddle two groups. When no accepted
request waits for allocation, ``axi_arready`` is also high if an entry is free
and a run of four free chunks exists at any alignment, so that 64 requests of
eight beats can be outstanding at once. ``axi_arready`` is low while intake is
disabled (``CTRL.INTAKE_EN`` = 0) and during reset. Intake is disabled after
every main reset until ``CTRL`` is written (see Bring-up).

Commands
~~~~~~~~

Each accepted request produces exactly one command, in the order of
acceptance. ``cmd_tag`` is the first reserved chunk, ``cmd_addr`` and
``cmd_len`` are the request's ``axi_araddr`` and ``axi_arlen``. With
``cmd_ready`` high from the AR transfer on, the command transfer comes at most
5 cycles after it, which is the requirement. If in addition no earlier command
is waiting in the block, which means that every earlier command transfer has
come at edge ``n`` or before, an AR transfer at edge ``n`` gives a command
transfer at edge ``n + 4``. After ``cmd_ready`` has been low, the commands that
waited leave one per cycle once it is high again. With ``cmd_ready`` high at
every edge from edge ``r`` on, each command transfer comes no later than the
latest of three edges: edge ``r``, the edge after the previous command
transfer, and the edge 5 cycles after its own AR transfer. A request accepted
behind those that waited can therefore take 5 cycles until the block has
caught up. The block never offers a command before the request's buffer space,
entry and queue link are in place, so a return may come in the cycle after the
command transfer.

Returns
~~~~~~~

The scheduler returns beat ``i`` of the command with tag ``t`` on slot
``2*t + i``, at most one beat per cycle, in any order, mixed freely between
commands. Each accepted return is stored. A return for beat ``i`` of a request
is accepted when the request is outstanding, ``i`` is within its length, and
that slot has not been written since the request was accepted. Other returns
are dropped, as described under errors.

The scheduler must return a beat only after the command transfer, and only
once. The block keeps working whatever the scheduler returns, and its counts
stay consistent, but it cannot tell a stray return from a real one by its slot
alone, so it does not protect the data against one. A return sampled earlier
than the command transfer, to a chunk that is reserved for that request, is
either dropped as a return to a free chunk or stored as the request's beat.
When it is stored, the request can be released with the stray data, and the
request's own return is then dropped (as a duplicate while the chunk is still
reserved, as a return to a free chunk after that), or stored as a beat of a
later request that has reserved the chunk again.

Release
~~~~~~~

Requests in one queue are released in the order in which they were accepted,
and the beats of a request in slot order, each request's beats before any beat
of the next request of that queue. Requests in different queues are released
in any order relative to each other, and their beats may interleave on R. AXI
allows this, because requests with one ID always share a queue. Requests with
different IDs that share a queue are ordered too.

A beat is releasable when it has been returned and every earlier beat of its
queue has been released. One beat is granted per cycle at most, by a round
robin over the queues that have a releasable beat. A queue can be granted in
every cycle.

``axi_rid`` is the request's ID. ``axi_rlast`` is high on its last beat.
``axi_rresp`` is 2 (SLVERR) for a beat whose return had ``ret_err`` set, else
0 (OKAY). ``axi_rdata`` is the stored ``ret_data``. While
``CTRL.RELEASE_EN`` is 0 no new beat is granted. Beats already granted still
leave on R.

A chunk returns to the free pool once its beats have been read from the
buffer, at most one chunk in a cycle, and the request's entry once its last
beat has been read. Both can be reserved again before the beats have left on
R.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block takes one return beat per cycle. Under sustained returns in random
order, with ``axi_rready`` and ``cmd_ready`` high and the intake kept busy, at
least 8 beats leave on R in every 9 cycles on average
(``release_beats_per_cycle`` of 0.889 or more), whatever the IDs and lengths of
the requests.

Return latency is counted from the edge at which a return is sampled to the
edge at which its beat is transferred on R. It is at most 8 cycles, and 6 in
the design, for a beat that becomes releasable when it returns and then wins
arbitration at once: ``axi_rready`` is high, and no other releasable beat is
granted ahead of it. It holds whatever returns to the same buffer bank follow
it.

Command latency is counted from the AR transfer to the command transfer. It
is at most 5 cycles, and 4 in the design when no earlier command is waiting,
with ``cmd_ready`` high, whatever the state of the table and the chunk map,
because ``axi_arready`` accepts only requests that will find space.

Data patterns
~~~~~~~~~~~~~

The block meets its power and static drop limits for any data on ``ret_data``
and R, the patterns of LPDDR5 training and test included, such as
checkerboards and streams in which each beat is the complement of the one
before. From release 1.7 a stored beat reaches only the data inputs of the
half of the buffer banks that holds its slot (banks 0 to 3 or 4 to 7, by bit
2 of the slot), so that at most one half's data inputs switch in a cycle. The
ports, their timing and the order of release are unchanged by this.

Errors
~~~~~~

================================== =========================================
Case                               Outcome
================================== =========================================
return to a slot whose chunk is    dropped; ``ERROR.RET_FREE`` set;
free                               ``DROPPED`` counts it
return to a slot already written,  dropped; ``ERROR.RET_DUP`` set;
or to a slot beyond the request's  ``DROPPED`` counts it
length within its last chunk
return with ``ret_err`` set        stored and released with ``axi_rresp`` = 2
================================== =========================================

The first dropped return after ``ERROR.RET_FREE`` and ``ERROR.RET_DUP`` were
both clear records its slot in ``ERROR_SLOT``. A dropped return changes
nothing else: no stored beat, no order and no counter but ``DROPPED``.

Meetings on one resource
------------------------

============================================== ==============================
Case                                           Outcome
============================================== ==============================
two returns to one slot, in any two cycles,    the first is stored, the later
while its request is outstanding               is dropped as a duplicate
a return to a slot whose beat has been         dropped as a duplicate until
granted for release                            its chunk is freed, and as free
                                               after that, unless the chunk
                                               has been reserved again
a return to a bank in the cycle in which a     both complete; returns always
beat of that bank is due to be read            win the bank, and the read is
                                               scheduled around them without
                                               changing order or data
an append to a queue in the cycle in which     both take effect: the new
its last request is retired                    request becomes head and tail
a queue-map write during traffic               refused: ``reg_error`` = 1,
                                               ``ERROR.MAP_REFUSED`` set, map
                                               unchanged
a queue-map write with intake disabled and     applied; requests accepted
the block empty                                after it use the new map
``CTRL.INTAKE_EN`` cleared with requests in    requests already accepted
flight                                         complete as usual;
                                               ``axi_arready`` is low from the
                                               third cycle after the write is
                                               carried out, and so at every
                                               ``clk`` edge from the first at
                                               which the write's ``reg_ack``
                                               is high, until ``INTAKE_EN`` is
                                               set again
``CTRL.RELEASE_EN`` cleared with beats         beats already granted leave on
waiting                                        R; no others until it is set
                                               again
a chunk freed in the cycle in which a          the order between them is
request is allocated                           free; the freed chunk may or
                                               may not be taken
============================================== ==============================

Register port
-------------

Protocol
~~~~~~~~

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` valid, and holds them until ``reg_ack`` rises. The block raises
``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid and holds them until
``reg_req`` falls. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. A new request may be raised once ``reg_ack`` is low. All port
inputs are sampled, and all port outputs driven, by ``reg_clk`` registers.
With ``clk`` at 900 MHz or 1 GHz, ``reg_ack`` rises at the fifth ``reg_clk``
edge at which ``reg_req`` is high.

The block takes ``reg_write``, ``reg_addr`` and ``reg_wdata`` once, at the
``reg_clk`` edge at which it starts the access. That is the second edge at
which ``reg_req`` is high, or a few edges later while the main side finishes
the previous access. A change of them after the access has started, while
``reg_req`` stays high, has no effect on it.

Every register lives in the ``clk`` domain. A read returns the register's value
at one cycle between the request and the acknowledge.

Clock rates
~~~~~~~~~~~

The register port works with ``reg_clk`` at 100 MHz and ``clk`` at any rate
from 50 MHz to 1 GHz, so a controller that runs its main clock slower for a
lower LPDDR5 data rate keeps the same register port. The request and the
acknowledge each cross through a two-stage synchronizer, and the fields behind
each of them stay in registers for as long as the other side may read them. No
step counts cycles of the other clock, so a slower ``clk`` only makes an access
longer. The minimum reset lengths are counted in edges of both clocks for the
same reason (see Resets). Apart from the first access after a reset, a slower
``clk`` makes ``reg_ack`` rise at most five ``clk`` cycles and one ``reg_clk``
cycle later than at 1 GHz, and a request raised while the main side finishes
the previous access adds at most four ``clk`` cycles more. With ``clk`` at
50 MHz, ``reg_ack`` therefore rises by the 24th ``reg_clk`` edge at which
``reg_req`` is high. The lower bound of
50 MHz is the slowest main clock at which the testbench has been run against
the register port and the resets, and 1 GHz the fastest. Below it the testbench's check that
``axi_arready`` is low after a write of ``CTRL.INTAKE_EN`` = 0, which counts from
``reg_ack``, would no longer hold, so slower rates are not specified.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Bits not listed read as 0 and
ignore writes.

============ ========== ====== ============= ================================
Address      Name       Access Reset         Fields
============ ========== ====== ============= ================================
0x000        CTRL       RW     0x0000_0002   [0] INTAKE_EN, [1] RELEASE_EN
0x001        STATUS     RO     0x0000_0001   [0] EMPTY: no request
                                             outstanding or waiting, and the
                                             R channel idle
0x002        ERROR      W1C    0x0000_0000   [0] RET_FREE, [1] RET_DUP,
                                             [2] MAP_REFUSED; a write of 1
                                             clears a bit
0x003        ERROR_SLOT RO     0x0000_0000   [8:0] slot of the first dropped
                                             return, [31] that slot is valid
0x004        DROPPED    RO     0x0000_0000   [15:0] dropped returns,
                                             saturating at 0xFFFF
0x005        ENTRIES    RO     0x0000_0000   [6:0] requests outstanding
0x006        CHUNKS     RO     0x0000_0000   [8:0] chunks reserved
0x007        BEATS      RO     0x0000_0000   [9:0] beats stored and not yet
                                             granted for release
0x008        INFO       RO     NUM_QUEUES    [5:0] ``NUM_QUEUES``
0x100 + id   QMAP[id]   RW     id mod        [5:0] queue of AXI ID ``id``
                               NUM_QUEUES
============ ========== ====== ============= ================================

``ERROR_SLOT[31]`` clears with ``ERROR.RET_FREE`` and ``ERROR.RET_DUP``, when
both are clear, and ``ERROR_SLOT[8:0]`` then keeps the last slot recorded. A
write that succeeds returns ``reg_rdata`` = 0. Occupancy counts change as follows: ``ENTRIES`` and ``CHUNKS``
rise at allocation. ``ENTRIES`` falls when the request's last beat is read
from the buffer, and ``CHUNKS`` when each chunk is freed. ``BEATS`` rises
for each accepted return and falls when the beat is granted.

Access errors
~~~~~~~~~~~~~

An access ends with ``reg_error`` = 1, ``reg_rdata`` = 0 and no effect in
these cases:

* an address that is not in the map;
* a write to a read-only register (STATUS, ERROR_SLOT, DROPPED, ENTRIES,
  CHUNKS, BEATS, INFO);
* a write to QMAP while ``CTRL.INTAKE_EN`` is 1 or ``STATUS.EMPTY`` is 0, or
  with ``reg_wdata[5:0]`` of ``NUM_QUEUES`` or more; such a write also sets
  ``ERROR.MAP_REFUSED``;
* an access aborted by the main reset, as described below.

Resets
------

Both resets are asserted asynchronously and released synchronously in their
own domain. The clocks run throughout.

============== ============================================================
Reset          Minimum length
============== ============================================================
``rst_n``      low for 4 rising edges of ``reg_clk`` and 4 of ``clk``
               (40 ns with the clocks at their rates)
``reg_rst_n``  low for 3 rising edges of ``reg_clk`` and 4 of ``clk``
               (30 ns with the clocks at their rates)
============== ============================================================

``rst_n`` must cover four ``reg_clk`` edges because the register domain has
to see the main reset through its two-stage synchronizer, whose first sample
may be lost, and withdraw a pending request before the reset ends.
``reg_rst_n`` must cover four ``clk`` edges so that the main side has finished
an access that the register reset abandoned, and lowered its acknowledge,
before the register side leaves reset. With ``clk`` at 50 MHz and
``reg_rst_n`` low for three ``reg_clk`` edges alone, the acknowledge of the
abandoned access could arrive after the reset and answer the next access. Both resets may be low at once, and either may rise first.

Bring-up
~~~~~~~~

The main reset sets ``CTRL`` to 0x0000_0002, with release enabled and intake
disabled. ``axi_arready`` stays low after ``rst_n`` rises until a register
write sets ``CTRL.INTAKE_EN``, so an AR offered in the first cycle after the
reset, or in any later one, waits for that write. The queue map can be written
before it, because the block is empty and intake is disabled. The bring-up
sequence is:

1. Release ``rst_n`` and ``reg_rst_n``.
2. Write each QMAP entry that differs from its reset value. Every such write is
   applied and ends with ``reg_error`` = 0.
3. Write ``CTRL`` with ``INTAKE_EN`` = 1, normally 0x0000_0003.

An access whose request rises in the first three ``reg_clk`` cycles after
``rst_n`` rises can end with ``reg_error`` = 1 and no effect (see Main reset
alone), so the first access of the sequence is raised later, or repeated when
it ends with an error. The register reset alone does not change ``CTRL``.

Release 1.1 reset ``CTRL`` to 0x0000_0003, with intake running from the third
``clk`` edge after ``rst_n`` rose, so a QMAP write made straight after reset
was refused.

Intake starts on the main side as soon as the write of ``INTAKE_EN`` = 1 is
carried out, while its acknowledge is still crossing back to ``reg_clk``. An
AR that waits is therefore accepted before ``reg_ack`` rises. With ``reg_clk``
at 100 MHz and space in the block:

====================================== =======================================
AR                                     First AR transfer
====================================== =======================================
offered at every edge since before the about 25 ns before the first ``clk``
write                                  edge at which ``reg_ack`` is high: 22 or
                                       23 cycles at 900 MHz, depending on the
                                       phase of the clocks
first offered once ``reg_ack`` is high at the first edge at which it is
                                       offered
====================================== =======================================

The interval is set by the ``reg_clk`` edges of the acknowledge's crossing, so
at 1 GHz it is 25 cycles, as the testbench measured in its directed runs (24
where the request's first synchronizer sample is lost).

With a slower ``clk``, down to 50 MHz, a waiting AR is accepted at the first
``clk`` edge at which ``reg_ack`` is high or before it.

Main reset alone
~~~~~~~~~~~~~~~~

* ``axi_arready``, ``axi_rvalid`` and ``cmd_valid`` fall as soon as ``rst_n``
  falls, so no transfer completes at an edge at which ``rst_n`` is low.
* All requests, stored beats, the queue map, the registers and the counters
  return to their reset values. Returns are ignored while ``rst_n`` is low.
  The scheduler shares ``rst_n``, so no return for a command issued before the
  reset arrives after it.
* Requests accepted before the reset are discarded with their commands and
  beats. A command or beat that was offered when ``rst_n`` fell is withdrawn
  and never transferred, and none of them is offered after the reset. An AR
  offered when ``rst_n`` falls is not transferred.
* ``CTRL`` returns to 0x0000_0002, so intake stops and stays off until
  ``CTRL.INTAKE_EN`` is written again, as at bring-up. ``axi_arready`` stays
  low after ``rst_n`` rises, and no AR is accepted before that write is carried
  out. The first AR transfer after it is handled as usual.
* The register port keeps running on ``reg_clk``. It sees the main reset
  through a two-stage synchronizer, so its view starts and ends up to three
  ``reg_clk`` edges after ``rst_n`` falls and rises. An acknowledge already
  high when ``rst_n`` falls stays high with its data until ``reg_req`` falls.
* An access whose request rose before ``rst_n`` fell, and which had not been
  acknowledged then, either completes as usual, as an access carried out
  before the reset (its acknowledge may then rise up to three ``reg_clk``
  edges after ``rst_n`` fell), or ends with ``reg_error`` = 1 and no effect.
* An access whose request rises while ``rst_n`` is low ends with
  ``reg_error`` = 1 and no effect, and its acknowledge rises only after
  ``rst_n`` has risen. If ``reg_rst_n`` was low as well and rose less than
  three ``reg_clk`` cycles before ``rst_n``, or after it, such an access
  either ends in that way or completes as usual after ``rst_n`` rises. One
  whose request rises in the first three ``reg_clk`` cycles after ``rst_n``
  rises either completes as usual or ends in the same way. No access is
  carried out twice.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

* ``reg_ack`` falls as soon as ``reg_rst_n`` falls, and ``reg_rdata`` and
  ``reg_error`` with it.
* An access in flight is abandoned. It may or may not have taken effect. A
  ``reg_req`` that is still high when ``reg_rst_n`` rises starts a new access.
* The main domain keeps running, with all requests, beats, registers and
  counters kept. It returns to idle on its own.
* After ``reg_rst_n`` rises, the first request is served as usual, possibly a
  few cycles later while the main side finishes the abandoned access. A
  request that rises while ``rst_n`` is low, or in the first three ``reg_clk``
  cycles after it rises, is handled as described under Main reset alone.

Reset values of outputs
~~~~~~~~~~~~~~~~~~~~~~~

While its reset is low and after it, until the first transfer, every
handshake output is 0, and so is every payload output, as stated under
output values while not valid. The handshake outputs fall as soon as their
reset falls. The payload outputs of the ``clk`` domain are registers with a
synchronous reset and are 0 from the first ``clk`` edge at which ``rst_n`` is
low. ``reg_rdata`` and ``reg_error`` fall with ``reg_rst_n`` at once.

Scan
----

``scan_en`` = 1 selects scan shift at 100 MHz on both clocks. The chains
are 16, with input ``scan_in[i]`` and output ``scan_out[i]``. Chains 0 to 14
are clocked by ``clk`` and chain 15 by ``reg_clk``. Each chain inverts at each
flip-flop, so a pattern appears at ``scan_out[i]`` inverted when the chain has
an odd length. The chain lengths are given in the flow's report. In functional
use ``scan_en`` is 0 and ``scan_out`` is not defined. The SRAMs are not
enabled while ``scan_en`` is 1.
