Design review of rrob
=====================

The plan was read against the statement of work by working concrete cases
through it and recomputing its budgets. Rows R1 to R11 are the faults found
then. Rows S1 to S3 come from a second reading of the plan and are fixed in the
interface specification and the plan. Rows F1 to F4 come from a design review
of the places where the RTL departs from the planned pipeline, and M1 is a
decision that the protocol models forced. F5 was found when the plan was
brought up to the RTL, and F6 when the register port was run with a slower main
clock. Both are fixed in the interface specification.

The last column gives each cover and its result. Testbench runs are those of
the sign-off bench check on the RTL at commit 71fdd7f, in which all twelve runs
of the release's bench pass (run 18). The protocol models pass, and each of their deliberately broken
variants gives its counterexample (Protocol models, Results). The pipeline
model follows the pipeline as built. A cover marked planned has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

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
     - A head beat granted in the cycle after its return is forwarded through
       two history registers, uses no SRAM cycle and is not held back by a
       write to its bank. The latency bound is stated for a beat that wins
       arbitration at once.
     - ``+test=latency`` with bursts of same-bank returns behind each head
       beat passes, return latency 6. ``pipeline-r1`` and
       ``pipeline-history`` give their counterexamples.
   * - R2
     - A queue holds one request. In one cycle its last beat is granted, which
       empties the queue, and a new request is appended behind it. The head is
       left null and the tail on the new request, so that queue is never released
       again and intake deadlocks.
     - serious
     - The request table alone owns head, tail and occupied flag. An append
       that meets the last retirement makes the new entry head and tail. The
       head scan's copies of the two requests behind the head are loaded from
       the link, or moved forward at a retirement, and the copy of the third
       is read from the table in the cycle after it.
     - ``+test=ordering`` with appends at 17 offsets around the retirement of
       a queue's only request passes. The pipeline model's deadlock check
       passes, and ``pipeline-r2`` and ``pipeline-refresh`` give their
       counterexamples.
   * - R3
     - A queue holds a request on slots 20 and 21, then one on slots 80 and 81.
       Slot 22 belongs to another queue and has arrived. After the grant of
       slot 21 a lookahead of one slot reads the bit of slot 22 and releases
       slot 80 before it is written, with stale data and OKAY.
     - serious
     - Each queue holds the first slot of the request behind its head, and at
       a request's last beat its following slot is that slot.
     - ``+test=ordering`` with that layout passes. ``pipeline-r3`` gives its
       counterexample.
   * - R4
     - With 64 reads outstanding, or no free run of four chunks, a request
       taken by the skid buffer waits at allocation until an older read ends,
       far beyond the 5-cycle command bound.
     - serious
     - ``axi_arready`` is a registered credit that is high only while free
       entries and free aligned groups of four chunks cover every waiting
       request and one more, two groups for each, and the skid buffer has a
       free place.
     - ``+test=latency`` with a full table and a fragmented chunk map passes,
       command latency 4. The models' space check passes, and
       ``pipeline-credit`` gives its counterexample.
   * - R5
     - ``rst_n`` falls just after an edge with ``axi_arvalid`` and
       ``axi_arready`` high. The synchronously reset ``axi_arready`` stays high
       until the next edge, where the transfer completes into a skid buffer
       that the reset clears, so the read is lost.
     - serious
     - ``axi_arready``, ``axi_rvalid`` and ``cmd_valid``, and the valid and
       readies that come in, are ANDed with the output of a reset
       synchronizer of their own, which falls with ``rst_n``.
     - ``+test=resets`` with ``rst_n`` falling at seven offsets within a cycle
       during traffic passes.
   * - R6
     - The main side has raised its acknowledge of a read, the register clock
       has taken it into its first synchronizer stage, and ``rst_n`` falls. The
       read data is cleared and ``reg_ack`` rises with zeros. A request still
       high after the reset is served twice.
     - serious
     - The read data and error held for the register side have no reset. An
       access in flight across the main reset completes with the data it was
       acknowledged with, or is withdrawn and ends after the reset with
       ``reg_error`` = 1. How the main reset reaches the register side is set
       by S2. The main side does not wait to see the request low after its
       reset (F5).
     - ``+test=resets`` with ``rst_n`` pulses at phases of register reads and
       writes passes.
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
     - ``+test=resets`` with ``reg_rst_n`` alone at phases of an access
       passes. The sign-off's crossings, sdc and slack checks pass (run 14).
   * - R8
     - A queue's head, tail and empty flag sit behind a clock gate enabled only
       by a link or unlink. The enable is low in reset, so the state keeps its
       power-up value, the queue looks non-empty with a stale head, and the first
       read of that queue never returns.
     - serious
     - A gate that feeds registers with a reset value is enabled during reset.
     - The four-state reset check (``make check-xprop``) passes in its five
       runs and fails on the patched RTL. The sign-off's gate-level simulation of
       every bench run from three random starts and from all ones passes on the
       synthesized and the final netlist (run 14).
   * - R9
     - Rails alternate VDD and VSS every 0.27 um. An M8 strap wider than about
       0.39 um covers a rail of the other net, whose via stack is then dropped
       along the strap. With 1.6 um straps about 16% of the rails float.
     - serious
     - Each M8 strap is at most 0.36 um wide and centred on a rail or macro
       stripe of its own net.
     - The router's grid check and the floorplan check pass at placement
       (Reference placement, run 7, 32 queues). The sign-off's grid and LVS
       checks pass on the routed layout (run 14).
   * - R10
     - Dropping to 16 queues saves about 16,000 cells, but hold buffers on over
       2,000 macro inputs, at about five each with a write register for each
       bank, and hold repair of the scan paths add over 12,000 after synthesis.
     - minor
     - One write-data register drives all eight banks, with only
       address and enables for each bank. ``NUM_QUEUES`` is set from the cell
       count at first placement as well as at synthesis, to 16.
     - Cell counts by unit at synthesis and first placement at 16, 24, 32 and
       48 queues are recorded (runs 6 and 7).
   * - R11
     - About 7,900 flip-flops as scan flip-flops, and the slew limit ruling
       out the smallest gates, put the cells near 7,000 um2, not 6,000, and
       each queue near 1,000 cells with its lookahead, not 700.
     - minor
     - The estimates are restated. The control region's width is the free
       variable of the floorplan, and the core keeps a margin inside the die.
     - The floorplan check of utilization and aspect ratio passes at
       placement (run 7, 32 queues), and for 16 queues in run 8 and in every
       CI run.
   * - S1
     - The credit counted only aligned free groups of four chunks. After a
       pattern of two-beat and eight-beat reads the block could not hold 64
       reads, and with eight-beat reads only the 64th was never accepted.
     - serious
     - When no accepted request waits for allocation, the credit is also given
       when an entry is free and four free chunks lie in a run at any
       alignment.
     - ``+test=latency`` with 64 eight-beat reads outstanding and with the
       mixed pattern passes. ``messages-runs`` passes, and
       ``messages-credit`` gives its counterexample.
   * - S2
     - The main reset's asynchronously asserted copy in the register domain
       changed ``reg_ack`` asynchronously to ``reg_clk``, so the requester
       could sample it inside its setup window.
     - serious
     - The main reset enters the register domain through a two-stage
       synchronizer (``u_regs.u_main_reset_sync``). An acknowledge already
       high stays high with its data.
     - ``+test=resets`` with ``rst_n`` at phases of an acknowledged access
       passes. The sign-off's crossings check passes (run 14).
   * - S3
     - A register request raised during the main reset had no defined outcome,
       and the port could hang.
     - serious
     - Such a request, or one that the main side had not yet acknowledged when
       the reset came, is answered by the register side after the reset with
       ``reg_error`` = 1.
     - ``+test=resets`` with requests raised during ``rst_n`` and pending when
       it falls passes. A pending request at the minimum reset length is F5.
   * - F1
     - A late duplicate of an old beat is sampled at the edge at which its
       chunk is reserved again for a new request. It was accepted before the
       queue link loaded the head scan, so no head pointer matched it. The new
       request was never released, and with further reads on that queue the
       table filled and the block stopped.
     - serious
     - The return check treats the chunks of the request in the command stage
       as free, so such a return is dropped (commit 71fdd7f).
     - ``+test=directed`` (seeds 13 and 14) with the duplicate sampled one
       to four edges after the AR passes, with the outcome, ``ERROR``,
       ``ERROR_SLOT`` and ``DROPPED`` checked. ``pipeline-f1`` gives its
       counterexample without the drop.
   * - F2
     - The same window on the pad slot of a one-beat request left ``BEATS``
       wrong and ``DROPPED`` and ``ERROR`` unset.
     - minor
     - The same change as F1.
     - ``+test=directed`` with the duplicate on the pad slot passes.
   * - F3
     - After one cycle of ``cmd_ready`` low, commands took 5 cycles where the
       interface specification said 4. The requirement of 5 holds.
     - minor
     - The interface specification states that commands that waited can take
       5 cycles (commit 71fdd7f). Its Commands section now gives the timing
       after a stall as rules that a testbench can check: the commands that
       waited leave one per cycle from the rise of ``cmd_ready``, each within
       5 cycles of its AR unless the one before it is later, and an AR with no
       earlier command waiting gives its command after 4 cycles.
     - ``+test=stall``, also run within ``+test=directed``, holds ``cmd_ready``
       low for 1, 2, 3, 5, 8 and 40 edges in streams of ARs before, during and
       after the stall. The testbench checks the rules on every command of
       every run. It passes, with a worst latency of 5 for ARs after the rise
       and no command later than the order of commands requires.
       ``check-stall-fault`` shows each rule failing on a fault in the command
       queue.
   * - F4
     - The documents gave a return latency of 7 and the table write in the
       allocation cycle.
     - minor
     - The interface specification gives 6 (commit 8115d07), and the plan
       describes the pipeline as built.
     - The testbench measures a return latency of 6 and a command latency of
       4.
   * - M1
     - ``cmd_tag`` is not unique among outstanding commands. A request's first
       chunk can be freed after its first beats are read, and reserved again
       for a new request while later beats of the first are still owed.
     - decision
     - Returns are told apart by slot only. The plan states it, and the
       scheduler must use the slot, not the tag alone.
     - The message model's cover point of two outstanding commands with one
       tag is hit in its passing runs.
   * - F5
     - ``rst_n`` falls while a register write waits for its acknowledge, and
       the pulse holds the minimum of three ``reg_clk`` edges. When the
       synchronizer of the main reset misses the first of them, the register
       side sees the reset at the third edge and withdraws the request at the
       fourth, after ``rst_n`` has risen. Within about six ``clk`` edges of the
       pin rising, the main side leaves reset and carries out the write, which
       the register side then answers with ``reg_error`` = 1.
     - serious
     - Fixed in the interface specification: ``rst_n`` must hold four
       ``reg_clk`` edges, so that the request is withdrawn while the main
       side is still in reset. A change on the main side was not taken,
       because a main reset too short for the register side to see would
       then hang the port.
     - A directed RTL simulation that forces the first stage of
       ``u_regs.u_main_reset_sync`` to resolve high at the first edge leaves
       ``CTRL`` at 1 after a write of 1 answered with ``reg_error`` = 1. With
       a clean first sample the same write has no effect. The testbench
       samples cleanly and cannot reach this case.
   * - F6
     - With ``clk`` at 50 MHz, ``reg_rst_n`` falls for three ``reg_clk``
       edges while the main side carries out a read of ``INFO``. The main
       side raises its acknowledge after the register reset has ended, and
       the register side takes it, with the data of ``INFO``, as the answer to
       its next access, a read of ``ERROR``. At 900 MHz the acknowledge comes
       and goes within the reset, so the case was not seen.
     - serious
     - Fixed in the interface specification: ``reg_rst_n`` must also hold
       four ``clk`` edges, which 30 ns gives at any ``clk`` of 133 MHz or
       more. The register port is specified for ``clk`` from 50 to 900 MHz
       (Register port, Clock rates).
     - ``+test=resets +seed=16 +main_period_ns=20`` failed with the
       three-edge pulse (register 002 read 0x10) and passes with the bench's
       register reset held for four ``clk`` edges as well. The same test at
       3.3, 7.7, 9.7, 10, 13.1 and 15 ns passes, as does ``+test=registers``
       at those rates (simulator runs, seeds 21, 22, 31 to 33).

