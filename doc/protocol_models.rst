Protocol models
===============

The ordering protocol of the streams is checked in two Murphi models. The
message model (``model/messages.m``) treats each step of the protocol as one
atomic event and lets the senders, the fabric, the pool and the channel act
in any order. The pipeline model (``model/pipeline.m``) steps the stream
table, the pointer store, the drain engine and the top's lists one core
cycle at a time, with the inputs of each cycle chosen freely. Both are run
by ``make model``, which is not part of CI and fails a model that runs for
more than five minutes.

Both models scale the sequence space from 256 to 16 and the window from 16
to 4. The three decision bands keep their shape: an arrival 1 to 3 ahead of
the expected number is held, 4 to 7 ahead is dropped as far, and 8 to 15
ahead, which is behind, is dropped as stale. Every message is header only.
Tickets count from 1 without wrapping, since no run of either model gives
out more than eight.

Both models follow the release rule of the Kobellite-ROB specification,
section "Deferred messages". An in-order arrival of a draining stream is
deferred when its stream's last ticket is at most two after the last ticket
that the stream table has seen returned, a filler that opens a run
included, and otherwise goes to the pool at the head of its own run. The top
keeps a bypass list, a deferred list and a pool lane, and its bypass head
register loads the head of the deferred list when that is eligible, and
otherwise the head of the bypass list unless an eligible deferred message of
its stream is queued. A pool head waits while a bypass message or an
eligible deferred message of its stream is queued, the bypass head register
included. The top counts the pool messages that have started on the channel
(``pool_start``), and a deferred message stores the number still to start
when it is queued. ``pool_done`` reaches the stream table at least one step
after the message leaves the channel, with the delay chosen freely.

Message model
-------------

The model contains one port with two request streams, of five and three
messages. Each sender issues its messages in order. The fabric holds at most
two messages at a time and delivers them in any order, and every message
arrives exactly once. The link FIFO is a single head register, so a stall at
the head holds back every later arrival.

The stream update follows the decision table of the Kobellite-ROB interface
(Stream decision) in one event. The pool has two slots, the port's
guaranteed slot and a shared one, which a second port takes and frees at any
time. A pool write reaches the bank in a later event than the one that sent
it, and a read is granted only once its slot is written. The channel sends
one message per credit, holds at most one credit, and takes the bypass head
register or an allowed pool head in either order. A pool message starts and
ends in one event, so the top's count of started tickets rises as it is
sent. The gap timer of each stream may expire at any
time while it runs.

.. table:: Message model sizes

   ==============  =====  ===================================================
   item            size   reason
   ==============  =====  ===================================================
   stream 0        5      a deferred filler ahead of its own run needs 4, a
                          far drop and resynchronization 5
   stream 1        3      a held message, its filler and a deferred arrival
   bypass list     2      bypass messages of both streams queued together
   deferred list   2      an eligible deferred message behind another
                          stream's that still waits
   pool lane       2      pool messages of both streams queued together
   slots           2      a held message and an in-order arrival bound for
                          the pool, or the second port in the shared slot
   ==============  =====  ===================================================

Pipeline model
--------------

The model contains one stream of six messages, which arrive in any order and
each at most once, and a pool of three slots. Every rule firing is one core
cycle. Its inputs are the FIFO head (a message or none), a gap-timer expiry
in a cycle without an arrival, a channel credit, bank grants for one write
and one read, the arrival of a ``pool_done`` at the stream table, and the
pool head's turn at the channel. The cycles follow the pipeline budget that
the specification gives for its item 13, with the wire stages of the top left
out.

.. table:: Pipeline stages

   =====  =====================================================================
   cycle  stage
   =====  =====================================================================
   1      stream update, slot taken from the free list offer, pointer write
          registered, beat to the partition output register
   2      both pointer words read into the run queue, pointer write made,
          beat in the top input register
   3      bypass beat in the bypass head register or its list, deferred beat
          in the deferred list, pool beat in the write queue, run queue head
          to the drain request register
   4      drain request in the request register beside the banks
   5      read granted when the bank grant is given and the slot is written,
          slot free from the next cycle
   6      read data in the pool lane
   =====  =====================================================================

