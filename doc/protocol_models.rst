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
included. ``pool_done`` reaches the stream table at least one step after it
leaves the channel, with the delay chosen freely.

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
register or an allowed pool head in either order. The top counts the tickets
that have left the channel, and a deferred message stores the number still
to leave when it is queued. The gap timer of each stream may expire at any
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

The channel timing follows the specification. The channel's ``pool_done``
register is set in the cycle after a pool message leaves, the deferred
counts and the top's ticket count fall in that cycle, and a message whose
count reaches 0 is eligible from the next, two cycles after its ticket
left. The bypass head register goes first at a message boundary unless the
pool head has its turn, which stands for the pool head's wait of 15 cycles.
In the two cycles after a pool message leaves, the next pool head starts
only while the bypass lane is empty and no deferred message is queued.
Otherwise it starts on a check registered in the previous cycle.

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
* Tickets. The tickets given out and not yet left match the pool messages
  queued, and a deferred message never waits for more than two tickets when
  it is queued.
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

The figures below were produced by ``make model`` on this machine with four
verifier threads. Most of the pipeline model's time is the final
liveness pass, which runs on one thread.

.. table:: Model runs

   =========  ===========  =============  ========  ========
   model      states       rules fired    time      result
   =========  ===========  =============  ========  ========
   messages   5,933,690    28,860,045     118 s     no error
   pipeline   1,098,981    13,119,242     181 s     no error
   =========  ===========  =============  ========  ========

With a filler that opens a run sent to the pool instead of deferred, both
models also find no error (5,917,426 and 1,035,778 states).

Each check was seen to fail on a changed copy of a model. The first rows
break the release rule, the next ones the checks of loss and tickets, and
the last rows earlier rules that the models still carry.

.. table:: Checks seen to fail

   ========  ======================================================  ===============================
   model     change                                                  failure
   ========  ======================================================  ===============================
   messages  pool head not held by an eligible deferred message      order, 24 steps
   messages  bypass message loaded past an eligible deferred one     order, 54 steps
   messages  deferred message eligible one ticket early              order, 16 steps
   pipeline  pool head not held by an eligible deferred message      order, 15 cycles
   pipeline  deferred message eligible one ticket early              order, 10 cycles
   pipeline  deferred count stored without a pool_done of its cycle  order, 17 cycles
   pipeline  pool head starts at once with deferred messages queued  order, 13 cycles
   pipeline  registered check used one cycle after a pool message    order, 14 cycles
   messages  deferred message lost on its way to the bypass head     loss
   pipeline  deferred message lost on its way to the bypass head     loss
   messages  deferral allowed three tickets after the returned one   deferred count over two
   pipeline  deferral allowed three tickets after the returned one   deferred count over two
   messages  in-order arrival written to the pool without a ticket   tickets
   messages  resynchronization takes any arrival in order            order
   messages  pool read granted without the written flag              read of undefined data
   messages  pool message sent with a bypass message of its stream   order
   messages  gap timer removed                                       liveness
   pipeline  pointer write in the decision cycle, forwarded          ownership
   pipeline  pool read granted without the written flag              read of undefined data
   pipeline  pool message sent with a bypass message queued          order
   ========  ======================================================  ===============================

The traces of the release rule's failures are these, with stream numbers
given where there are two.

* Pool head check. Stream 0 holds 1, the gap timer skips to it (ticket 1),
  and 3 is held. 2 arrives while the stream drains and is deferred on
  ticket 1, and its run, 3, takes ticket 2. Once 1 has left, 2 is eligible,
  and 3 leaves the pool lane before it. The pipeline model finds the same
  case one number higher, where 4 takes its turn at the channel while 3
  waits in the bypass head register.
* Bypass check. Stream 0 passes 0, holds 2 and drains it behind 1 (ticket
  1). Stream 1 holds 1 and drains it behind 0 (ticket 2). Ticket 1 leaves.
  Stream 1's 2 is deferred on ticket 2, and stream 0's 3 on ticket 1 behind
  it in the list, eligible at once. Once ``pool_done`` reaches the stream
  table, stream 0's 4 passes on the bypass path, and loaded past 3, which
  waits behind stream 1's 2, it leaves first.
* Early eligibility. A stream holds 1 and drains it behind 0 (ticket 1),
  and 2, deferred on ticket 1, is eligible at once and leaves before 0 and
  1.
* The pipeline model's timing changes fail on the pool head check's case.
  A count stored without the ``pool_done`` of its cycle waits for one ticket
  too many, so the deferred message is not eligible when the next pool
  message of its stream starts. A pool head that starts at once with only
  the bypass lane empty, or on a check registered one cycle after the
  previous pool message, starts in the cycle in which the deferred message
  becomes eligible.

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
* A deferred message whose ticket has already left is stored with a count
  of 0.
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
the eligible flags and the registered checks. The pipeline model leaves out
responses, a second stream, lost and repeated messages, the pool quota,
data beats and the bank arbitration, whose grants are free inputs (the
one-in-four write rule is not modelled). With data beats left out, the rules
that a deferred message starts only whole and a bypass message only while
fewer than six deferred beats are queued are not checked, and neither is the
registered stream check of the bypass head register. The attribution of
``pool_done`` to streams in request order is checked only in the message
model, with two streams. In both models a gap timer may expire while a
header of its own stream waits at the FIFO head, which the design decides
first, so the models allow more orders than the design. The scaled sequence
space does not wrap within a run of either model, and the window positions
do.