Closure of the routed reference
-------------------------------

Once the routed reference gave SIGNOFF PASS, the items that the sign-off
passes without measuring, the open rows and the faults found by reading the
landed design were each closed at their cause or listed with their figure.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - C1
     - The outline at RTL freeze is a goal: ``die_area_um2`` at most 35,700.
     - The die is 154.224 by 231.390 um, 35,685.9 um2.
     - The sign-off's goals check, run 18.
   * - C2
     - The block places about 59,500 cells against the statement of work's
       estimate of about 48,000, and two rows of ``signoff/pending`` listed
       the count and the planned-size ceiling.
     - The ceiling of 96,000 cells is deliberate and holds the count, and the
       estimate is corrected in the plan (Planned size) to the measured size
       by unit, with the cells that the flow adds and why. Both rows are
       removed, since a corrected estimate is not a miss.
     - The sign-off's size check and the cells-by-unit reports of the flow.
   * - C3
     - The specification limits clock nets to 50 ps at SS, and the sign-off
       measures clock slew only at the registers' clock pins and only at TT.
     - ``make check-clock-slew`` walks the clock network from ``clk`` and
       ``reg_clk`` through buffers, inverters and clock gates to every
       register and SRAM clock pin, times it at SS from the final netlist and
       SPEF, and fails on a pin over 50 ps, a clock net without parasitics or
       a walk that misses a flip-flop, SRAM or gate. ``make signoff`` runs it.
       The worst pin is 49.0 ps, at the output of the bank 2 SRAM clock
       buffer, 10,183 pins on 982 nets. The margin is thin. With the Arnoldi
       delay calculator in place of the default one the same pins read up to
       51.7 ps. Larger SRAM clock buffers brought their outputs to 35 ps but
       loaded the net of the tree above two of them past the limit, at
       52.7 ps (run 17), so the change was not taken.
     - ``make check-clock-slew-fault`` (in CI) shows the check refuse a weak
       driver on a clock net of 48 flip-flops, a SPEF without that net and a
       missing SPEF.
   * - C4
     - The flow's count of router markers returned 0 when the router's report
       was missing, so the repair stage would skip its round and the route
       stage print 0 markers.
     - A missing or unreadable report, or one with text but no marker, now
       stops the stage. The corner slack report also stops on a corner with
       no path instead of printing n/a. The other procedures of the flow and
       the view check were read for the same pattern, and each one that meets
       a missing input already stops or reports a fault.
     - ``make check-markers`` on the routed report (0 markers) and
       ``make check-markers-fault``, which shows the count refuse a missing
       and an unreadable report (in CI).
   * - C5
     - The control mutant that sticks the register port's capture enable at
       1 survived, because at 900 MHz against 100 MHz the main side takes the
       captured fields before the next ``reg_clk`` edge.
     - The interface specification now gives the register port for ``clk``
       from 50 to 900 MHz with ``reg_clk`` at 100 MHz (Register port, Clock
       rates). Running it at 50 MHz found F6.
     - ``+test=registers +seed=15 +main_period_ns=20``, whose requester
       changes address and data after the access has started, fails on the
       mutant (register 008 read 0 instead of 0x10) and passes on the RTL.
   * - C6
     - The counterexamples of the pipeline model's refresh, lookup and bank
       variants had no directed testbench test.
     - ``refresh_trace``, ``lookup_trace`` and ``bank_trace`` replay them at
       full size with 16 queues, in ``+test=directed`` and alone in
       ``+test=traces``. The bank case parks a request on chunks 1 to 3, since
       the model has two banks where the RTL has eight. ``tests/cases`` holds a
       patch for each fault, which also takes out the RTL assertion that names
       it where there is one. The head scan now holds the two requests behind
       the head, so the refresh and lookup traces, whose queue never holds
       four requests at a retirement, reach no table lookup. Their patches
       put the faults of the lookup stage as it is now into the RTL (a
       retirement during a lookup that takes the stale copy, and a grant
       lookup after it that reads the stale copy's slot), which the directed
       test's one-beat stream of eight requests reaches.
     - ``+test=directed`` (seeds 13 and 14) passes. ``make check-replay-fault``
       (in CI) fails ``+test=directed`` on the refresh and lookup patches (a
       beat that overtakes another of its queue, and a beat released before
       its return) and ``+test=traces`` on the bank patch (wrong data from
       slot 1).
   * - C7
     - The sign-off measured a static drop of 1.36% on VDD and 1.19% on VSS
       against the plan's 0.4%, and the difference was untraced.
     - Both worst points are cell rails beside a macro column that are fed
       from one end only, with clock buffers at the unfed end. About 7.7 and
       6.9 mV lie in the M1 and M2 rails and 1.8 and 1.4 mV in the 23 ohm
       stack, half of it the single V5 cut. M8, M9 and the macros' current
       play no part there. The estimate is corrected in the plan (Power grid),
       and the grid is kept, since each change found either takes signal
       tracks or could not be built by the grid generator. The integration
       notes give the share of the 2% that the block uses.
     - The sign-off's static analysis reproduced byte for byte from its own
       settings, then rerun with currents and resistances taken out one at a
       time (24 solves, scratch runs outside the project).
   * - C8
     - Each sign-off run checks 77 of the die's 384 DRC windows.
     - The DRC group ran on the final layout with seeds 1 to 4, each in a
       folder of its own. No marker lies outside the stock blocks' rules.
       With run 15 the five runs covered 183 windows, as inferred from their
       clips (DRC on further windows).
     - Runs 15 and 16.

Release 1.1
-----------

Release 1.1 is the layout from which a metal-only fix starts, so the items
below were settled in its base layers before the first functional change. The
RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - D1
     - The clock-net slew check read 49.0 ps with the timer's default delay
       calculator and 51.7 ps with Arnoldi at the SRAM clock buffers, over
       the 50 ps limit under the second.
     - The check now times every clock pin under both calculators and fails
       when either reads over 50 ps. Each SRAM clock buffer is a BUFx12f on a
       branch of its own, driven by a copy of the driver one level up, and
       the tree is built to a 44 ps limit. Of three tries this one was taken
       (run 20). On the release layout the worst pin reads 41.0 ps with the
       default calculator and 42.4 ps with Arnoldi.
     - ``make check-clock-slew`` in ``make signoff`` (run 21). Its fault
       target (in CI) refuses an SRAM clock wire that only the Arnoldi
       calculator reads over the limit.
   * - D2
     - The layout had no spare cells, so a functional fix after tape-out
       needed new base layers.
     - 816 spares and 96 ties in 24 clusters, every cell row within 24.0 um
       of one, inputs tied low and outputs open, named ``spare_*`` (plan,
       Spare cells). The flip-flops are clocked from the tree. Equivalence,
       the rtl check and the structure check pass with no entry for them.
     - ``make check-spares`` in ``make signoff``, which lists every spare,
       and ``check-spares-fault`` (in CI) on four bad copies of the placed
       DEF.
   * - D3
     - Five DRC runs had covered about 183 of the 384 windows.
     - The DRC group ran on the release layout with further seeds, chosen
       so that each adds windows (DRC windows of release 1.1).
     - Run 22.
   * - D4
     - The merged hand-off SDCs had been read back but not compared with the
       committed constraints.
     - ``make check-handoff-sdc`` reads both into the timer at SS and FF in
       both modes and compares clocks, derates, port budgets and exceptions
       item by item. ``make handoff`` runs it.
     - Run 24, and ``check-handoff-sdc-fault`` (in CI), which refuses eight
       bad merges.

Release 1.2
-----------

Release 1.2 changes the reset value of ``CTRL`` in metal alone, on spare cells
of the release 1.1 layout. The RTL and testbench of release 1.1 stay as they
are, and the change to each is kept as a patch applied to a copy.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - E1
     - In release 1.1 ``CTRL`` reset to 0x0000_0003, so intake ran from the
       third ``clk`` edge after ``rst_n`` rose. The SoC's boot sequence writes
       the queue map and turns intake on last, and its QMAP writes straight
       after reset were refused with ``reg_error`` = 1 and
       ``ERROR.MAP_REFUSED`` set, because the queue map takes writes only while
       intake is disabled.
     - ``CTRL.INTAKE_EN`` resets to 0, so ``CTRL`` resets to 0x0000_0002 and
       ``axi_arready`` stays low after every main reset until ``CTRL`` is
       written. The interface specification gives the bring-up sequence, what
       a main reset in traffic does and when intake starts after the write
       (Resets, Bring-up). The testbench's model resets ``CTRL`` to 0x2, and
       every test that sends traffic after a main reset writes ``CTRL``
       first.
     - The testbench's bring-up tests ``boot_main``, ``boot_both``,
       ``boot_midtraffic``, ``boot_qmap`` and ``boot_latency`` pass alone
       (``make check-boot``, seed 13) and within ``+test=directed``, whose
       seeds 13 and 14 pass in the sign-off's bench check on the RTL of
       release 1.2. Each directed run times the first waiting AR after 21 main
       resets, at 22 or 23 cycles before ``reg_ack`` of the ``CTRL`` write.
       ``make check-boot-fault`` fails each test on a copy of the RTL of
       release 1.1, at the first reset of the run, where ``axi_arready`` rises
       at edge 4 with no ``CTRL`` write. With that check taken out of a scratch
       copy of the testbench, ``boot_qmap`` fails on the RTL of release 1.1 at
       its first QMAP write (``reg_error`` = 1), and the other four at their
       read of ``CTRL`` (0x3 where 0x2 is expected).
       From release 1.3 the testbench holds that check off with
       ``+no_arready_check``, and ``make check-boot-fault`` shows
       ``boot_qmap`` failing on the RTL of release 1.1 at its first QMAP write
       (``reg_error`` = 1) and ``boot_latency`` at its first AR, accepted at
       edge 4 after ``rst_n`` rose and before the ``CTRL`` write.

Release 1.3
-----------

Release 1.3 builds the change of release 1.2 from the RTL and lays the block
out again from synthesis. The items below were found or closed on the way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - G1
     - The testbench and the four-state check held ``rst_n`` low for 3
       ``reg_clk`` edges, where the interface specification asks for 4
       (Resets).
     - Every main reset holds ``rst_n`` for at least 4 ``reg_clk`` and 4
       ``clk`` edges, and every register reset ``reg_rst_n`` for 3 and 4. The
       testbench counts the edges of each reset and fails one below its
       minimum. With ``+min_resets`` every reset lasts exactly its minimum.
     - ``+test=resets +seed=16 +main_period_ns=20 +min_resets`` in the
       sign-off's bench check, ``make check-reset-min`` at 900 and 50 MHz, and
       ``check-reset-min-fault`` (in CI), which refuses a testbench whose reset
       is one edge short and one whose reset is one edge long.
   * - G2
     - Nothing checked that ``reg_ack`` stays high until ``reg_req`` falls,
       the four-phase rule of the register port.
     - The testbench fails when ``reg_ack`` falls while ``reg_req`` is high.
     - Every bench run. The check was seen to fail on a scratch copy of the
       RTL that drops the acknowledge early (not committed).
   * - G3
     - Release 1.1's spare clusters were put into the placed logic after
       global placement, which cost 10.6 to 26.6 ps of setup at SS on the
       same global placement, and the control region's column of clusters
       stood where its worst paths run.
     - The clusters are placed before global placement and held FIRM, and the
       control region's clusters stand in two columns near its edges (plan,
       Spare cells). Setup at SS is +43.5 ps on the release layout.
     - Record 028 (five builds to the GDS, run 31) and record 029.
   * - G4
     - A spare flip-flop took no part in scan, so a register made from one
       in a fix would not be tested.
     - The spare flip-flops are stitched into the chains with ``SE`` on
       ``scan_en`` and ``D`` alone tied, and never start or end a chain.
     - ``make check-scan`` flushes them with the other 8,193 flip-flops;
       ``make check-spares`` fails on a spare flip-flop off its chain, and
       ``check-spares-fault`` (in CI) refuses such a copy.
   * - G5
     - The scan chain traces of ``make check-scan`` and the floorplan check
       stopped at a ``CKINVDC`` inverter, which timing repair put on a chain
       of this layout, so the scan check failed on a chain that is whole.
     - Both traces pass through ``CKINV`` cells as inverters.
     - ``make check-scan`` on the final netlist (16 chains flushed), and
       ``check-scan-fault`` (in CI).
   * - G6
     - The hand-off had no TT model and no shift-mode model, and a model
       written with several corners loaded can carry the slow clock-to-output
       in the fast view.
     - Six models, SS, TT and FF in each mode, are written one corner and one
       mode a session. The read-back holds each to the block at its ports and
       the clock-to-output at ``axi_rvalid`` to SS over TT over FF.
     - ``make handoff``; ``check-handoff-sdc`` reads both modes at SS, TT and
       FF, and ``check-handoff-sdc-fault`` (in CI) refuses a typical corner
       given the fast derates.
   * - G7
     - The pin placer follows the netlist, and on release 1.3's netlist it
       moved 712 of the 746 pins of release 1.2's abstract, which would have
       changed the SoC's floorplan.
     - The floorplan places every signal pin from ``flow/pin_places.tcl``,
       written by ``scripts/pin_places.py`` from release 1.2's final DEF.
     - ``check-handoff-releases`` in ``make handoff`` and ``make signoff``
       (run 34): outline, pins, pin order and constraints equal to 1.2's.
       ``check-handoff-releases-fault`` refuses a moved pin, a pin on another
       layer, another pin order, another outline and an added constraint.
   * - G8
     - With release 1.2's pins, hold at FF was +9.7 ps at sign-off, below
       release 1.2's +10.6 ps, on scan hops that the routed wires had taken
       under the tree stage's 10 ps.
     - The repair stage on the routed layout runs a round of hold repair to
       10 ps whenever hold is under it: 1,543 hold buffers, 491 resized
       cells, no router marker.
     - Run 33: hold +12.4 ps at FF, setup unchanged.