The channel timing follows the RTL. The channel's ``pool_start`` register
is set in the cycle after a pool message's header leaves the lane, and the
top's count of started tickets and the two-bit counts of the deferred
entries fall in that cycle. A deferred beat stored in that cycle takes the
start into its count. The eligible flag of an entry is a register loaded
from the count's next value, so a message is eligible from the cycle after
its count reaches 0, two cycles after the header of its ticket left. Every
pool message is header only, so ``pool_done`` is set together with
``pool_start``.

The bypass head register goes first at a message boundary unless the pool
head has its turn. The turn stands for the overdue flag, which the RTL
raises for a head that has waited 15 cycles. In the model it may be given
in any cycle in which the head is settled (``pool_settled``), that is, it
stood in the previous cycle and no pool message started two cycles before,
which covers every cycle in which the flag can be set. A pool head is let
through as follows.

.. table:: Pool head check

   ===========  ============================================================
   pool head    starts when
   ===========  ============================================================
   settled      the input queue's check of its stream, registered in the
                previous cycle, found no bypass message and no eligible
                deferred message
   not settled  the bypass head register is empty, no deferred message is
                eligible, no in-order message of any stream is in the
                bypass list (``in_order_queued``), and ``pool_start`` is
                low or no deferred message is queued
   ===========  ============================================================

The queue's check covers the top input register, the bypass list, the
bypass head register and the eligible deferred entries. The head of the
bypass list is loaded on a stream check of its own, which is also
registered. A head that stood in the previous cycle waits while a deferred
message was eligible in that cycle, and a new head while one is eligible in
this cycle. A bypass message queued behind an eligible deferred message
therefore loads one cycle after the deferred message has left the bypass
head register, and in that cycle it is seen only by ``in_order_queued``. A
bypass message in its list has all its beats queued, since every message is
header only, and is loaded at any deferred count. Straight from the input register it is
loaded only while fewer deferred messages than the limit ``DEFER_LIMIT``
are queued, because the RTL cannot tell whether the input beat is a whole
message. The RTL's limit is six deferred beats in a queue of ten entries,
which at the model's scale is a full deferred list of two.

The run queue holds three entries, the bypass and deferred lists two each
and the pool lane one. A decision whose run, counted with the run being read
in that cycle, would not fit stalls the FIFO, as does an in-order arrival
bound for the pool with no slot offered. The port stops FIFO reads while the
top lacks room for the beats already on their way, which is the margin that
``beat_hold`` gives.

Six messages are the fewest at which an arrival reuses the window position
of a run in the cycle after the run is decided (a run on sequence number 1
leaves the stream expecting 2, and 5 then takes position 1). Three slots
hold the run, the new arrival and the next offer.

Checks
------

Both models check the following.

* Order. The messages of each stream leave the channel in increasing order,
  so none leaves twice, and every one that leaves was taken by the port.
* Loss. In a state in which nothing is held, queued or in flight, every
  message that the port took has left the channel.
* Data. A pool read returns the message that was written into its slot. The
  data of a freed slot is left undefined, so a read before the write is a
  read of an undefined value.
* Ownership. A slot that the port holds has exactly one holder (a present
  window position, a pointer write, the run queue, a drain request or a read
  in progress), and a free or offered slot has none. A slot that nothing
  holds is a leak.
* Tickets. The tickets given out and not yet started match the pool
  messages queued, and a deferred message never waits for more than two
  tickets when it is queued.
* Deadlock. From every reachable state a state can be reached in which no
  message is held, queued or being read, the port holds no slot and every
  ``pool_done`` has reached the stream table. This is the liveness property
  of the model checker, which covers a channel whose credit returns and
  bank grants that are eventually given.
