Design review of rrob
=====================

The plan was read against the statement of work by working concrete cases
through it and recomputing its budgets. Rows R1 to R11 are the faults found
then. Rows S1 to S3 come from a second reading of the plan and are fixed in the
interface specification and the plan. No covering test or run has been made
yet, so every cover is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A head beat in bank 0 is due to be read at edge 4. Returns to two later
       slots of bank 0 write at edges 4 and 5 and win the bank, so the read
       slips two cycles and the beat leaves after 9 cycles. About one isolated
       head beat in nine meets such a write at full load.
     - serious
     - The data channel keeps the last three written beats with their slots,
       and a granted read that hits them uses no SRAM cycle. The latency bound
       is stated for a beat that wins arbitration at once.
     - ``+test=latency`` with bursts of same-bank returns behind each head
       beat, ``FIGURE return_latency_cycles`` (planned)
   * - R2
     - A queue holds one request. In one cycle its last beat is granted, which
       empties the queue, and a new request is appended behind it. The head is
       left null and the tail on the new request, so that queue is never released
       again and intake deadlocks.
     - serious
     - The request table alone owns head, tail and empty flag. An append that
       meets the last retirement makes the new entry head and tail. The head
       scan's copy of the next request is rewritten when its next pointer is
       written.
     - pipeline model in ``model/``, ``+test=ordering`` with appends in each
       cycle around a retirement (planned)
   * - R3
     - A queue holds a request on slots 20 and 21, then one on slots 80 and 81.
       Slot 22 belongs to another queue and has arrived. After the grant of
       slot 21 a lookahead of one slot reads the bit of slot 22 and releases
       slot 80 before it is written, with stale data and OKAY.
     - serious
     - Each queue holds the first slot of the request behind its head, and the
       lookahead at a request's last beat uses that slot's valid bit.
     - pipeline model in ``model/``, ``+test=ordering`` with that layout
       (planned)
   * - R4
     - With 64 reads outstanding, or no free run of four chunks, a request
       taken by the skid buffer waits at allocation until an older read ends,
       far beyond the 5-cycle command bound.
     - serious
     - ``axi_arready`` is a registered credit that is high only while free
       entries and free aligned groups of four chunks cover every waiting
       request and one more, two groups for each.
     - ``+test=latency`` with a full table and a fragmented chunk map,
       ``FIGURE command_latency_cycles`` (planned)
   * - R5
     - ``rst_n`` falls just after an edge with ``axi_arvalid`` and
       ``axi_arready`` high. The synchronously reset ``axi_arready`` stays high
       until the next edge, where the transfer completes into a skid buffer
       that the reset clears, so the read is lost.
     - serious
     - ``axi_arready``, ``axi_rvalid`` and ``cmd_valid`` are ANDed with the
       reset synchronizer output, which falls with ``rst_n``.
     - ``+test=resets`` with ``rst_n`` falling at several offsets within a
       cycle during traffic (planned)
   * - R6
     - The main side has raised its acknowledge of a read, the register clock
       has taken it into its first synchronizer stage, and ``rst_n`` falls. The
       read data is cleared and ``reg_ack`` rises with zeros. A request still
       high after the reset is served twice.
     - serious
     - The main side serves a new request only after it has seen the request
       low. An access in flight across the main reset ends after it with
       ``reg_error`` = 1, or completes with the data it was acknowledged with.
       How the main reset reaches the register side is set by S2.
     - ``+test=resets`` with ``rst_n`` pulses at every phase of a register
       read and write (planned)
   * - R7
     - Only ``reg_req`` was registered on ``reg_clk``. Address and data were
       sampled from the pins on ``clk`` and read data was driven from ``clk``,
       so the north budgets could not be timed. A ``reg_rst_n`` alone with the
       request register still at 1 let the main side serve whatever was on the
       pins.
     - serious
     - Every input of the register port is captured, and every output driven,
       by ``reg_clk`` registers. The registered request is gated by the
       register reset before it crosses.
     - ``+test=resets`` with ``reg_rst_n`` alone at every phase of an access,
       sign-off crossing and port checks (planned)
   * - R8
     - A queue's head, tail and empty flag sit behind a clock gate enabled only
       by a link or unlink. The enable is low in reset, so the state keeps its
       power-up value, the queue looks non-empty with a stale head, and the first
       read of that queue never returns.
     - serious
     - A gate that feeds registers with a reset value is enabled during reset.
     - sign-off gate-level simulation from random starts, project four-state
       reset check (planned)
   * - R9
     - Rails alternate VDD and VSS every 0.27 um. An M8 strap wider than about
       0.39 um covers a rail of the other net, whose via stack is then dropped
       along the strap. With 1.6 um straps about 16% of the rails float.
     - serious
     - Each M8 strap is at most 0.36 um wide and centred on a rail or macro
       stripe of its own net.
     - sign-off grid check and LVS, project check that no rail or stripe is
       unconnected (planned)
   * - R10
     - Dropping to 16 queues saves about 16,000 cells, but hold buffers on over
       2,000 macro inputs, at about five each with a write register for each
       bank, and hold repair of the scan paths add over 12,000 after synthesis.
     - minor
     - One write-data register drives all eight banks, with only
       address and enables for each bank. ``NUM_QUEUES`` is set from the cell
       count at first placement as well as at synthesis.
     - cell counts by unit at synthesis and first placement in the runs table
       (planned)
   * - R11
     - About 7,900 flip-flops as scan flip-flops, and the slew limit ruling
       out the smallest gates, put the cells near 7,000 um2, not 6,000, and
       each queue near 1,000 cells with its lookahead, not 700.
     - minor
     - The estimates are restated. The control region's width is the free
       variable of the floorplan, and the core keeps a margin inside the die.
     - project floorplan check of utilization and aspect ratio (planned)
   * - S1
     - The credit counted only aligned free groups of four chunks. After a
       pattern of two-beat and eight-beat reads the block could not hold 64
       reads, and with eight-beat reads only the 64th was never accepted.
     - serious
     - When no accepted request waits for allocation, the credit is also given
       when an entry is free and four free chunks lie in a run at any
       alignment.
     - ``+test=latency`` with 64 eight-beat reads outstanding and with the
       mixed pattern (planned)
   * - S2
     - The main reset's asynchronously asserted copy in the register domain
       changed ``reg_ack`` asynchronously to ``reg_clk``, so the requester
       could sample it inside its setup window.
     - serious
     - The main reset enters the register domain through a two-stage
       synchronizer. An acknowledge already high stays high with its data.
     - sign-off crossing check, ``+test=resets`` with ``rst_n`` at every phase
       of an acknowledged access (planned)
   * - S3
     - A register request raised during the main reset had no defined outcome,
       and the port could hang.
     - serious
     - Such a request, or one that the main side had not yet acknowledged when
       the reset came, is answered by the register side after the reset with
       ``reg_error`` = 1 and is not carried out after the reset.
     - ``+test=resets`` with requests raised during ``rst_n`` and pending when
       it falls (planned)