Release 1.4
-----------

Release 1.4 clocks each macro through a clock gate of its own, repairs hold
without padding and keeps setup repair off the write-data trees (plan,
Power). The plan's Power section, the RTL change and the flow change were read
by a reviewer with no part in them, against the statement of work and the
plan, working concrete cases. Every case of a lost or an extra macro clock edge
that was worked (reset entry and exit, a main reset in mid-cycle, the first
cycle after reset, scan shift and the return from it, a write and a read of one
bank in consecutive cycles, the forwarding path) was found sound. The findings
follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - H1
     - Serious. The fault patch of the bank-conflict replay no longer applied
       once the gate's assertions stood beside the assertion that it removes,
       so ``check-replay-fault`` stopped at the patch, and CI with it.
     - The patch is written again against the gated RTL.
     - ``make check-replay-fault``: the bank case is refused at its data
       check, as before.
   * - H2
     - Minor. ``bank_clock_on_access`` compares the gate's enable port with
       the chip enable that drives it, so it checks the wiring at the gate and
       not the edge that reaches the macro, and neither assertion had been
       seen to fail.
     - The plan says what the assertion checks. Two fault cases replay the
       protocol model's traces on copies of the RTL: a gate enabled by the
       write enable and a gate held open. That reads lose their edge is also
       caught by the testbench's data check.
     - ``check-replay-fault-bank_gate_write_only`` (refused at
       ``bank_clock_on_access`` and at a beat's data) and
       ``check-replay-fault-bank_gate_always_on`` (refused at
       ``bank_clock_idle``, with the testbench passing), both in CI.
   * - H3
     - Minor. The plan derived the routed hold margin from the sign-off's hold
       minus the old 10 ps margin, not minus the flow's own hold, and worst
       against worst is no bound endpoint by endpoint. On release 1.3 the
       sign-off read up to 0.85 ps under the flow at endpoints under 20 ps,
       and 2.83 ps under it at macro data pins, so an endpoint left at 5.0 ps
       could sign off near 4.2 ps.
     - The plan's table is corrected. The margin is kept, because a new
       margin changes the layout and restarts its DRC cover. Run 41 signs off
       at +6.3 ps at FF, and the release run is the figure of record.
     - The sign-off's hold check at FF on every release run; the target of
       +5 ps stays in the README's table.
   * - H4
     - Minor, latent. The walk that holds the write-data trees follows
       buffers and inverters and stops at the HB delay cells that hold repair
       puts into those trees, so from global routing on 664 of their 2,693
       nets were free to setup repair.
     - Not changed in release 1.4: with the walk extended through the delay
       cells the final layout differs, which would restart its DRC cover. No
       net behind a delay cell was rebuilt on the release layout (the held
       counts are 2,506, 2,087 and 2,029 from the tree stage on). The walk is
       to follow the delay cells in the next layout change.
     - The held-net counts that each stage's log prints.
   * - H5
     - Minor. A gate takes the branch buffer's place with no bound on the
       distance, and bank 2's gate stands west of the west macro column and
       drives 55.4 um of wire over the macro. The tree stage reported its
       output at 50.38 ps against its 50 ps limit and went on.
     - Not changed in release 1.4, for the same reason as H4. The routed net
       reads 33.3 ps and 35.6 ps (default and Arnoldi calculators), inside
       the limit, on the release layout.
     - ``check-clock-slew`` on every release run.
   * - H6
     - Minor, latent. Where the feed of the nearest leaf has no buffer ahead
       of it, the gate would be fed from the leaf's own feed, one stage more
       than the registers round the macro.
     - The tree stage stops with an error there. The release layout takes
       the branch for all eight banks, and its DEF is byte-equal with the
       change.
     - The tree stage of every build.
   * - H7
     - Minor. The gate is slower than the buffer copy that it replaced, by
       about 4 ps at FF and 6 to 8 ps at SS from the kit's tables, so the
       macros are clocked slightly later than in release 1.3, against the
       plan's statement that their timing is kept.
     - The plan says so. The margins absorb it: macro input hold at FF is
       8.5 ps at least, and the read path into the read-data register has
       303.6 ps of setup slack at SS.
     - The sign-off's timing groups.

Release 1.5
-----------

Release 1.5 is the 1 GHz grade of release 1.4, with its RTL, outline and pins
(plan, Speed grade). The plan's Speed grade section, the path study of record
036, the constraints of the grade and the flow change of the first 1 GHz
layouts were read by a reviewer with no part in them, against the statement of
work and the plan, working the allocator loop with aging, the SRAM access on
its typical-only view, every port at its new budget, the register port's
handshake with ``clk`` at 1 GHz, hold after the faster cells, the macro clock
gates and the limits of the statement of work. The cases were worked on the
sign-off reports of trial G3 (run 50) and, where a figure needed it, in
OpenSTA sessions on its layout. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - I1
     - Serious. The flow's constraints gave the scan ports half the
       functional period, 500 ps at 1 GHz, where shift gives them 5 ns, and
       ``scan_en`` into the clock gates' test enables was the path that
       turned setup repair to SLVT after the tree: the ``scan_en`` tree grew
       from 1,407 buffers in release 1.4 to 2,163 in G3, 1,714 of them SLVT.
       The sign-off holds ``scan_en`` by case analysis in both modes, so no
       sign-off figure showed it, and record 037 took the miss for a
       functional one.
     - The flow's constraints give the scan ports no external delay
       (``scan_share`` of 0), so their paths have the whole functional
       period, still five times stricter than shift. The sign-off's
       constraints are unchanged. Trial G4 then closed the grade with no SLVT
       cell, and the release layout has none.
     - Runs 51 and 55, record 037; the threshold-voltage report of every
       stage.
   * - I2
     - Serious. The 11 ps hold uncertainty set on the macros' clock pins in
       the flow replaced the clock's uncertainty for setup too, so setup
       repair saw every macro input 33 ps easier than the sign-off (bank 0
       ``wd_in[35]``: 286.0 ps against 253.0 ps).
     - The flow sets the setup uncertainty on the same pins again, at the
       constraints' 33 ps.
     - The OpenSTA case of the review; no standing check in the flow.
   * - I3
     - Minor. Lifting the SLVT bar also lifted the bar on the SLVT ``xp``
       cells and delay cells, and slew and hold repair kept it: G3 holds
       1,835 SLVT ``xp`` logic cells and 666 SLVT delay cells.
     - Setup repair with SLVT now keeps the kit-wide dont-use list and bars
       SLVT again when it ends (``repair_setup_with_slvt``).
     - The threshold-voltage report of every stage.
   * - I4
     - Minor. The SRAM read slack quoted was not the worst read path, and the
       macro derate is 1.10 at FF, not 1.14 at every corner.
     - The plan quotes the worst read from the macros' clock pins and the
       derate at each corner.
     - Plan, Speed grade, SRAM access.
   * - I5
     - Minor. The view margin of the macro derate reaches the clock-to-output
       arc but not the macro's 50 ps setup and hold checks, so a 10% margin
       on the hold check would leave G3's macro input hold at FF at +4.9 ps.
     - The plan states that the checks carry no view margin and that the
       macros' input hold at FF is an estimate.
     - Plan, Speed grade, SRAM access.
   * - I6
     - Minor. The flow times FF with the slow corner's aging derate, so it
       reads hold at FF 1.8 to 4.4 ps below the sign-off's derates, and the
       hold correlation behind the margins contains that difference.
     - The plan says so, and the margins are kept on the flow's derates.
     - Plan, Power, Hold repair.
   * - I7
     - Minor. The driver sizing loop for the nets that take macro clock gates
       had a guard that never fired (a driver outside the buffer list would
       have been sized down), failed with a bare error on a net driven by a
       port, and does not check the driver's input net or the gates' output
       nets again.
     - The stage stops on a driver outside the list and on a net without a
       driving cell. Every clock net is checked again on the global routes
       and its driver sized up where it reads over the limit; the routed
       nets are left to the clock-net slew check.
     - ``check-clock-slew`` on every release run.
   * - I8
     - Minor. About half of the cycle budget's clock spread is skew of the
       tree (26.5 ps), not derate (31.3 ps).
     - The plan is corrected, and says why useful skew is not used.
     - Plan, Speed grade, Cycle budget.
   * - I9
     - Minor. The sign-off's testbench measured the first AR transfer 25
       cycles before ``reg_ack`` at 1 GHz, which the interface specification
       called derived, and the testbench checks the 22 or 23 cycles only at
       1111 ps, so at 1 GHz it checks only that the transfer comes first.
     - The interface specification gives the measured 25 cycles. The
       testbench is locked, so its check stays as it is, and the gap is the
       project row ``bench-clock-rates``.
     - The sign-off's bench, directed seeds 13 and 14.
   * - I10
     - Minor. The plan's reason for the 5 ps margin on the global routes
       still named the routed layout's old 5 ps.
     - The reason is restated: what the global routes leave under 6 ps, the
       routed round repairs.
     - Plan, Power, Hold repair.

Release 1.6
-----------

Release 1.6 lays release 1.5's RTL out again in the wide outline of the second
SoC (plan, Wide outline). That section was read with the plan's Floorplan,
Power grid, Timing budget and Speed grade sections, records 036, 040 and 041,
and the outline's settings, against the layout of run 61 and its sign-off. The
cases worked were the pins of each edge, the return and read buses, the control
logic's worst paths, the drop beside the macros, the far end of the clock tree,
hold after the new tree and the scan ports. Figures come from the sign-off's
reports, from the final DEF and from OpenSTA sessions on run 61's final
netlist at SS and FF with the 1 GHz functional constraints, loaded as the port
slack check loads them, once with the flow's SPEF and once with the
sign-off's.

Several cases were found sound. Every signal pin lies on its edge's layer on
the track grid, at least 0.48 um from the next, and the south and north groups
take 316 and 314 of 482 places. Every stage of both buses meets setup at SS by
165 ps or more on the sign-off's SPEF (table below), and the macros' data pins
meet hold at FF by 12.1 ps in the session. The clock's mean latency at SS is 300.3 ps and
its skew 43.1 ps. The registers of the east end strip arrive within that
spread, and 95.0% of the 11,217 um of trunk lies on M5 to M7. Hold at FF is
+7.5 ps at sign-off with 1,712 hold cells, 306 of them on the ``ret_data``
inputs. Shift has 4.71 ns of setup slack at SS.

====================================== ========== ========== ===================
Stage, worst path                      Flow SPEF  Sign-off   Worst path's wire,
                                       (ps)       SPEF (ps)  pin to pin (um)
====================================== ========== ========== ===================
``ret_data`` pin to east input         +279.5     +285.2     77
register
east input to write-data register      +696.8     +697.1     41
write-data register to the eight       +357.6     +363.7     188, bank 3
``wd_in``
``rd_out`` to read-data register       +234.8     +239.5     254, bank 0 to
                                                             channel B
read-data register to R output         +375.4     +383.2     118
register
R output register to ``axi_rdata``     +159.5     +165.4     88
worst setup endpoint (``axi_rready``)  +18.0      +20.1      114
====================================== ========== ========== ===================

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - J1
     - Serious. Run 61 was built at commit 5ce18fe, before
       ``signoff_extraction`` and ``hold_fast_derates`` were set for the wide
       outline (commit 044f456). Its stages read the flow constraints once,
       timed FF with the slow corner's aging derate and wrote the router's
       own extraction, which carries 116.1 pF against the sign-off's 109.2 pF
       on the same layout (coupling 45.7 against 65.5 pF), as record 041
       found on the tall layout. The flow read hold at FF 1.4 ps and setup at
       SS 1.2 ps under the sign-off (6.1 against 7.5 ps, 18.9 against
       20.1 ps), so its 1,712 hold cells owe nothing to the fast derates of
       record 040. The plan gives run 61's figures under the outline's
       settings, and the hand-off views carry its SPEF. A build
       from the committed settings repairs against other parasitics and
       derates and gives another layout.
     - The release layout is built with the committed settings (run 66,
       trial F1 of record 042): its flow read setup at SS +27.5 ps against
       the sign-off's +28.7 ps, and hold at FF +6.1 ps against +6.1 ps. The
       plan's wide section gives the release layout's changes and figures,
       and the hand-off views and integration notes are written from it.
     - Run 66 (sign-off with ``--record``, SIGNOFF PASS), run 70 (the
       release run, which builds it again from a clean checkout).
   * - J2
     - Serious. The drop of 1.65% on VDD and 1.61% on VSS holds for the
       testbench's data only. All of the power on the worst rail pair, 83% of
       the 2.35 mW on the channel B VDD piece beside the upper macros and 77%
       of the 1.85 mW on the channel A VSS piece are in the write-data trees
       (3,207 cells, 5.65 mW). The workload toggles each ``write_data``
       output 0.445 times a cycle. Returns in consecutive cycles with
       complementary data toggle it once a cycle, which about doubles the
       piece's current and puts the drop near 3.4% by a linear estimate.
       On release 1.5's worst rail pair the same trees draw 7% of the
       power.
     - Run: with every write-data bit flipping each cycle the project's own
       static analysis reads 3.71% and 3.54% on run 61, 2.20% and 2.13% on
       the wide release layout and 2.01% on VDD on release 1.5's tall layout,
       over the 2% that the specification sets at the workload's power. The
       layouts meet the limit at the workload (1.03% and 0.99%), and the
       worst case is the project row ``drop-data-activity``; no layout change
       for it was tried.
     - Record 044 (run 69), ``make ir-activity`` and its fault case.
   * - J3
     - Minor. The bus table of the plan is timed on the flow's SPEF, which
       the plan puts about 10 ps under the sign-off (record 036). On run 61
       the sign-off's SPEF reads the stages 0.3 to 7.8 ps higher and the
       worst endpoint 2.1 ps higher.
     - Not changed: the table stays on run 61's flow SPEF, and this
       finding gives the measured difference. The release layout's flow
       extracts as the sign-off does (record 041).
     - The OpenSTA sessions of this review.
   * - J4
     - Minor. The read's margin against a slow view of the macro, about
       340 ps in the Speed grade section, is the tall layout's. The wide
       layout's worst read, bank 0 ``rd_out[216]`` into ``data_beat[216]`` in
       channel B, has 239.5 ps at SS, about 100 ps less.
     - Not changed in the plan; this finding states the wide layout's margin
       on run 61. The release layout's read margin was not measured apart
       from the sign-off's passing timing groups.
     - The sign-off's timing groups.
   * - J5
     - Minor. The worst setup path, +20.1 ps at sign-off, runs from
       ``axi_rready`` at x = 49.5 um, the west end of the R control group, to
       the R output queue's entry gates at x = 124 um and ``in_flight`` at
       x = 157 um, over 114 to 149 um of wire, and the two ``in_flight``
       endpoints follow 1.1 and 4.6 ps above it in the flow's session. The
       queue follows the middle of ``axi_rdata``, and 60 of its 266 output
       register bits and 296 of its 1,068 entry registers stand in channel B,
       up to y = 102 um, which holds the latest clock arrival at SS
       (349.7 ps in the session).
     - Trial W4 put the R control group in the middle of ``axi_rdata`` and
       lost 4.4 ps on the same path, so it was not taken. On the release
       layout the path reads +28.6 ps in the flow, and the worst is
       ``axi_arvalid`` into ``u_alloc.arready`` (+28.7 ps at sign-off).
     - Record 042, trial W4 (run 65); run 66.
   * - J6
     - Minor. Of the 400 worst setup endpoints at SS, 63 run from the
       command stage's tag to the valid and error bitmaps in the north strip,
       with a median of 456 um of wire for 93 um between the end pins (worst
       +59.0 ps), and 191 from the request table into the head scan, with
       168 um for 58 um (worst +29.4 ps). The bitmaps follow the return slot
       from the north pins, not the command stage and head scan in the
       control band.
     - Kept in release 1.6, since every path meets setup at sign-off. A
       region that holds the bitmaps in the control band beside the command
       stage and the head scan is a
       candidate for the next wide layout, once its cost on the return path
       is measured.
     - The sign-off's setup check.
   * - J7
     - Minor. The clock root buffer ``clkbuf_0_clk`` (BUFx16f) stands at
       (1.7, 77.0) um, at the unfed west end of the west end strip's VDD
       rails, 10.40 um from their first stack. It reads 5.6 mV (0.80%), the
       worst drop outside the two channel pieces. The tree stage moves strong
       drivers only out of the bands beside the macro columns.
     - Not done: the tree stage's bands still lie beside the macros only.
       Trial W3 read its worst VDD drop there (0.80%); on the release layout
       the worst VDD point is a write-data buffer at channel A's east end
       (1.03%), and the root's own figure was not read out.
     - The sign-off's static analysis (runs 64 and 66).
   * - J8
     - Minor. The chains are strips stacked up the core, not strips along
       its height, and chains 0 to 8 lie within y = 1.4 to 45.9 um while the
       ports stand evenly over two spans. The ports of chains 7 to 10 stand
       42 to 59 um north of their strips, with 57 to 67 um of wire and three
       or four buffers to the chain ends, and chains 0 and 12 start 77 and
       54 um inside the core (78 and 85 um from ``scan_in``). The comment on
       the wide pin groups says that each chain's ports stand at its strip's
       height. Shift timing is not at risk, since the sign-off's worst shift
       setup at SS is +4.713 ns (``scan_out[8]``).
     - The plan and the comment describe the chains as built, and in the
       release layout each main chain's ports stand at the middle height of
       its strip in run 61's placement (nine in the control band), and those
       of chains 9 to 11 beside the register port.
     - Record 042, trial W3; ``make check-scan`` flushes all 16 chains of
       the release layout (8,313 flip-flops).
   * - J9
     - Minor. The Speed grade section signs off every 1 GHz layout under
       both configurations, so that it also serves a 900 MHz socket. The wide
       layout is signed off at 1 GHz only.
     - The Speed grade section says that the tall layout is signed off under
       both configurations and the wide one at 1 GHz alone.
     - Plan, Speed grade.
   * - J10
     - Minor. No log of ``make OUTLINE=wide check-netlist-rtl`` on run 61
       was found, and the sign-off's rtl check leaves ``u_alloc.arready`` to
       20,000 random cycles. The proof rests on run 61's synthesized netlist
       being byte-equal to release 1.5's (sha256 07f6ae9e), which
       ``check-release-netlist`` proves against the RTL, and on the
       sign-off's equivalence of the final netlist with it.
     - ``make OUTLINE=wide check-netlist-rtl`` proved the release layout's
       final netlist equal to the RTL at every point, and ``make signoff``
       runs it on each outline.
     - ``check-netlist-rtl`` on run 66's build and in run 70.

Release 1.7
-----------

Release 1.7 gives each half of the banks a write-data register of its own and
changes the layout flow for the static drop with the worst-case data (plan,
Power integrity). That section, whose tables of results were still to come, was
read with the plan's Memories, Power, Power grid and Wide outline sections,
records 040, 041 and 044, the RTL change (commit 762dc2b) and the flow changes,
against the candidate layouts of both outlines and their partial sign-off runs
(slack, electrical, power, drop, placement and clocks). The cases worked were
the worst rail piece of each layout at the worst-case data, the current of a
split tree in its worst cycle, the timing of the write-data stage, hold after
the new trees, the rails at the macros and at the core's edges, the tall
layout's hold under its new FF derates and the forwarding of the history
register. Timing figures come from OpenSTA sessions on each final netlist with
the layout's SPEF and the 1 GHz functional constraints, loaded as the port
slack check loads them. Drop figures come from a copy of the project's drop
analysis as it stands in the work tree, run apart from the project with two of
its faults worked round, and are corrected as K3 describes.

Several cases were found sound. Both layouts meet the static drop at the
workload within the release's aims: the sign-off reads 0.85% on VDD and 0.51%
on VSS on the tall layout and 0.52% and 0.57% on the wide one. Every stage of
the write-data path meets setup at SS by 81.9 ps or more (table below). The
sign-off's worst setup at SS is +40.7 ps (tall) and +37.8 ps (wide), and its
worst data slew 70.9 and 74.0 ps against the aim of 75.3 ps. At FF the new
registers' D pins hold by 8.6 ps or more, the macros' ``wd_in`` pins by 9.2 ps
or more and ``history_one`` by 17.5 ps or more, and the sign-off's hold at FF
is +6.05 and +6.12 ps.

The forwarding was checked by reading the RTL and by a simulation of the
return write path and the buffer together, with the kit's clock gate modelled
as a latch, random returns to both halves, dropped returns, resets in the
middle of the stream and a reference model of the accepted beats. Five seeds
of 400,000 cycles gave 657,000 accepted returns, 1.09 million drops, 118,000
changes of half in consecutive cycles and 93,000 with a drop between. In every
cycle each register and both history registers held the beat that the
reference expected, the two gates were never open together and no RTL
assertion failed. The same bench with the multiplexer's select reversed fails
at the ninth cycle. A bounded formal check of the same properties from any
start state, with the R output queue and the macros' contents left free,
passed four clock cycles before it was stopped, and the reversed select fails
it in the fourth.

======================================== ======== ======== ======== ========
Stage, worst path at SS (ps)             Tall 1.6 Tall 1.7 Wide 1.6 Wide 1.7
======================================== ======== ======== ======== ========
``ret_data`` pin to east input register  +298.8   +311.4   +288.6   +325.1
east input register to west register     +699.6   +639.1   +699.2   +651.3
east input register to east register     +699.6   +636.1   +699.2   +659.6
enable of either half's clock gate       none     +106.4   none     +81.9
register to ``wd_in``, banks 0 to 3      +266.9   +322.4   +264.4   +395.1
register to ``wd_in``, banks 4 to 7      +281.7   +282.7   +319.4   +332.5
register to ``history_one``              +432.0   +378.9   +284.1   +287.3
``write_east`` to ``history_one``        none     +277.4   none     +162.8
``rd_out`` to read-data register         +152.7   +181.9   +134.7   +90.3
worst setup endpoint                     +10.0    +40.4    +27.9    +37.8
======================================== ======== ======== ======== ========

Release 1.6 is release 1.5's tall layout, timed on its own SPEF, which is the
router's extraction (record 041), and the final wide layout. Its single
write-data register fills both rows of the registers, and where a path starts
at either of release 1.7's registers the worse is given.

The drops with the worst-case data are these, at TT with the other nets at
0.11 toggles a cycle. Set b is the west half's trees at one toggle a cycle, the
east half's still and the read path at one toggle a cycle, and set c the
reverse. The last two columns split the drop at that point by the grid's
linearity.

====== === ==== ============ ===================== ============ =========
Layout Set Net  Drop (mV, %) Place (um), cell      Written      Read path
                                                   half (mV)    (mV)
====== === ==== ============ ===================== ============ =========
tall   b   VDD  16.95, 2.42  (77.2, 121.8),        13.96        2.79
                             ``load_slew121379``
tall   b   VSS  8.55, 1.22   (77.1, 123.1),        7.97         0.55
                             ``load_slew121605``
tall   c   VDD  9.97, 1.42   (103.7, 159.0),       9.82         0.00
                             a filler
tall   c   VSS  4.42, 0.63   (140.6, 145.3),       4.36         0.00
                             a filler
wide   b   VDD  14.28, 2.04  (81.8, 119.6),        14.06        0.00
                             ``load_slew120460``
wide   b   VSS  10.72, 1.53  (152.1, 121.5),       10.72        0.00
                             ``load_slew120570``
wide   c   VDD  6.98, 1.00   (157.9, 122.3),       6.92         0.00
                             ``load_slew119695``
wide   c   VSS  10.96, 1.57  (151.7, 64.8),        10.57        0.38
                             ``load_slew118913``
====== === ==== ============ ===================== ============ =========

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - K1
     - Serious. The tall layout exceeds the specification's 2% with the
       worst-case data. With the west half's trees at one toggle a cycle the
       drop reaches 16.95 mV (2.42%) on VDD at a slew buffer of those trees at
       the channel's west edge beside bank 1, where the VDD rails run 10.24 um
       from the west column's halo to their first stack. The west half's trees
       give 13.96 mV of it and the read path 2.79 mV, so with the read path at
       the workload's 0.11 the point would still read 14.5 mV (2.07%). Each
       column's data pins face its own edge of the channel, so the buffers
       beside banks 0 to 3 belong to the west half alone, and with the west
       half written in every cycle they switch as often as the single
       register's buffers there did with every bit flipping. Release 1.5's
       layout read 14.08 mV (2.01%) in that case, at the channel's east edge
       (record 044), and the west half's trees alone now give 13.96 mV at the
       west edge. The split lowers the worst case only on a rail piece that
       both halves' trees share, and the tall layout has none. With the east
       half written the drop is 1.42% on VDD, and VSS stays within the 1.6% aim
       in both sets.
     - Resolved by the placement lever of record 047 (run 76): at global route
       every cell of the write-data trees on a one-ended rail moves onto the
       far strap of its rail. With the west half at one toggle a cycle and the
       write data alone the tall layout reads 0.65% on VDD and 0.93% on VSS
       (2.27% before), and record 046 gives the figures with the read path.
     - Run 76 (record 047), and ``make check-drop-data`` in the release run.
   * - K2
     - Serious. The wide layout exceeds 2% on VDD with the west half written,
       14.28 mV (2.04%) at a slew buffer of the west half's trees at channel
       A's east edge. The plan says that each half's trees lie in the channel
       of its own pair of columns, so that the other channel keeps still. On
       the candidate layout the registers of both halves stand along the return
       bus from x = 54 to 169 um, with a mean of x = 125 um for each, and 418
       of the west half's 2,040 tree cells stand in channel B's span of x, 306
       of the east half's 2,350 in channel A's. With the west half written the
       worst VSS drop, 10.72 mV (1.53%), is a BUFx12f of the west half's trees
       at channel B's west edge, and all of it comes from that half. Against
       the single register of release 1.6 (2.20% and 2.13% with every bit
       flipping, record 044) the worst case falls by 0.16 points on VDD and
       0.60 points on VSS.
     - Resolved by the same lever as K1 (run 76): the wide layout reads 1.25%
       on VDD and 1.19% on VSS with either half at one toggle a cycle and the
       write data alone. The plan and the comment on the two registers no
       longer say that each half's trees keep to a channel (commit c11ebff). No
       region was tried, and each half's tree cells were not counted by channel
       on the release layout.
     - Run 76 (record 047), and ``make check-drop-data`` in the release run.
   * - K3
     - Serious. The project's drop analysis, as extended in the work tree,
       reads every drop twice. It gives the grid analysis the power of each
       instance, and the grid analysis adds that to the power it takes from the
       timer itself. On the tall layout set b reads 33.91 mV on VDD. The same
       solve with every instance at no power but the east half's trees (0.04
       mW) reads 16.95 mV, and each piece of the split reads 16.95 mV plus its
       own part. In all 16 such pairs on both layouts the whole solve reads
       twice the solve in which only a still piece is given power, to 0.01 mV.
       At the trees' and the read path's share of the workload (0.2225 each and
       0.11) the analysis reads 10.27 mV at ``load_slew121474``, the cell where
       the sign-off reads 5.96 mV at the workload, and half of it is 5.14 mV.
       As it stood, the analysis also stopped on the read path, because the
       timer read no activity on the macros' ``rd_out`` pins, and its report of
       the one-ended rails stopped on a name that the script already uses for a
       scalar. The figures of this review are the halves, from a copy with
       those two faults worked round. In that copy the loads of the ``rd_out``
       nets still read no activity, so the read path's part is low by the first
       level of the read multiplexer.
     - Resolved: the analysis gives the grid only the difference between a
       set's power and the timer's own, takes the read path from the
       multiplexer's inputs, and its rail report runs (record 046). Without
       sets it gives record 044's lines again, and at the workload it meets
       the sign-off within 0.05 points on release 1.6's layouts. On release
       1.7's it meets three rails within 0.1 points and reads the tall
       layout's VDD 0.31 points high, because it runs the gated clock trees at
       full rate (project row ``drop-analysis-match``).
     - Record 046, and ``make check-drop-data`` in the release run. No fault
       case solves one layout both ways.
   * - K4
     - Minor. At most one bank is read and one entry of the R output queue is
       loaded in a cycle, so the eight banks' ``rd_out`` nets together, and the
       queue's four entries together, toggle at most once a cycle, as the two
       halves' trees do. The analysis puts every one of the read path's 7,875
       nets at one toggle a cycle (8.78 mW on the tall layout, against 1.11 mW
       at 0.11). At the tall layout's worst point the read path gives 2.79 mV
       of 16.95 mV, and at the core's west edge the R output queue's output
       registers carry 1.65 mW of set b (K8).
     - Kept as a bound: the read path at one toggle a cycle on every net
       overstates it, and the worst case still meets the 1.6% aim on both
       layouts (1.53% and 1.36%, record 046).
     - The split solves of this review and of record 046.
   * - K5
     - Minor. The enables of the two clock gates, ``accept & ~return_slot[2]``
       and ``accept & return_slot[2]``, exclude each other. ``accept`` is low
       through reset, since ``return_valid`` is reset, and for a dropped
       return, and ``write_east`` loads with the registers alone. In functional
       use at most one register therefore loads in a cycle, and the simulation
       above found no cycle with both gates open. With ``scan_en`` high both
       gates are open and both registers shift in every cycle, which the formal
       harness shows at once. Shift runs at 5 ns, so each tree then toggles at
       most once in 5 ns, a fifth of its functional worst case. A static limit
       is judged on the average current. Returns may come in any order of
       slots, so one half can be written in every cycle for as long as the
       returns choose, and one half at one toggle a cycle is the right worst
       case for it. Within a cycle the current comes in one burst after the
       edge, and the split leaves that burst beside a column as it was, since
       the buffers there belong to one half. The dynamic drop is not analysed
       (record 044). The analysis keeps the still half's gated clock at the
       full clock activity, which is conservative.
     - The Power integrity section says that the bound holds in the functional
       mode, that both registers load in shift at 5 ns, and that the burst
       after each edge is not analysed.
     - The review's simulation and formal harness, which are not part of the
       project.
   * - K6
     - Minor. The tall layout holds 1,492 hold cells against release 1.6's
       3,129, and the wide one 1,348 against 923. Of these, 523 and 481 stand
       in the write-data trees and switch with their half's data. 378 and 336
       lead mostly to the D pins of ``history_one`` through the new multiplexer
       (90 and 112 in release 1.6), where hold at FF is +37.6 ps or more on the
       tall layout (median 72.4 ps), and 121 and 113 lead to ``wd_in`` pins. On
       the tall layout the cells before ``history_one`` stand at x = 70 to 110
       um, in the channel of K1.
     - Open: not traced in release 1.7. The release layouts hold 1,482 (tall)
       and 1,342 (wide) hold cells (record 047).
     - The final netlists and the review's FF sessions.
   * - K7
     - Minor. The tall layout's flow now times FF with its own derates, without
       aging, on the sign-off's extraction. An OpenSTA session with the flow's
       constraints, its margin on the macros' clock pins and the layout's SPEF
       reads hold at FF equal to the sign-off's at every register endpoint
       within 0.06 ps (19,124 endpoints compared), and exactly 3.00 ps under it
       at every macro pin, which is the flow's own margin. The worst endpoint
       is the same in both, a scan hop in the request table at +6.05 ps. The
       Hold repair section still says that the flow times FF with the slow
       corner's aging derate and reads 1.8 to 4.4 ps below the sign-off, and
       keeps 1 ps of the routed margin and 3 ps on the macros' data pins for
       the sign-off reading lower than the flow. Neither difference remains on
       this layout, and the 3 ps still pads the ``wd_in`` pins, whose hold
       cells lie in the trees (K6).
     - Open: the Hold repair section and its margins are unchanged in release
       1.7, so the 3 ps on the macros' data pins still pads the trees.
     - The review's FF sessions against the sign-off's endpoint table.
   * - K8
     - Minor. The tree stage now also moves clock drivers off the one-ended
       rails at the core's west and east edges, 145 on the tall layout and 68
       on the wide one. The wide layout's clock root stands on the first VDD
       strap, at x = 11.48 um, and reads 0.68 mV on VDD and 1.41 mV on VSS (J7:
       5.6 mV). The tall root stands at (51.1, 230.0) um by the north pin, with
       stacks 2.4 to 8.4 um away on both sides on both rails, and reads 1.26 mV
       on VDD and 1.18 mV on VSS. What stands at the unfed ends now is data
       logic. With the west half written, the west half's trees give 85% of the
       current, weighted by its distance from the stack, on the wide layout's
       VDD piece at channel A's east edge (5.75 um unfed) and 71% on the tall
       channel's west VDD piece (10.24 um), and their strongest slew buffers,
       BUFx24 and BUFx16f, stand at the halo edge. The bands take ICG, BUFx12f
       and BUFx16f cells only, so BUFx6f leaf buffers stay at the core's edges.
       At the trees' and read path's share of the workload the wide layout's
       worst VDD point, 3.40 mV, is at the core's west edge beside one of them
       at (6.1, 89.4) um. At the tall core's west edge the R output queue's
       output registers carry 1.65 mW of set b (K4).
     - Resolved for the trees: at global route every buffer, inverter and
       delay cell of the write-data trees leaves the one-ended rails (run 76).
       The clock bands still take ICG, BUFx12f and BUFx16f cells only.
     - The review's report of the one-ended rails of both layouts at set b,
       and run 76.
   * - K9
     - Minor. The ECO stage's slew loop leaves after its second round whether
       or not pins stay over the 74.5 ps aim, and prints no line for the pins
       left over. The final check then counts only the constraints' 80 ps
       limit. The tall layout needed no round and the wide one a single round
       (6 pins over the aim, 2 cells resized and 5 buffers added). The
       sign-off's worst data slew is 70.9 ps on the tall layout and 74.0 ps on
       the wide one, 1.3 ps under the aim of 75.3 ps.
     - The ECO stage prints the pins left over the aim when it leaves the loop
       (commit 6f5932d). The release layouts read 74.6 and 74.8 ps at the
       sign-off.
     - The ECO logs of both candidate layouts.
   * - K10
     - Minor. The Power integrity section says that the two halves' trees
       together carry less wire than the single register's. They hold 3,656
       buffers and inverters on the tall layout against 2,623 in release 1.5
       (39% more) and 3,878 on the wide layout against 3,197 (21% more). At one
       toggle a cycle each half draws 7.40 and 6.89 mW on the tall layout and
       6.93 and 6.82 mW on the wide one, 56 to 60% of what the single
       register's trees drew (12.36 and 11.65 mW, record 044). At the
       workload's share the two halves draw 3.23 and 3.11 mW together, against
       5.52 and 5.20 mW. The wire was not measured.
     - The section gives these cells and powers in place of the statement on
       wire.
     - The power figures of the review's analysis.