* Unexpected messages. A pool message with no ticket outstanding, a write or
  read of a slot that the port does not hold, and a pointer write to a live
  window position are errors.

Results
-------

The figures below come from the model runs of this change, made with ``make
model`` and four verifier threads, and from copies of the pipeline model
run with the same commands. Times are those that the verifier reports. Most
of the pipeline model's time is the final liveness pass, which runs on one
thread. With four threads the number of states explored before an error and
the length of the trace vary from run to run, so a row with an error gives
the range of the runs made.

The row "earlier head check" is a copy of the present pipeline model in
which a pool head that is not settled ignores ``bypass_blocked``, as the RTL
did before the change described in "Pool head ahead of a late bypass load"
below (four runs). The row "earlier load rule" is a copy of an earlier
pipeline model, without the bypass list's registered check, in which a
listed bypass message also waits for ``DEFER_LIMIT``, as the RTL did before
the change described in "Bypass message held by the deferred count" (three
runs, not repeated on the present model).

.. table:: Model runs

   ============================  ===========  =============  ======  ======================
   model                         states       rules fired    time    result
   ============================  ===========  =============  ======  ======================
   messages                      5,933,690    28,860,045     132 s   no error
   pipeline                      965,304      10,766,938     143 s   no error
   pipeline, earlier head check  130,153 to   904,556 to     2 to    order, 19 to 20 cycles
                                 665,871      6,529,310      17 s
   pipeline, earlier load rule   339,920 to   2,790,470 to   6 to    order, 16 to 18 cycles
                                 448,733      4,011,190      10 s
   ============================  ===========  =============  ======  ======================

The pipeline model, with and without the bypass list's registered check,
explores the same states as a copy with ``DEFER_LIMIT`` set to 3, above the
size of the deferred list. The limit that remains, on loads
straight from the input register, therefore never decides a load in the
model (see "Limits").

A copy of the pipeline model in which a pool message may carry one data beat
behind its header, chosen at the bank read, found no error with the limit
out, in 2,601,965 states and 856 s. That is beyond the five-minute limit of
``make model``, so the model keeps header-only pool messages.

Each check was seen to fail on a changed copy of a model. The last pipeline
row comes from the runs of this change, and the one before it is the row
"earlier load rule" above. The others come from earlier runs, each on a copy of the model before the bypass list's registered check with
``DEFER_LIMIT`` set to 3 and one rule changed, and were not repeated on the
present model. The first rows break the release rule and its timing, the
next ones the checks of loss and tickets, and the last rows earlier rules
that the model still carries.

.. table:: Checks seen to fail in the pipeline model

   ===============================================================  ===================================
   change                                                           failure
   ===============================================================  ===================================
   pool head not held by an eligible deferred message               order, 15 cycles
   deferred message eligible one ticket early                       order, 11 cycles
   deferred count stored without the ``pool_start`` of its cycle    order, 17 cycles
   unchecked pool head not held by an eligible deferred message     order, 15 cycles
   unchecked pool head starts while ``pool_start`` is high          order, 14 cycles
   registered check used in the second cycle after a start          order, 13 cycles
   deferred message lost on its way to the bypass head              loss, 12 cycles
   deferral allowed three tickets after the returned one            deferred count over two, 12 cycles
   pointer write in the decision cycle, forwarded                   ownership, 4 cycles
   pool read granted without the written flag                       read of undefined data, 7 cycles
   pool message sent with a bypass message queued                   order, 12 cycles
   listed bypass message held by ``DEFER_LIMIT``                    order, 16 to 18 cycles
   pool head that is not settled ignores ``bypass_blocked``         order, 19 to 20 cycles
   ===============================================================  ===================================

The message model is not changed by this change, and its rows are those of
its earlier runs, which were not repeated.

