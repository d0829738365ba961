Protocol models
===============

The ordering protocol of the streams is checked in two Murphi models before
its RTL is written. The message model (``model/messages.m``) treats each
step of the protocol as one atomic event and lets the senders, the fabric,
the pool and the channel act in any order. The pipeline model
(``model/pipeline.m``) steps the stream table, the pointer store, the drain
engine and the top's lanes one core cycle at a time, with the inputs of
each cycle chosen freely. Both are run by ``make model``, which is not part
of CI.

Both models scale the sequence space from 256 to 16 and the window from 16
to 4. The three decision bands keep their shape: an arrival 1 to 3 ahead of
the expected number is held, 4 to 7 ahead is dropped as far, and 8 to 15
ahead, which is behind, is dropped as stale. Every message is header only.

Message model
-------------

The model contains one port with one request stream and one response. The
sender issues five stream messages in order. The fabric holds at most two
messages at a time and delivers them in any order, a message can be lost to
a CRC error, and one message (lost or delivered) can be sent again. The
link FIFO is a single head register, so a stall at the head holds back
every later arrival.

The stream update follows the decision table of the Kobellite-ROB interface
(Stream decision) in one event. The pool has three slots. The port and a
second port each have one guaranteed slot and share the third, and the
second port takes and frees slots at any time. A pool write reaches the bank
in a later event than the one that sent it, and a read is granted only once
its slot is written. The channel sends one message per credit and holds at
most one credit. It takes a pool message only while no stream message waits
in the bypass lane, and each pool message that leaves returns pool_done to
the port. The gap timer may expire at any time while it runs, which is while
a message is present or a far drop is recorded and the channel is not held
back by credit.

Three slots and a window of four are the smallest sizes at which two held
messages fill the port's share and a third early arrival is refused. Five
messages are enough to reach the far band from an expected number of 0,
and a replayed copy is enough to reach the stale band.

Pipeline model
--------------

The model contains one stream of six messages, which arrive in any order and
each at most once, and a pool of three slots. Every rule firing is one core
cycle. Its inputs are the FIFO head (a message or none), a gap-timer expiry
in a cycle without an arrival, a channel credit, and bank grants for one
write and one read. The cycles follow the pipeline budget that the
specification gives for its item 13, with the wire stages of the top left
out.

.. table:: Pipeline stages

   =====  =====================================================================
   cycle  stage
   =====  =====================================================================
   1      stream update, slot taken from the free list offer, pointer write
          registered, beat to the partition output register
   2      both pointer words read into the run queue, pointer write made,
          beat in the top input register
   3      bypass beat in the bypass lane, pool beat in the write queue, run
          queue head to the drain request register
   4      drain request in the request register beside the banks
   5      read granted when the bank grant is given and the slot is written,
          slot free from the next cycle
   6      read data in the pool lane
   =====  =====================================================================

The run queue holds three entries. A decision whose run, counted with the
run being read in that cycle, would not fit stalls the FIFO, as does a
draining in-order arrival with no slot offered. The port stops FIFO reads
while the top lacks room for the beats already on their way, which is the
margin that beat_hold gives. The channel prefers a pool message whenever the
merge rule allows it, because that is the order that could overtake a
bypass message.

Six messages are the fewest at which an arrival reuses the window position
of a run in the cycle after the run is decided (a run on sequence number 1
leaves the stream expecting 2, and 5 then takes position 1). Three slots
hold the run, the new arrival and the next offer.

Checks
------

Both models check the following.

* Order. The messages of the stream leave the channel in increasing order,
  so none leaves twice, and every one that leaves was sent.
* Data. A pool read returns the message that was written into its slot. The
  data of a freed slot is left undefined, so a read before the write is a
  read of an undefined value.
* Ownership. A slot that the port holds has exactly one holder (a present
  window position, a pointer write, the run queue, a drain request or a read
  in progress), and a free or offered slot has none. A slot that nothing
  holds is a leak.
* Deadlock. From every reachable state a state can be reached in which no
  message is held, queued or being read and the port holds no slot. This is
  the liveness property of the model checker, which covers a channel whose
  credit returns and bank grants that are eventually given.
* Unexpected messages. A pool_done with no pool message outstanding, a write
  or read of a slot that the port does not hold, and a pointer write to a
  live window position are errors.

Results
-------

The figures below were produced by ``make model`` on this machine with two
verifier threads.

.. table:: Model runs

   =========  ===========  =============  ========  ========
   model      states       rules fired    time      result
   =========  ===========  =============  ========  ========
   messages   904,712      6,977,257      61 s      no error
   pipeline   412,126      10,541,208     104 s     no error
   =========  ===========  =============  ========  ========

Each check was seen to fail on a changed copy of a model.

.. table:: Checks seen to fail

   ========  ====================================================  ===============================
   model     change                                                failure
   ========  ====================================================  ===============================
   messages  resynchronization takes any arrival in order          order
   messages  pool read granted without the written flag            read of undefined data
   messages  pool message sent with a stream message in bypass      order
   messages  gap timer removed                                     liveness
   pipeline  pointer write in the decision cycle, forwarded        ownership
   pipeline  pool read granted without the written flag            read of undefined data
   pipeline  pool message sent with a stream message in bypass      order
   ========  ====================================================  ===============================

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
arrives after a resynchronization and must be counted in DROP_STALE.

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

Decisions
---------

The following points are not fixed by the specification or the interface and were
settled in the models.

* The draining flag is a count of the stream's pool messages that have not
  returned pool_done. A new pool message and a pool_done in one cycle are
  both applied, and the decision of that cycle sees the count of the
  previous cycle.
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

The message model leaves out the link FIFO and CRC logic beyond the loss of
a message, every reset, the timing of each step, and data beats. The
pipeline model leaves out responses, lost and repeated messages, the pool
quota, data beats and the bank arbitration, whose grants are free inputs
(the one-in-four write rule is not modelled). Neither model has more than
one ordering stream, so interleaving between streams, the drain of two
streams at once and the attribution of pool_done to streams in request
order are not checked. The scaled sequence space does not wrap within a run
of either model, and the window positions do.