Head scan after release 1.7
---------------------------

The head scan keeps copies of the two requests behind each queue's head, so
that a one-beat head is granted in the cycle after a retirement (plan, Head
scan; record 050). A review kept apart from the change (commits 7747b24 and
845d398) read it against the plan's Head scan section and the interface
specification's Release and Throughput and latency sections, and worked
appends in the retirement cycle, retirements during the table lookup,
queues of one to four requests, emptied and refilled queues, a lookup result
that is the queue's tail with and without an append, entries freed and
reused, the grant lookup's unwritten rule, the forward bit, the new clock
gates, reset and scan. A copy of the RTL with a checker that compares, in
every cycle, both copies, the pointers and both valid bits of each queue with
the request table and the valid bitmap ran the ten tests of the testbench on
seven seeds each, the sign-off's twelve runs and four rate patterns without a
failure. The ports behave cycle for cycle alike with and without the second
commit on the five rate patterns. Timing figures are from an OpenSTA session
on the tall layout of run 88 at SS and 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Item
     - Resolution
     - Covered by
   * - L1
     - Serious, and not caused by the change. With the scheduler holding
       eight beats owed and returning them in random order, one ID reading
       one beat at a time releases 0.800 beats a cycle and one ID with
       requests of mixed lengths 0.889, under the 8 in 9 of the statement of
       work. A read is held back in every cycle in which a return is written
       to its bank, and a one-beat request's slot is always in an even bank,
       so one queue alone is held about one cycle in four. A trial copy with
       bit 3 of the slot folded into bit 0 of the bank gave 0.891, 0.986 and
       0.892, but the locked testbench's bank trace takes the bank from the
       slot's three low bits.
     - Open: project row ``release-rate-one-queue``. ``make check-rate-deep``
       runs the patterns with eight beats owed and fails.
     - Record 050, the rate bench.
   * - L2
     - Minor. The table lookup in the cycle after a retirement is now the
       head scan's worst path: from ``pending`` through the 16-way choice of
       the key, the ``entry_next`` and ``entry_tag`` reads and the grant's
       choice into ``grant_lookup_slot``, +25.5 ps at SS on the tall layout,
       second after ``axi_rready`` into the R output queue (+17.2 ps). A
       register for the key, loaded at the retirement, would take the 16-way
       choice out of that cycle.
     - Open. The sign-off passes with it (record 050).
     - The sign-off's slack check.
   * - L3
     - Minor. A retirement in the lookup's cycle whose result is the queue's
       tail, with a request of the same queue linked in that cycle, came up
       once in the sign-off's twelve bench runs, and a copy of the RTL that
       loads the third copy from the lookup in that case too failed only
       that run.
     - The rate bench has a directed pattern that sweeps the new request's
       arrival across that cycle.
     - ``make check-rate`` and its fault case (``beyond_load_pending.patch``).
   * - L4
     - Note. The comment above the copies' clock gates is in full sentences
       with capitals, where the file's comments are lower case.
     - Left as it is: any edit of the RTL rebuilds the signed-off layouts.
     - None.