.. table:: Checks seen to fail in the message model

   ======================================================  ===============================
   change                                                  failure
   ======================================================  ===============================
   pool head not held by an eligible deferred message      order, 24 steps
   bypass message loaded past an eligible deferred one     order, 54 steps
   deferred message eligible one ticket early              order, 16 steps
   deferred message lost on its way to the bypass head     loss
   deferral allowed three tickets after the returned one   deferred count over two
   in-order arrival written to the pool without a ticket   tickets
   resynchronization takes any arrival in order            order
   pool read granted without the written flag              read of undefined data
   pool message sent with a bypass message of its stream   order
   gap timer removed                                       liveness
   ======================================================  ===============================

The traces of the release rule's failures are these, with stream numbers
given where there are two.

* Pool head check. Stream 0 holds 1, the gap timer skips to it (ticket 1),
  and 3 is held. 2 arrives while the stream drains and is deferred on
  ticket 1, and its run, 3, takes ticket 2. Once 1 has left, 2 is eligible,
  and 3 leaves the pool lane before it. In the pipeline model 1 is held
  and drained behind 0 (ticket 1), the timer skips to a held 3 (ticket 2),
  and 4 fills the gap in front of a held 5, so 4 is deferred on ticket 2
  and 5 takes ticket 3. 4 is eligible two cycles after 3 starts, and 5,
  which reaches the lane in that cycle, starts before it.
* Bypass check. Stream 0 passes 0, holds 2 and drains it behind 1 (ticket
  1). Stream 1 holds 1 and drains it behind 0 (ticket 2). Ticket 1 leaves.
  Stream 1's 2 is deferred on ticket 2, and stream 0's 3 on ticket 1 behind
  it in the list, eligible at once. Once ``pool_done`` reaches the stream
  table, stream 0's 4 passes on the bypass path, and loaded past 3, which
  waits behind stream 1's 2, it leaves first.
* Early eligibility. A stream holds 1 and drains it behind 0 (ticket 1),
  and 2, deferred on ticket 1, is eligible at once and leaves before 0 and
  1.
* The pipeline model's timing changes fail on cases with one deferred
  message between two pool messages of its stream. A count stored without
  the ``pool_start`` of its cycle waits for one start too many, so the
  deferred message is not eligible when the next pool message starts. An
  unchecked head that ignores the eligible flags or starts while
  ``pool_start`` is high, and a checked head that uses the registered check
  in the second cycle after a start, start before the flag that the
  previous start sets is seen.

The bypass check never fails in the pipeline model, since one stream's
deferred messages become eligible in the order of their list.

Findings
--------

Resynchronization released a late copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model found that a stream taken out of sync releases a late
copy of a message that it has already released. In the scaled trace, 1 and
2 are lost, 3 is held and 4 is dropped as far. 0 passes, and a second copy
of 0 waits in the fabric. The timer skips to 3, which is released, and then
expires again on the far drop alone, which takes the stream out of sync. The
copy of 0 is then taken as in order and released after 3.

A stream out of sync must therefore keep its expected number and drop an
arrival 128 to 255 behind it as stale, staying out of sync. Any other
arrival is taken as in order. Both models contain this rule. The testbench
run ``resync`` covers it with a late copy of a released message that
arrives after a resynchronization and must be counted in DROP_STALE. The
present message model, which neither loses nor repeats messages, reaches the
same case with 0 still on its way while the timer skips to 1 and then
resynchronizes on the far drop of 4.

Pointer write forwarded over a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found that forwarding a pointer written in the decision
cycle into the run queue lets a new early arrival replace a pointer of the
run being read. In the scaled trace, 1 is held in slot 0 at position 1 and
the gap timer skips to it, so the run of 1 is read in the next cycle. In
that cycle 5 arrives, is held in slot 1 at position 1, and its pointer is
forwarded into the run queue in place of slot 0. 5 would leave in the place
of 1, and slot 0 is never freed. At full size the same case is a filler on
0 with 1 held, followed on the next FIFO read by 17.

