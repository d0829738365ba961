Kobellite-ROB design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case that
they showed, and the plan was fixed as stated. Findings DR-14 to DR-18 came
from a second review of the plan, and DR-19 and DR-20 are the counterexamples
of the protocol models. DR-21 to DR-30 came from a review of the changed
specification (deferred messages, which settle DR-14, and the gap-timer
expiry's turn), by a reviewer who had only the requirements and the changed
specification and interface.

The bench runs are those of ``kobellite_rob_tb``, selected by ``+test=NAME``.
The protocol models are run by ``make model``. Runs named in the last column
are those of the table of runs in ``runs/``. An item marked planned has no
script or run yet.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A five-beat message commits on its last beat and moves the committed
       write pointer from 3 to 8 in one link edge. Three Gray bits change,
       and the core can capture a pointer such as 11 and read uncommitted
       entries.
     - serious
     - A published pointer follows the committed pointer by one entry per
       link cycle, so its Gray value changes one bit per source cycle.
     - the Gray-step assertions of ``rob_link_fifo`` in every bench run, with
       a random link phase from the seed, ``workload`` and ``reset_link``
   * - DR-2
     - A header-only early arrival is read one cycle before its filler. A read
       for another channel delays its pool write by a cycle, the drain read of
       the same row wins, and the slot's previous occupant is released in its
       place.
     - serious
     - A written flag for each slot. A read is granted only after every beat
       of the slot is written, and a waiting write is granted at least one
       cycle in four.
     - ``pool_race``, the assertion ``written_before_read`` of
       ``kobellite_rob``, the pipeline model
   * - DR-3
     - The drain engine does not know a held message's length. Reading five
       beats for every message needs 8.3 bank reads per cycle with
       header-only traffic, and waiting for the header drains at 5/7 beat per
       cycle or less.
     - serious
     - A has-data flag for each slot, written with the header, expands a
       drain request into one or five reads.
     - ``drain``
   * - DR-4
     - A run of stream A waits behind a long run of stream B. A new early
       arrival of A reuses a window position and overwrites a pointer that
       has not been read, so one slot leaks and another is freed twice.
     - serious
     - Both pointer words of a stream are read into a bounded run queue in the
       cycle after its run is decided. Stream updates stall while the queue
       is full, and a write to a word in the cycle it is read is forwarded.
     - ``window_reuse``, the run-queue assertion of ``rob_drain_engine`` and
       the forwarding assertion of ``rob_pointer_store``, the pipeline model
   * - DR-5
     - With one release order per port, an in-order message of stream B
       decided behind a run of stream A leaves 10 to 13 cycles after its FIFO
       read, against a limit of 9. Behind a long run the port would need
       about 70 beats of buffer.
     - serious
     - Order is kept per stream. A draining stream's in-order arrivals go
       through the pool, and the channel takes a pool message only when no
       earlier message of its stream waits in the bypass lane.
     - ``latency`` (bypass latency of other streams during a drain), the
       scoreboard's order check in every run, both models
   * - DR-6
     - Eighteen streams of one port each receive sequence numbers 1 to 15
       before 0, which is 270 held messages against 256 slots. The next early
       arrival stalls the FIFO with all the fillers behind it until gap timers
       expire and the fillers are dropped as stale. Channel credit withheld
       past the gap timeout does the same.
     - serious
     - The FIFO never stalls for an early arrival. Each port has 16
       guaranteed slots and shares 128, and an early arrival that finds none
       is dropped and counted. Gap timers pause while the channel is held
       back by credit.
     - ``exhaustion``, ``credit_stall``, the messages model
   * - DR-7
     - Sequence number 5 is lost to a CRC error, 6 to 20 are held and later
       arrivals are dropped as too far ahead. After the skip the stream
       expects 21 while the sender is past 36, and every arrival is dropped
       until the numbers wrap.
     - serious
     - An arrival 16 or more ahead arms the gap timer, and an expiry that
       finds nothing present resynchronizes the stream to its next arrival.
       The core-reset part of the finding is settled by DR-15.
     - ``resync``, ``errors``
   * - DR-8
     - A core reset alone sets the read pointer to 0 with the write pointer
       at 45. Old beats are released again and the link side sees 45 entries
       in a 32-entry FIFO. A link reset alone moves the Gray pointer from 45
       to 0, five bits at once.
     - serious
     - Neither pointer is reset by one domain alone. A link reset drops the
       uncommitted beats and restarts credit, and a core reset discards the
       committed entries. Both pointers are cleared only while both domains
       are in reset.
     - ``reset_core``, ``reset_link``, ``reset_ring``, each with a transfer in
       the first cycle after the reset, and the assertions of
       ``rob_link_fifo``
   * - DR-9
     - About 950 pool macro input pins each need 50 ps of hold. Five hold
       cells a pin take 280 to 350 um2, most of the top's 6% hold-cell budget
       before scan shift adds its own.
     - serious
     - The pool macros are clocked 60 ps before the registers that drive
       their inputs, which stand beside them (S1 of the skew schedule).
     - the top's clock tree runs (``runs/top_clock_tree.rst``), the hold-cell
       area script (``scripts/hold_cell_area.tcl``) and the clock and
       offset check (``scripts/clock_tree.tcl``) at each level, hold at FF in
       both modes in the whole sign-off runs
   * - DR-10
     - The partition area left out its two 234 um2 pointer macros. The
       planned 118 x 66 um outline is then at 70% utilization, and at 64% it
       no longer fits.
     - serious
     - Each partition is sized as (cells + macros + halos) / 0.64. From the
       synthesized netlist this is 127.44 x 75.60 um, and the die is
       216 x 648 um.
     - ``scripts/check_floorplan.tcl`` on port-place-7 (64.1%) and
       top-place-6, seen to fail on a bad layout (``floorplan_check.rst``)
   * - DR-11
     - ``lnkN_credit`` leaves 470 ps from the clock pin to the credit pin.
       After clock-to-output, the wire to the pin and derate, the link tree
       can have about 310 ps of insertion at SS, not 380 ps.
     - serious
     - The link tree is budgeted from the partition's own budget. Its credit
       must reach the pin 560 ps after ``lnk_clk`` at its pin, which leaves
       410 ps and about 240 ps of insertion at SS. The link-input hold
       repair is derived from it.
     - link insertion of port-clock-1 and port-clock-2 (201 to 218 ps),
       timing of ``lnkN_credit`` at the top after its clock tree (planned)
   * - DR-12
     - A stage has about 620 ps after clock-to-output, setup, uncertainty and
       derate, not 690 ps. A far port's request crossing of about 370 um and
       the bank arbitration do not fit one stage.
     - minor
     - Stages are planned with 620 ps, and the pool request registers stand
       beside the banks so that the crossing is a pure wire stage.
     - placed timing at SS, port-place-7 (+41.7 ps) and top-place-6
       (-560 ps, open)
   * - DR-13
     - The plan's own registers count to about 10,800 scan flops, so the top
       has about 6,100 um2 of cells, not 4,500.
     - minor
     - The top is estimated from its register count, and the hold and IR
       budgets follow the first synthesis. The first synthesis gave far more
       (29,256 registers and 92,145 cells by top-place-6), and the
       specification now plans the top at about 92,000 cells.
     - port-synth-1, top-synth-1 and top-synth-2 (``first_synthesis.rst``),
       the hold and IR budgets from synthesis (planned)
   * - DR-14
     - A stream that receives back-to-back five-beat messages after one early
       arrival never stops draining, so all its traffic goes through the
       pool. One such stream on every port needs 13.3 bank accesses per cycle
       against five.
     - serious
     - In-order arrivals of a draining stream are deferred: they wait in
       the top's input queue for the stream's last pool ticket and use no
       bank (specification, "Deferred messages"). DR-21 to DR-30 review the
       change.
     - the busy window of the ``workload`` run (one such stream on every
       port at full link rate; its stall cycles count in the locked goal)
   * - DR-15
     - After a core reset each stream took its first arrival as in order. When
       the first messages after the reset arrived out of order, the earlier
       ones were then dropped as stale.
     - serious
     - Every stream expects 0 after a core reset, and the senders restart at
       0. Taking the next arrival as in order is kept only for gap-timer
       recovery.
     - ``reset_core`` (out-of-order arrivals right after the reset),
       ``resync`` (a sender that did not restart)
   * - DR-16
     - An in-order arrival of a draining stream finds no free slot, and the
       plan gives no outcome for it.
     - serious
     - The FIFO read stalls until a slot is offered, and nothing is dropped.
       The stall ends because the stalled stream holds at most 15 early
       messages and every other slot of the port is freed by the channel, a
       filler or a gap timer, which keeps running during the stall.
     - ``exhaustion``, the messages model
   * - DR-17
     - The link reset asserts asynchronously and reaches the FIFO write
       pointer at any time in the cycle, so some of its bits take the reset
       and others do not.
     - serious
     - Every synchronized reset passes two further plain flops in
       ``rob_reset_sync``, so it asserts on a clock edge. The same holds for
       the core and ring resets.
     - ``reset_link`` with the FIFO assertions, the crossings check of
       sign-off
   * - DR-18
     - A short core reset ends in the middle of a message, and the reader
       takes a data beat at the FIFO head as a header.
     - serious
     - Each FIFO entry carries a start-of-message bit, and after a core reset
       the reader discards entries until one with the bit set is at the head.
     - ``reset_core``, whose second part ends a core reset on the first data
       beat of a message in a full FIFO and starts another in the next cycle,
       and the link FIFO unit testbench (``tests/unit/rob_link_fifo_tb.sv``),
       which ends a core reset at every beat position
   * - DR-19
     - In the message model a stream is taken out of sync by a far drop after
       a skip. A late copy of a message that it has already released is then
       taken as in order and released a second time.
     - serious
     - A stream out of sync keeps its expected number and drops an arrival
       128 to 255 behind it as stale, staying out of sync. Any other arrival
       is taken as in order.
     - ``resync`` (a late copy after a resynchronization, counted in
       ``DROP_STALE``), the messages model
   * - DR-20
     - In the pipeline model a pointer written in the decision cycle was
       forwarded into the run being read. A filler on 0 with 1 held, followed
       on the next FIFO read by 17, releases 17 in place of 1 and leaks the
       slot of 1.
     - serious
     - The read of a run takes the pointers of earlier decisions only. The
       pointer of a held arrival is written in the cycle after its decision,
       and only that earlier write is forwarded to a read of its row.
     - ``window_reuse`` (1, then 0, then 17 on back-to-back FIFO reads), the
       forwarding assertion of ``rob_pointer_store``, the pipeline model
   * - DR-21
     - The stream table's count of returned tickets lags the top's by up to
       five. A deferred message whose ticket the top has already counted
       gets a negative distance, which a two-bit count would hold as two, so
       a later bypass message of its stream overtakes it.
     - serious
     - The distance is taken modulo 256 from the top's count of started
       tickets, and one of 128 or more means that the ticket has started, so
       the message is eligible at once. The specification states the lag.
     - the ``defer_in_reach`` assertion of ``rob_top_input_queue``, the
       busy window of ``workload``, the per-stream order check of every run
   * - DR-22
     - A busy stream whose in-order arrivals have gone to the pool keeps
       about four tickets outstanding, since each such message needs at
       least 25 cycles before its ticket returns, so with a limit of two it
       never returns to deferral and one such stream on every port loads the
       banks with 13.3 accesses a cycle.
     - serious
     - Not fixed. A limit of three, which would cover a run of three, let
       deferred beats fill the input queue and stalled the links in two of
       four workload seeds (8 and 6 cycles), so the limit stays at two, and
       a back-to-back stream after a run of three or more passes through the
       pool until it pauses. The specification states the limit.
     - the busy window of ``workload`` (runs of one); a back-to-back stream
       after a run of three or more is not covered and stays a listed
       weakness
   * - DR-23
     - A filler that opens a run in a draining stream went to the pool, so
       with two early messages in eight the pool carried three in eight
       beats and the banks were at 100% load.
     - serious
     - A filler is deferred like any in-order arrival, and its run takes the
       next tickets. The run's pool messages wait for it at the pool head.
     - ``drain``, the busy and mixed windows of ``workload``
   * - DR-24
     - An expiry decided before an early arrival of its own stream skips
       past it, and the arrival, which would have been held and released by
       the skip, is dropped as stale.
     - serious
     - A header of the expiring stream is decided first, an in-order one
       always and any other once for each expiry, so a flooding sender
       cannot hold off its own expiry.
     - ``resync``, whose last part is the full-rate expiry run
   * - DR-25
     - When a header of the expiring stream goes first, an expiry decided
       afterwards from its old working copy skips to a message that the
       header's run has already released.
     - serious (as documented)
     - No change to the design: the expiry is dropped when its stream's
       header goes first and read again from the table, through the write
       register. The specification now says so.
     - ``resync``, ``window_reuse``
   * - DR-26
     - With only the last candidate excluded, a stream chosen two cycles
       earlier is chosen again while its expiry is being decided, so timers
       due together are decided one every two cycles.
     - minor (documentation)
     - The candidate rule already excludes a stream while its expiry is
       read, decided or written back. The specification states the rule.
     - ``resync`` (64 timers due in one cycle leave one a cycle)
   * - DR-27
     - 64 expiries that fall due together take 64 decision cycles, more than
       the link FIFO's margin of about 19.
     - minor
     - Expiries are listed among the causes of a read stall in "Link FIFO
       depth", with the limit.
     - not covered by a run
   * - DR-28
     - A pool message behind the awaited ticket in the pool lane could start
       before the deferred message becomes eligible, and a drain request
       could pass a deferred header held by ``beat_hold``.
     - minor (documentation)
     - A deferred message becomes eligible two cycles after its ticket's
       header has left the pool lane and waits in the bypass head register
       while the ticket is sent, a new pool head waits for the registered
       check whenever a deferred message could have become eligible, and a
       deferred header is decided only while the output stage can send. The
       specification states these.
     - ``drain`` (its deferred-order cases), ``pool_race``, the busy window
       of ``workload``
   * - DR-29
     - Deferred beats waiting in the input queue's shared entries raise
       ``beat_hold`` and were left out of the queue budget.
     - minor
     - The link stall analysis of the workload runs counts them (see the
       specification, "Link stalls in the workload run").
     - the three windows of ``workload`` and ``make probe-hold``
   * - DR-30
     - Requirement 13 gave no bound for a deferred message.
     - minor
     - A deferred message waits behind its stream's pool messages, which is
       contention. Without other traffic it leaves right after its awaited
       ticket's last beat, or two cycles after a header-only ticket.
     - not measured by a run