The rule is that the read of a run returns every pointer written by an
earlier decision and none written by a later one. Only the write of an
earlier decision may be forwarded. The model makes the pointer write in
cycle 2, one cycle after its decision, so a read and a write in one cycle
come from one decision and never meet on one row. A store whose read
address is presented in the decision cycle meets the rule as well, provided
that the write it forwards is that of the previous decision. The testbench
run ``window_reuse`` covers the case with 1, then 0, then 17 on
back-to-back FIFO reads, and checks that 1 leaves in order and 17 leaves
after 16.

Pool head ahead of a late bypass load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pool head that had just reached the lane used to start while the bypass
head register was empty and no deferred message was eligible. A case in the
channel's unit bench showed that this lets a pool message pass a bypass
message of its stream that the input queue loads a cycle late. The pipeline
model reaches the case once the bypass list's registered check is modelled,
and not before. In the trace, 1 is held and drained behind 0 (ticket 1),
and 2 and 3 are deferred on ticket 1. Once 1 has started, 2 waits in the
bypass head register for a credit while 3 is eligible in its list. 5 is
held, and once ``pool_done`` has reached the stream table 4 fills the gap on
the bypass path, so 4 waits in the bypass list and 5 takes ticket 2. 2
leaves and 3 is loaded, and when 3 leaves, the registered check of 4 still
sees 3 eligible. In the next cycle the head register is empty and no
deferred message is eligible, so 5, which has just reached the lane, starts
in the cycle in which 4 is loaded.

A pool head that is not settled now also waits while the bypass list holds
an in-order message, and the model with that rule finds no error. A copy
that also checks the input register explores the same states. The RTL
takes this check over every stream (``in_order_queued``). The model has a
single stream, so the two rules are the same in it. A settled head keeps the
registered check alone, since the bypass message that loads late was
already queued in the cycle of that check. The testbench run
``pool_order`` covers the case.

Deferred count stored with a pool_done
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification has the queue work out a deferred message's count as it
stores the beat and count it down with each ``pool_done``, but does not say
which count a beat stored in the cycle of a ``pool_done`` gets. The
pipeline model shows that it must take that ``pool_done`` in. In the scaled
trace, 3 is held and the gap timer skips to it (ticket 1), and 5 is held.
4 fills the gap with 5 present, so it is deferred on ticket 1 and its run, 5,
takes ticket 2. The ``pool_done`` of 3 comes in the cycle in which the beat
of 4 is stored. A count of 1 leaves 4 waiting for ticket 2, while no
deferred message is eligible to hold back 5, which leaves first. The model
stores the count from the top's ticket count after that cycle's
``pool_done``.

Bypass message held by the deferred count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found that the limit on bypass loads lets a pool head
pass a bypass message of its stream. In the trace, 0 passes and waits in
the bypass head register for a credit. 2 is held and 1 fills the gap, so 1
is queued in the bypass list behind 0, and its run, 2, takes ticket 1. 4 is
held and 3 fills the gap, so 3 is deferred on ticket 1 and 4 takes ticket 2,
and 5 is deferred on ticket 2. With the deferred list full, the register
cannot load 1 once 0 has left. 2 reaches the pool lane in that cycle, and in
the next it starts as an unchecked head, which sees an empty bypass head
register and no eligible deferred message, so 2 leaves before 1.

The RTL had the same rules. The input queue loaded no bypass message while
six or more deferred beats were queued, and an unchecked pool head looks at
the bypass head register but not at the queued bypass entries. Six deferred
beats fit beside a queued bypass message because of the four beats of skid,
for example a one-beat bypass message and a five-beat deferred message,
which reach the hold threshold, and the header of a second deferred message.
Where the pool message reached the lane only after the register had been
loaded, the checked head waited for the queued bypass message instead, and
the three waited for each other.

Checking the bypass list for an unchecked head as well is not enough. A copy
of the model with that check and the earlier load rule fails the liveness
check after 10 cycles, with 1 held by the limit, 2 standing in the lane
behind 1, and both deferred messages waiting for tickets behind 2.

A bypass message that was queued before the deferred messages already has
all its beats in the queue, since the partition sends the beats of a message
together, so the limit is needed only for a bypass message whose beats are
still to come. The input queue now loads a bypass message at any deferred
count once the last beat of any queued bypass message is stored, because
only the newest one can be incomplete. The model loads a listed bypass
message at any count and keeps the limit for a beat straight from the input
register, and finds no error. A copy that also checks the bypass list for an
unchecked head finds no error either, in the same 989,798 states. The
last part of the testbench run ``credit_stall`` covers the case on all eight ports, with the
channel's credit returned so that the first message leaves before the sixth
deferred beat is queued, before the pool message reaches the lane, or after
it. Before the change it released the pool message ahead of the filler on
ports 2 to 5, and on ports 6 and 7 it never released the filler or the
messages behind it.

Decisions
---------

The following points are not fixed by the specification or the interface
and were settled in the models.

* The deferred list is loaded only from its head, so its messages leave in
  the order of their decisions. An eligible deferred message behind one
  that still waits stays in the list, and a bypass message of its stream
  waits for it. This is the case that needs the bypass check.
* The bypass lane of both checks includes the bypass head register.
* A ticket is given out with the decision that queues its pool message,
  which is the order of the drain requests because the run queue keeps
  decision order. A stream is draining while its last ticket is after the
  last ticket that the stream table has seen returned. A new pool message
  and a ``pool_done`` in one cycle are both applied, and the decision of
  that cycle sees the state of the previous cycle.
* A deferred message whose ticket has already started is stored with a
  count of 0.
* In the pipeline model the bypass head register is loaded from the lists
  as they stand at the start of the cycle. A bypass beat that finds both
  lists empty and no eligible deferred message goes straight into the
  register, while a deferred beat spends at least one cycle in its list.
* The far-drop flag is cleared only by a resynchronization. A skip leaves it
  set, so the timer runs on and can resynchronize a sender that is far
  ahead.
* The gap timer expires only in a cycle without an arrival, and an expiry
  that finds its run too long for the run queue waits.
* A run queue shorter than the longest run would stall forever. The queue
  must hold at least 16 entries, the filler of a draining stream and 15 held
  messages.
* A slot is free from the cycle after its read is granted, and the free list
  fills an empty offer in every cycle. The first offer after reset is made
  at the end of the first cycle.

Limits
------

The message model leaves out lost and repeated messages, responses, the
second port's own slots, every reset, the timing of each step, data beats
and ``beat_hold``. Its lists have sizes of their own rather than the input
queue's shared entries, and it checks the order rules without the timing of
the eligible flags, the registered checks and the limit on bypass loads. The
pipeline model leaves out responses, a second stream, lost and repeated
messages, the pool quota, data beats and the bank arbitration, whose grants
are free inputs (the one-in-four write rule is not modelled). With data
beats left out, a pool message starts and ends in one cycle, so a deferred
message that waits in the bypass head register while the data beats of its
ticket are sent is not checked, and neither is the rule that a deferred
message starts only whole. For the same reason a listed bypass message is
always whole, so neither the limit for a bypass message whose beats are
still to come nor the test of its last beat is checked. The limit on loads
straight from the input register never decides a load, because the model
reads the FIFO only while the deferred list has room for every beat in
flight. The overdue flag of the pool head is a free input rather than a
count of 15 cycles. The attribution of ``pool_done`` to streams in request order is checked only in the message
model, with two streams. In both models a gap timer may expire while a
header of its own stream waits at the FIFO head, which the design decides
first, so the models allow more orders than the design. The scaled sequence
space does not wrap within a run of either model, and the window positions
do.
