Kobellite-ROB specification
===========================

Kobellite-ROB is the receive-side message reorder buffer of the coherent
scale-up port of a training accelerator. It takes messages from eight links,
restores the sequence order of each ordering stream, keeps early messages in a
shared pool and releases every message on the credit-based channel of its
port. The die carries four instances, one for each station of eight links.

The block is built in ASAP7 for a 1.2 GHz core clock. It is one top level,
``kobellite_rob``, which contains eight placements of one hardened port
partition, ``rob_port`` (instances ``u_port0`` to ``u_port7``). Ports, message
and sideband formats, registers and the outcome of colliding requests are
given in the Kobellite-ROB interface and are not repeated here.

.. table:: Levels

   =========  =================  ===============  ===========  ==============  ==========================================
   level      module             instances        cells, plan  cells, latest   macros
   =========  =================  ===============  ===========  ==============  ==========================================
   top        ``kobellite_rob``  1                105,000      106,113         10 ``fakeram_256x64``, 5 ``fakeram7_256x32``
   partition  ``rob_port``       ``u_port0`` to   30,000 each  30,129          2 ``fakeregfile_64x64``
                                 ``u_port7``
   =========  =================  ===============  ===========  ==============  ==========================================

The latest counts are those of the synthesis of commit 2609665. The plan
figures replace the 35,000 and 32,000 cells of the Kobellite-ROB
implementation requirements (item 5), as derived in "Size" below.

The partition parameter ``STREAMS`` is the number of ordering streams of a
port. It is 64, and 16 to 64 are accepted (Kobellite-ROB implementation
requirements, item 5). The top instantiates the partition without an
override.

Data flow
---------

A link delivers one 128-bit beat per ``lnk_clk`` cycle. The link receiver
registers the beat, frames the message, checks its CRC-32 and writes the beats
into a 32-entry link FIFO. A message becomes visible to the core side only
after its last beat has arrived with a good CRC.

On ``core_clk`` the stream table decides each header in one cycle. A response,
or a message that its stream expects, goes on the bypass lane to the release
channel of its port. An early message is written to a pool slot at the top and
its slot number is kept in the pointer store. When the message that fills a
gap arrives, the stream advances past it and past every present message behind
it, and the drain engine reads that run from the pool. The channel merges the
bypass lane and the pool lane at message boundaries and sends one beat per core
cycle while it holds receiver credit.

.. table:: Units

   ==========================  =========  ===========  ===========================================================
   unit                        level      clock        function
   ==========================  =========  ===========  ===========================================================
   link receive                partition  lnk          input registers, framing, CRC-32 in two stages, FIFO
                                                       write, commit or discard, credit return
   link FIFO                   partition  lnk, core    32 entries of 128 data bits and a start-of-message bit in
                                                       flops, Gray pointers, two-flop synchronizers both ways,
                                                       head register on the core side
   stream table                partition  core         expected number, presence window, gap timer, ticket,
                                                       draining, in-sync and far flags of each stream, in flops
   pointer store               partition  core         two ``fakeregfile_64x64``, a row for each stream, window
                                                       positions 0 to 7 in one and 8 to 15 in the other
   run queue, drain engine     partition  core         four runs with both pointer words each, one pool read
                                                       request for each message
   output stage                partition  core         beats toward the top in FIFO order, bypass or pool
   port ring stop              partition  ring         port registers, stations 0 to 7
   pool                        top        core         five banks of two ``fakeram_256x64`` and one
                                                       ``fakeram7_256x32``, SEC-DED for each 64 bits
   input queues, bank arbiter  top        core         two register stages from each partition, a ten-beat input
                                                       queue per port, SEC-DED encode, write crossbar
   read scheduler              top        core         two register stages from each partition, per-channel
                                                       request queues, written-flag check, SEC-DED decode and
                                                       correction, read crossbar
   free list                   top        core         256 slots, port quotas, written and has-data flags, slot
                                                       offers ahead of need
   release channels            top        core         bypass lane, seven-beat pool lane, merge, credit counter,
                                                       output registers
   top ring stop               top        ring         station 8 registers, ECC error injection
   ==========================  =========  ===========  ===========================================================

Beat ``k`` of the message in slot ``s`` is stored in row ``s`` of bank
``(s + k) mod 5`` (Kobellite-ROB interface, section "Pool and channel"). A
five-beat message therefore touches each bank once, and consecutive
header-only messages spread over all banks. The free list keeps a has-data
flag for each slot, written with the header, so that a drain request expands
into one or five bank reads without waiting for the header.

Ordering streams
----------------

Each arrival is decided by the table in Kobellite-ROB interface, section
"Stream decision". The design depends on the following points of it.

* Order is kept per stream, not per port. A stream that has pool messages
  queued for release is draining, and its in-order arrivals are deferred
  behind them (see "Deferred messages"). Other streams and responses keep
  the bypass lane during the drain.
* After a core reset every stream expects sequence number 0 and is in sync,
  and the senders restart at 0. Taking the next arrival as in order is used
  only after a gap-timer expiry that finds nothing present (``RESYNCS``).
* A stream out of sync keeps its expected number ``E``. An arrival 128 to 255
  behind ``E`` is dropped as stale (``DROP_STALE``) and the stream stays out
  of sync. Any other arrival is taken as in order.
* An early arrival that finds no slot is dropped and counted in
  ``DROP_NO_SLOT``. The FIFO read never waits for a slot on behalf of an
  early arrival, so a filler is not blocked behind one.
* An in-order arrival of a draining stream that goes to the pool and finds
  no slot is not dropped. The FIFO read stalls until a slot is offered (see
  "Stalled in-order arrival" below).

The presence window is kept in rotated form. Bit ``i`` (1 to 15) is set when
sequence number ``E + i`` is present. An in-order arrival advances ``E`` by
one plus the number of consecutive ones from bit 1, and the window shifts by
the same amount. Reading the stream entry, deciding and writing the entry back
take one cycle, so back-to-back headers of one stream are decided in
consecutive cycles.

Draining is tracked with 8-bit tickets. Every pool message queued for release
takes the next ticket of the port, and ``pool_done`` returns the tickets in
request order. A stream records the ticket of its last queued pool message and
a draining bit, which clears when the returned ticket equals the recorded one.
A port holds at most 144 slots (16 of its own and the 128 shared), so the live
tickets stay within 256 of the returned count and an equality compare is
exact. A new pool message and a ``pool_done`` in one cycle are both applied,
and the decision of that cycle sees the draining bit of the previous cycle.

The gap timer runs while the stream has a present message or its far flag is
set, and while the channel is not held back by credit. The far flag is set by
an arrival 16 to 127 ahead. A skip leaves it set, so the timer runs on and
can resynchronize a sender that is still far ahead.

Expiries reach the decision through two registers. In the cycle after a tick
the table shows the timer at ``GAP_LIMIT``, and the lowest-numbered stream
that is due is registered as the candidate. A stream is not a candidate
while it is the registered candidate, while its expiry is decided or while
that decision is on its way into the table, so timers that fall due together
are decided one a cycle. In the next cycle the candidate's entry is read
into the expiry working register, from the write register where the table
is a cycle behind, and in the third cycle after the tick the expiry is
decided.

The expiry takes that cycle from a waiting header whenever it can act, which
is always for a resynchronization and for a skip when the run queue has
room. The header is decided in the next cycle, from a working copy that the
expiry's write has updated. A header of the expiring stream itself is
decided first, because a skip past it would make it stale: an in-order
arrival always, since it fills or shortens the gap, and any other arrival
once for each expiry, so that a sender that floods its stream cannot hold
off its own expiry. The expiry is then dropped and read again from the
table two cycles later. Arrivals of other streams therefore never delay an
expiry (Kobellite-ROB interface, section "Stream decision"). Each expiry
costs the link one decision cycle, which the link FIFO absorbs (see "Link
FIFO depth"). A stream whose own header has just been decided can show a
stale timer for a cycle. Such a candidate is read, found not due, and takes
no cycle from a header.

Deferred messages
~~~~~~~~~~~~~~~~~

An in-order arrival of a draining stream must leave after the stream's pool
messages. If it were written to the pool, a stream that receives messages
back to back would never stop draining, since each arrival would be queued
behind the previous one, and all of its traffic would pass through the
banks. The load on the banks is 13.3 ``f`` accesses per cycle when a share
``f`` of the beats passes through the pool (see "Bandwidth"), so one such
stream on every port would need 13.3 accesses against five.

Such an arrival is therefore deferred. It travels on the bypass path to the
top, carrying the ticket of its stream's last pool message, and waits in the
input queue until that ticket has left the channel. It uses no slot, no bank
and no run queue entry, and the stream's ticket and draining bit do not
change, so the stream leaves the drain once its last pool message is out.
A filler that opens a run is deferred in the same way, and its run takes the
next tickets. Only early arrivals then use the banks, as long as the
stream's backlog stays within the limit below.

An arrival is deferred only when its stream's last ticket is at most two
after the last ticket that the stream table has seen returned. Otherwise it
goes to the pool at the head of its own run, as an early arrival does, so
that a deferred message never waits long while it holds input queue entries.
The limit is set by the queue. A deferred message that awaits two five-beat
pool messages waits about 20 cycles, in which the link brings about 16
beats, which the six entries below the hold threshold, the four of its skid
and the 16 spare entries of the link FIFO just absorb. A limit of three let
deferred beats fill the queue in the workload runs and stalled the links
(see "Link stalls in the workload runs"). Note that a stream whose own
in-order arrivals have gone to the pool stays there while it keeps receiving
back to back. Each such pool message needs at least 25 cycles from its
decision until the stream table sees its ticket return (its beats must
reach the banks before they are read), so about four of the stream's
tickets are always outstanding. A back-to-back stream after a run of three
or more held messages therefore passes through the pool until it pauses,
and only a run of one or two keeps it deferred.

Tickets are counted modulo 256. The channel finishes a message before it
takes another, so a deferred message may follow its ticket as soon as the
ticket's header has left the pool lane, and wait in the bypass head register
while the rest of the ticket is sent. The top therefore counts the pool
messages that have started on the channel (``pool_start``). Its count runs
up to about ten ahead of the stream table's count of returned tickets,
because a five-beat message ends four cycles after it starts, ``pool_done``
passes two registers on its way to the table and a deferred beat three on
its way to the queue. The queue works out the distance from its count to
the awaited ticket as it stores each deferred beat. A distance of 128 or
more means that the ticket has already started. Otherwise the distance is 0
to 2, and the entry counts it down with each ``pool_start``. The entry's
eligible flag is a register, so a deferred message is eligible two cycles
after the header of its ticket has left the lane.

The input queue keeps deferred beats in its shared entries, in an order list
of their own beside those of the bypass and write beats. At each message
boundary of the bypass head register the queue loads an eligible deferred
message first, and otherwise the next bypass message, unless that belongs
to a stream with an eligible deferred message in the queue. The channel sees
both as its bypass lane, with ``from_pool`` clear. Once a message has
started in the head register, the register waits for its later beats, which
``beat_hold`` can stop in the partition. While a message is in progress only
older entries are queued, because the partition sends the beats of a
message together. A bypass message whose beats are still to come therefore
starts only while fewer than six deferred beats are queued. The deferred
beats cannot leave during it, but they stay below the hold threshold, so the
pool writes alone bring the count under it and the message's beats come in.
A bypass message with all its beats in the queue starts at any deferred
count. Only the newest bypass message in the queue can lack beats, so the
head of the bypass order list is whole whenever the last beat of any queued
bypass message is stored. A beat that goes straight into the register is
treated as the first of a longer message. A deferred message starts while
``beat_hold`` is low, or else only when all its beats are in the queue.

Two checks keep the order of each stream, and both look only at eligible
deferred messages. A pool message at the head of the pool lane waits while
an eligible deferred message of its stream is queued, as it does for a
bypass message of its stream. A deferred message with a count of 0 is
earlier than every pool message of its stream still in the pool lane,
because its ticket has already left, and one that still waits is later than
the pool head, so the check never holds a pool message behind a later one.
A bypass message of a stream is not loaded while an eligible deferred
message of that stream is queued. It is later than that message, because
its stream had stopped draining when it was decided, and a deferred message
that is not yet eligible is always later than every bypass message of its
stream that is still queued, since its ticket's pool message waits for them.

The checks rely on the deferred message being in the queue first. Like a
bypass message, a deferred message is decided only while the output stage
can send, so its header leaves the partition in the next cycle, while a
drain request decided later needs at least five more cycles to reach the
pool lane. The check of a pool head is registered, so it covers a head that
stood in the previous cycle, and after a header-only pool message it waits a
further cycle for the eligible flags that the message's start has set. A new
pool head may start at once while the bypass head register is empty, no
deferred message is eligible and the queue's entries hold no in-order bypass
message of any stream, unless a deferred message is queued and a pool
message started in the previous cycle. The
queue loads a bypass message a cycle late behind a deferred message of its
stream, so the register can be empty while that message waits. The check of
a new head ignores the stream, because the head's stream comes from a
register on a gated clock and is known too late in the cycle for a compare.
It also leaves out a beat in the queue's input register, which is later than
the pool head in its stream.

No wait is circular. A deferred message waits only for tickets that were
given out before its decision, and a pool message waits only for bypass and
eligible deferred messages of its stream that were decided before it. The
oldest pool message still to leave therefore waits only for messages that
are already eligible, and each eligible deferred message waits only for
those ahead of it in its order list, whose tickets are older still.

A bypass message waits for the head register, for eligible deferred
messages and, while some of its beats are still to come, for the deferred
count. A whole bypass message must not wait for that count. Its stream's
next pool message, such as the run that it fills, waits for it, and the
deferred messages of that run's stream wait for the pool message's ticket,
so six of their beats queued behind it would hold all three for good. If
the bypass head register emptied in the meantime, the pool message could
also start as an unchecked head and leave before the bypass message. A
bypass message with beats still to come is the newest message in the queue,
so every queued deferred message was decided before it. Those wait only for
tickets given out before its decision, whose pool messages were decided
before it too and therefore never wait for it, and the deferred count falls
once they have left.

A deferred message has no latency limit of its own, since it waits behind
its stream's pool messages, which is contention in the sense of requirement
13. Without other traffic it leaves right after the last beat of its awaited
ticket when that has data beats, and in the third cycle after a header-only one.

Pointer reads
~~~~~~~~~~~~~

The read of a run returns every pointer written by an earlier decision and
none written by a later one. A pointer that a later decision writes can sit at
the same window position as a pointer of the run (a filler on 0 with 1 held,
followed on the next FIFO read by 17), and taking it would release 17 in place
of 1 and leak the slot of 1.

The stream's pointer row is read with the address presented in the decision
cycle, and a held arrival's pointer is written in the cycle after its
decision. A read and a write of one row in one cycle therefore come from
consecutive decisions, and the write, which is the earlier one, is forwarded
into the read data because the macro returns undefined data in that case.
Both pointer words reach the run queue in the cycle after the decision, before
any freed window position can be written again.

Pipeline and latency
--------------------

A beat that passes on the bypass lane must leave within 9 core cycles of its
FIFO read, and the first beat of a held message within 13 core cycles of the
FIFO read of the arrival that fills its gap (Kobellite-ROB implementation
requirements, item 13). Both limits apply without contention. In the table,
cycle 0 is the FIFO read of the header into the head register, and a row
names the register that holds the beat or request during that cycle. The
table follows the RTL as it stands. Without contention, the header is read
from the link FIFO at most 4 link cycles and 3 core cycles after the
``lnkN_clk`` edge that samples the message's last beat. The beats of an
earlier message that still wait in the FIFO are contention here, since they
are read first: a filler that follows a five-beat message within a link cycle
is read up to 2.3 core cycles after that bound (latency run, close-filler part).

.. table:: Pipeline

   ========  ==========================================  ====================================================
   cycle     bypass beat                                 first beat of a held message
   ========  ==========================================  ====================================================
   0         FIFO read into the head register            FIFO read of the filler
   1         head register, moved into the stage         head register
   2         stage, stream decision                      stream decision finds the run, pointer row read
   3         partition output register                   run and pointer words at the drain engine, request
                                                         issued
   4         top register beside the partition           drain request in the partition output register
   5         top register beside the input queue         top register beside the partition
   6         bypass head register of the input queue,    top register beside the banks
             channel merge
   7         channel output register, beat leaves        read scheduler head, bank grant
   8                                                     bank input registers
   9                                                     macro read (218 ps access)
   10                                                    read data register
   11                                                    SEC-DED decode register, read crossbar into the
                                                         pool lane
   12                                                    pool lane head, channel merge
   13                                                    channel output register, beat leaves
   ========  ==========================================  ====================================================

A bypass beat leaves at cycle 7 and has two cycles to spare. When the queue
holds no earlier bypass beat, the beat goes from the register beside the
input queue straight into the bypass head register, and the channel reads
only that register. The first beat of a held message leaves at cycle 13,
exactly at the limit, so no stage can be added anywhere on the held path, in
the partition or at the top. The top's part of that path is 9 cycles from the
drain request at the partition pins to the channel output. A filler with data
leaves its last beat at about cycle 11, since its data beats cross from the
link one per link cycle, so the held message is not delayed behind it.

The RTL checks both stages at the top with assertions. The input queue
asserts that a bypass beat that finds the lane empty is in the bypass head
register in the next cycle, the channel that a bypass head with credit and
no pool turn is at the pins in the cycle after, and the top that a pool read
reaches the pool lane four cycles after its grant.

A pool beat is stored in an entry of the input queue, moves into the queue's
write head register and crosses to one of the port's two write registers
beside the banks. The bank's write stage of two entries takes it on a
round-robin grant, at the earliest three cycles after the register beside the
input queue, and the bank input registers form its check bits as they take it
two cycles later. The last data beat of a held message is read from the link
FIFO up to a cycle before its filler's header, so it can still be on this path
in cycle 7, and a drain read does not wait for the written flag of its slot.

The top counts for each port the pool beats that have left the partition and
have not yet entered a write stage, and a drain request takes that count as it
reaches the register beside the partition. The count covers every beat of the
request's message, because a drain request leaves the partition no earlier
than the last beat of its message, and the port's beats enter the write stages
in the order in which they left. The read scheduler lowers the count of its
head with every later entry, and a beat ``k`` of a five-beat message has
entered its stage once the count is at most 4 - ``k``. The read of that beat
is granted while the bank's write stage holds no write of the same port, and
such a write goes ahead of the bank's other reads, so the bank takes the read
after the write. The first beat of a held five-beat message therefore leaves
at cycle 13 without contention, however closely its filler follows it, and its
later beats follow in consecutive cycles. A header-only message, and a request that waited in the
read scheduler behind another, is read once its slot's written flag is set.
The has-data flag of a slot is set by the first of its beats with data to
reach a bank, which for a message held before its filler is the header.

Sizes and margins
-----------------

Link FIFO depth
~~~~~~~~~~~~~~~

At full link rate a credit must come back for every beat within the credit
round trip, so the FIFO must hold at least one round trip of beats. The table
counts each register stage of the loop for the header of a five-beat message,
which waits longest before it can be read. The sender is assumed to register a
returned credit and launch a beat on the next edge.

.. table:: Credit round trip

   ====================================================================  ======  ===========
   stage                                                                 clock   cycles
   ====================================================================  ======  ===========
   credit register                                                       lnk     1
   sender                                                                lnk     1
   input register                                                        lnk     1
   CRC precompute and fold                                               lnk     2
   FIFO write of the header                                              lnk     1
   last beat written, commit, header published in the same edge          lnk     4
   write-pointer synchronizer and read into the head register            core    up to 3
   read-pointer synchronizer and the next credit                         lnk     up to 3
   ====================================================================  ======  ===========

The link part is 13 link cycles (13.0 ns at 999.7 ps) and the core part
2.5 ns, so the round trip is at most 15.5 ns, or 16 credits. The 32 entries
leave 16 entries of margin, which absorb a core-side read stall of about
19 core cycles without stalling the link. A full run queue, ``beat_hold``
from the top, the stalled in-order arrival and gap-timer expiries are the
only causes of such a stall. Expiries take one decision cycle each, so more
than about 19 that fall due together, as after a core reset that the senders
did not follow, stall the link until they are decided.

Note that the first entry of a commit is published in the same edge that
writes it. This is safe only because the crossing from the FIFO words to the
head register is bounded at 750 ps, while the published pointer needs more
than one 833 ps core period in its synchronizer before the read can use it.
Later entries of a commit are published one per link cycle, so the Gray value
at the synchronizer changes in one bit per link cycle.

Run queue depth
~~~~~~~~~~~~~~~

The run queue holds four runs, each with both pointer words of its stream, so
a run of any length (the filler of a draining stream and up to 15 held
messages) takes one entry. A queue of single messages would need at least 16
entries, since a run that cannot be entered whole stalls the stream table for
good. An entry is taken when a run is decided and freed when the drain engine
has sent the last read request of the run. An empty queue passes a new run
straight to its head, so the first request is issued in the cycle after the
decision. When the queue is full, stream updates stall and the link FIFO
absorbs the stall as above. A long run at the head can hold its entry for up
to 75 channel cycles (15 five-beat messages), so three more runs decided
behind it stall the port.

Slot quotas
~~~~~~~~~~~

The pool has 256 slots. Each port has 16 guaranteed slots, and the other 128
are shared (8 x 16 + 128 = 256). A port whose guaranteed slots are in use
takes a shared slot while one is free. The top gives each port up to four
slots ahead of need, and a slot is free again once the read of its last beat
has been issued to its bank.

Free shared slots wait in a queue in the order in which they were freed,
which after reset is slot order. In each cycle the ports that need a shared
slot are counted from a start that moves on by one every cycle, and the k-th
of them takes the k-th slot of the queue. Every port that needs a shared slot
is therefore given one while the queue holds enough, and when it holds fewer
the slots go to the ports in turn. A shared slot freed in one cycle joins the
queue in the next and can be given in the cycle after.

The quotas cannot deadlock the ports. No early arrival waits for a slot, so a
port that runs out of slots loses early arrivals, which are counted, and keeps
its fillers and in-order traffic moving. The shared part can be used up by any
port, but no port can take another port's guaranteed slots. The one case in
which a port waits for a slot is bounded below.

Stalled in-order arrival
~~~~~~~~~~~~~~~~~~~~~~~~

An in-order arrival of a draining stream that is not deferred goes through
the pool to keep its stream's order. When no slot is offered, the FIFO read stalls and the arrival
waits at the FIFO head until a slot is offered. Gap-timer expiries of other
streams are taken during the stall, as they fall due. An expiry of the
stalled stream itself waits, because skipping past the stalled arrival would
make it stale.

The stall always ends. The stalled stream holds at most 15 early messages,
because its window is 15 positions wide, and its queued pool messages leave
the pool without any help from the FIFO. Every other slot of the port is
freed in bounded time. Queued messages leave on the channel, and early
messages of other streams are released by their fillers or by their gap
timers, which keep running during the stall. The port's slot count therefore
falls below its quota of 16, and a guaranteed slot is offered. The bound is
the gap-timer expiry time, ``GAP_LIMIT`` x (``GAP_TICK`` + 1) core cycles
(4,096 at the reset values), plus the drain of the port's queued messages.
It assumes that the receiver returns channel credit, since the gap timers
pause while the channel is held back.

Bandwidth
~~~~~~~~~

A port delivers 1.0 G beats/s, which is 0.833 beats per core cycle. With a
quarter of the beats held, the eight ports write 1.67 beats per cycle into the
pool and read 1.67 beats back, a load of 3.33 accesses per cycle on five
banks (67%). A channel carries 0.833 beats per cycle on average against its
limit of one beat per cycle, and must drain a run at one beat per cycle.

The bank load grows with the share of beats that pass through the pool. If a
fraction ``f`` of all beats passes through it, the load is 13.3 ``f``
accesses per cycle, so full rate holds only for ``f`` up to 0.375. This limit
is why in-order arrivals of a draining stream are deferred rather than
written to the pool (see "Deferred messages").

Link stalls in the workload runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link stalls when its sender has a beat and no credit, which happens when
``beat_hold`` stops the partition's output stage for longer than the link
FIFO's 16 spare entries last (about 19 core cycles). The hold register rises
in cycle 0 and the partition registers it in cycle 1, so the beats that enter
the partition's output register in cycles -2 to 1 still reach the queue,
through the two top registers, in cycles 0 to 3. The four entries above the
threshold of six are that skid and cannot be given up, so only six entries
of the ten absorb a burst.

A monitor of the input queues in the workload run (``make probe-hold``)
counts, in each cycle with ``beat_hold`` high, the queue's bypass, pool write
and deferred entries and what the bypass head register waits for. On the RTL
in which the channel took the bypass and pool lanes in turn and a bank gave a
waiting write one cycle in four, the queues held 4.0 to 6.3 bypass beats on
average while held, and the bypass head register waited for the channel to
send a pool message in about a third of those cycles. The links stalled 22
cycles. Pool writes waiting for their banks were the second cause, in
the ports whose queues held 2 to 3 pool beats.

The fixes follow the causes, and the workload run gives 0 stall cycles with
seeds 1 to 4 after all three.

* The channel takes the bypass lane first at a message boundary, because a
  bypass backlog fills the input queue and then the link FIFO, while a pool
  backlog waits in the pool lane and the banks, which hold 256 messages. A
  pool head that has waited 15 cycles goes next, so the pool lane gets at
  least five beats in 20 cycles, a quarter, against the 0.21 beats a cycle
  that a quarter of held beats needs. This took the run to 7 stall cycles.
* A bank's write stage of two entries goes first when it is full, since a
  full stage stops the ports' write registers and then their queues. A write
  still gets at least one cycle in four otherwise. With 1.67 writes a cycle
  on five banks, a bank takes 0.33 writes a cycle, more than the 0.25 that
  one cycle in four gives during a burst of drain reads. This took the run to
  2 stall cycles.
* A deferred message waits for at most two tickets (see "Deferred
  messages"). With three, the queues held up to nine deferred beats while
  held, and seeds 3 and 4 stalled 8 and 6 cycles.

Stage budget
~~~~~~~~~~~~

A core stage at SS has about 620 ps of logic and wire. The 833 ps period loses
about 110 ps to the clock-to-output delay of a scan flop, about 40 ps to setup
and 25 ps to uncertainty, and the remaining 658 ps is divided by the 5% late
derate. The bank read stage starts from the macro's 218 ps access time, taken
with the 10% derate for its typical-only view. The stage forms the two
SEC-DED syndromes and the metadata compare in the remaining 380 ps, and the
next stage corrects the data from the registered syndromes, so that neither
stage holds a whole decode. The macros have typical timing views only, so
every figure in this specification that rests on their access, setup or hold
times is an estimate. A far port's request path of about 370 um and the bank
arbitration do not fit one stage together, so the drain requests and beats
are registered beside the partition and again beside the banks or the input
queue, and the crossing between those registers is a pure wire stage.

The same rule holds on the pool write path. The input queue's write head
register drives the port's two write registers beside the banks without
logic. Each bank's arbiter takes a port's write only while its write stage
has a free entry at the start of the cycle, so no write grant depends on the
drain reads of the same cycle, which come from the read schedulers. The port
learns of the free room from a register beside its write registers. The
check bits are formed in front of the bank input registers, after the write
crossbar, so the crossbar carries data alone.

The stream loop (64-to-1 entry read, decision, write-back) is the critical
path of the partition and must fit one stage.

Size
~~~~

The first synthesis gave 27,569 cells for the partition and 135,680 cells for
the top (runs port-synth-1 and top-synth-1). The partition now synthesizes to
30,129 cells with ``STREAMS`` = 64, the top of the accepted range and the
value nearest the requirements' 32,000 cells, so ``STREAMS`` stays at 64.

The top synthesizes to 106,113 cells and 38,437 registers (commit 2609665),
against the 35,000 cells of the requirements and the plan's 10,800
registers. That register count left out the beats in flight. The planned
size of the top is therefore about 105,000 synthesized cells, and the size
check holds it to 108,000, below the 110,000 that sign-off handles in one
level. Most of the registers hold beats in flight, and the buffers that
hold them are sized in the table after the next.

.. table:: Top cells and registers by unit (``make size-units``, commit 2609665)

   =================================  =========  =======  =========  ====================================
   unit                               instances  cells    registers  register groups
   =================================  =========  =======  =========  ====================================
   input queues                       8          40,352   16,048     ten beat entries, bypass and write
                                                                     head registers, three order lists
   write crossbar, bank arbiters      5          4,683    1,595      write stage of two entries a bank
   bank logic and ECC                 5          9,510    2,605      bank input, read data, syndrome and
                                                                     result registers
   free list                          1          9,663    1,831      slot flags, slots given ahead, queue
                                                                     of free shared slots
   read schedulers                    8          8,056    1,200      request queue of eight a channel
   release channels                   8          21,817   9,704      seven-beat pool lane, output
                                                                     registers, credit counter
   ring (station 8)                   1          792      263
   register stages, read crossbar     16         12,419   5,129      beat bus and drain requests, two
                                                                     stages each, two write registers a
                                                                     port beside the banks
   reset synchronizers and pipelines  4          97       62
   total                                         107,389  38,437
   =================================  =========  =======  =========  ====================================

The count comes from a synthesis that keeps every module's borders and
therefore gives 1.2% more cells than the flat one. The read crossbar has no
registers and comes out merged into the top level's own logic, so its cells
stand in the row of the register stages.

.. table:: Buffers at the top

   ===========================  ======================  ====================================================
   buffer                       depth                   covers
   ===========================  ======================  ====================================================
   beat bus stages              2 registers a port      the wire from the partition edge to the input queue,
                                                        cycles 4 and 5 of a bypass beat
   drain request stages         2 registers a port      the wire from the partition edge to the banks,
                                                        cycles 5 and 6 of a held message
   input queue                  10 entries a port       ``beat_hold`` rises at six entries in use. The four
                                                        above are the hold loop (see "Link stalls in the
                                                        workload runs"), and the six below absorb bursts
   order lists                  3 of 10 entries a port  one entry for each queue entry, one list for each
                                                        of the bypass, deferred and write beats
   write registers beside the   2 a port                the room flag is registered and sees a bank's pop
   banks                                                a cycle late, so two registers keep one write a
                                                        cycle
   bank write stage             2 entries a bank        a write is taken only while an entry is free at
                                                        the start of the cycle, so two entries take one
                                                        write in every cycle
   read request queue           8 requests a channel    ``read_hold`` rises at four requests, and the four
                                                        above are the same four-cycle hold loop as the
                                                        input queue's
   pool lane                    7 beats a channel       the lane credit loop. A read granted in cycle 7 is
                                                        at the lane head in cycle 12, its credit is
                                                        registered in cycle 13 and can be granted again in
                                                        cycle 14, so seven credits keep one read a cycle
   slots given ahead            4 a port                a slot used by a decision in cycle ``d`` is
                                                        replaced at the partition in ``d + 4`` (edge,
                                                        free list, gift register, partition register), so
                                                        four keep one early arrival in every cycle while
                                                        a slot is free
   ===========================  ======================  ====================================================

Counted flat, the synthesized design is 8 x 30,129 + 106,113 = 347,145
cells. The flow adds clock tree, repair, hold and port buffer cells at both
levels.

.. table:: Placed cells by origin (``scripts/cell_origin.tcl`` on runs top-route-14 and port-route-11)

   ===================  =========  ==========  ======  =========  ==========  ======
   origin               top cells  top um2     area    partition  partition   area
                                                       cells      um2
   ===================  =========  ==========  ======  =========  ==========  ======
   synthesis            101,752    20,557.3    87.4%   28,852     5,445.7     89.9%
   clock tree           2,796      526.4       2.2%    535        123.1       2.0%
   timing repair        22,119     1,871.5     8.0%    3,436      293.7       4.8%
   electrical repair    1,354      115.1       0.5%    11         0.9         0.0%
   hold cells           5,035      312.4       1.3%    2,941      181.3       3.0%
   port buffers         2,595      151.6       0.6%    273        16.2        0.3%
   standard cells       135,651    23,534.2            36,048     6,060.8
   ===================  =========  ==========  ======  =========  ==========  ======

A synthesized cell that a repair resized keeps its name and counts as
synthesis. Taps, end caps and fillers are left out. Counted flat, the layout
holds 135,651 + 8 x 36,048 = 424,035 standard cells, 23% more than the
synthesized count and 46% more than the requirements' 290,000, which the
sizes above explain.

Clocks and modes
----------------

Every clock is asynchronous to every other, and no clock-group cut is used.
Timing is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in both
modes, with 5% derate early and late on cells and nets and 10% on the macros,
whose timing views are typical only.

.. table:: Clocks

   =================  ==============  =========  ======  ===========  ===========  ==============  ======
   clock              source          func       shift   setup        hold         insertion       skew
                                      period     period  uncertainty  uncertainty
   =================  ==============  =========  ======  ===========  ===========  ==============  ======
   ``core_clk``       top pin, east   833 ps     10 ns   25 ps        10 ps        640 ps          120 ps
                      edge middle
   ``lnkN_clk``       link adapter,   999.7 ps   10 ns   30 ps        10 ps        240 ps in the   60 ps
                      one per port                                                 partition
   ``ring_clk``       ring pin,       4.0 ns     10 ns   100 ps       10 ps
                      north edge
   =================  ==============  =========  ======  ===========  ===========  ==============  ======

.. table:: Modes

   ======  ============================  ==============================================
   mode    case analysis                 use
   ======  ============================  ==============================================
   func    ``scan_en`` 0, ``test_mode``  functional, all clocks at speed
           0
   shift   ``scan_en`` 1, ``test_mode``  scan shift, every clock at 10 ns (100 MHz)
           1
   ======  ============================  ==============================================

The requirements allow 380 ps of insertion on ``lnk_clk``, but the link credit
caps it at about 240 ps at SS. The partition's ``lnk_credit`` must reach its
pin 560 ps after ``lnk_clk`` at the partition's pin, which with 30 ps of
uncertainty leaves 410 ps. After the 5% derate, about 110 ps of
clock-to-output and about 40 ps from the register to the pin, about 240 ps
remain for insertion. The link inputs arrive 120 ps to 510 ps after the clock
at the partition's pin, so the input registers, clocked through that tree,
need hold repair of about three delay cells an input. The partition clock
tree run port-clock-2 reports 206 to 218 ps of link insertion.

In the partition the link clock is ``lnk_clk``. The scheduled offsets on
``core_clk`` are not counted against its 120 ps skew limit (see "Skew
schedule").

Port budgets
~~~~~~~~~~~~

The top's port budgets are those of Kobellite-ROB implementation
requirements, item 8, applied in ``func``. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Each core port of the
partition is registered on both sides of the partition edge, so every
boundary path is a register-to-register path with a wire.

The partition's budgets are derived from the top's floorplan. Core budgets are
taken against the mean ``core_clk`` arrival in the partition once its tree is
built, and link budgets against ``lnk_clk`` at the partition's pin.

.. table:: Partition port budgets (func)

   ===========================  ======  ======  ================================================================
   ports                        max     min     derivation
   ===========================  ======  ======  ================================================================
   core inputs                  200 ps  0 ps    top register clock-to-output (about 110 ps) and wire (about
                                                40 ps), times 1.05, plus a 41 ps skew allowance between the
                                                top's register and the partition's mean arrival
   core outputs                 130 ps  -30 ps  wire (about 40 ps) and setup of the top's register (about
                                                40 ps), times 1.05, plus the same skew allowance. The outputs
                                                hold 30 ps past the mean arrival for the top's hold check
   ``lnk_rx_*``                 510 ps  120 ps  the top's 450 ps with 60 ps kept as a margin between the top
                                                pin and the partition pin, and the top's minimum
   ``lnk_credit``               560 ps  0 ps    the top's 500 ps with the same 60 ps margin
   ``ring_in_*``, station,      2.0 ns  0 ns    the top's ring input budget, since each stop registers the
   ``ring_srst_n``                              ring
   ``ring_out_*``               2.5 ns  0 ns    leaves 1.4 ns from the ring register to the pin, ample at
                                                250 MHz
   ``scan_in``, ``scan_out``    1.0 ns  0 ns    timed in shift at 10 ns, and false in func, where the scan
                                                data does not move
   ===========================  ======  ======  ================================================================

The link budgets are tighter than the top's, and they are what caps the link
insertion at about 240 ps in the partition rather than the 300 ps that the
top's 500 ps credit budget would allow at the top pin.

Skew schedule
-------------

Intentional ``core_clk`` offsets are allowed only at SRAM clock pins, the
registers that drive or capture the SRAMs, and the stream loop (Kobellite-ROB
implementation requirements, item 10). Each offset is within 100 ps of
balanced arrival and is listed in the table below with the path that it
serves. An offset is added to this table, and to the machine-readable copy
that the clock stage and the skew check read
(``flow/kobellite_rob/skew_schedule.tsv``), before a clock script applies it.
The Kobellite-ROB clocking document gives the trees and the measured offsets.

.. table:: Skew schedule

   ===  ===================================================  ======  =========================================
   id   sinks                                                offset  path served
   ===  ===================================================  ======  =========================================
   S1   clock pins of the 15 pool macros                     -60 ps  bank input registers (``op_*``) to the
                                                                     macro input pins, hold at FF; macro read
                                                                     data to the read data register, setup
   S2   clock pins of the two pointer-store macros of each   none    not applied
        partition
   ===  ===================================================  ======  =========================================

Offsets are measured from the balanced arrival at the top's registers, at SS.
S1 is applied as an early macro clock and not as late input registers: on one
tree, delaying the ``op_*`` registers made 1,020 of their own inputs miss hold
(-19.3 ns in all), against 688 (-3.9 ns) with the macro clock early, and the
macro pins that missed hold fell from 239 to 2 (run top-clock-3). S2 is not
applied, because the partition's hold cells took 1.17% of its cell area
without it (port-clock-2). No offset on the stream loop is planned.

Hold plan
---------

Hold must be met at FF and SS in both modes, with hold cells under 6% of cell
area at each level (Kobellite-ROB implementation requirements, item 11). The
SRAM input pins need 50 ps of hold (an estimate from typical-only views).
There are about 950 such pins at the top, and buffering each with about five
hold cells would take 280 to 350 um2, most of the top's 6% before scan shift
adds its own. The pool macros are therefore clocked about 60 ps before the
registers that drive their inputs (S1). The macro's read data then has 60 ps
less for its setup at the read data register, which its 218 ps access leaves.

Scan chains are stitched by location before the tree is built, so neighbours
in a chain can hang on leaves that the tree puts up to 50 ps apart. At the
top, hold repair after the tree then took 8.68% of cell area, nearly all of it
at scan inputs (top-clock-3). The top's chains are therefore stitched again
after the tree, over the same flops, leaf by leaf; a trial of this left 1.81%.

The link inputs take their hold repair as above. The crossings carry no hold
check (see "Clock-domain crossings"). The partition's clock tree run
port-clock-2 used 1.17% of its cell area for hold cells, without the skew
schedule and in the functional mode only.

Cell mix
--------

SLVT cells are at most 28% of the cells at each level (Kobellite-ROB
implementation requirements, item 14). Placement repairs use RVT and LVT
cells only.

Resets
------

Each clock domain has its own reset pin (``core_rst_n``, ``lnkN_rst_n``,
``ring_rst_n``, active low). The pin asserts the reset asynchronously into
``rob_reset_sync``, which has two flops cleared by the pin and two plain flops
after them. The synchronized reset therefore both asserts and releases on a
clock edge of its domain. Without the two further flops the reset would fall
at any time in the cycle, and a register that takes it through synchronous
reset logic, such as the FIFO write pointer, could take it in some bits and
not in others. Only the first two flops of ``rob_reset_sync`` have an
asynchronous clear, since no ASAP7 scan flop has one. All other registers
reset synchronously.

``core_rst_n`` and ``ring_rst_n`` are synchronized once at the top and
distributed to the top's units and to every partition through two-flop
pipelines of equal depth, so every register of a domain leaves reset in the
same cycle. ``lnkN_rst_n`` is synchronized inside partition N. A reset takes
effect only on clock edges, so the clock of a domain must run for at least
eight cycles after its reset pin asserts.

The table gives the first access that each domain takes after its reset pin
rises. Edges are counted from the first rising edge of the domain's clock
after the pin rises, which is edge 1.

.. table:: First access after a reset

   ==============  ==================================================================================
   reset           first access taken
   ==============  ==================================================================================
   ``core_rst_n``  Every core register leaves reset after edge 6. A ``relN_credit`` sampled at
                   edge 7 is the first that the channel counts. The partition's link side sees the
                   core reset end at the second ``lnk_clk`` edge after core edge 7 and, with every
                   committed entry published, acknowledges it at the third. A beat registered
                   at the link input from that edge on is accepted. The read side takes the new
                   read pointer at the third core edge after the acknowledge and withdraws its
                   request at the fourth. The first new ``lnkN_credit`` is first high after the
                   fourth ``lnk_clk`` edge after that, which is at most 11 core cycles plus 7
                   link cycles (about 20 core cycles) after the pin rises, so the sender sees it
                   at the fifth.
   ``lnkN_rst_n``  ``lnkN_credit`` is first high after ``lnkN_clk`` edge 5, so the sender sees its
                   first credit at edge 6, provided that the core is not in reset.
   ``ring_rst_n``  A packet on ``ring_in_*`` at ``ring_clk`` edge 7 is the first that station 8
                   takes, and it is forwarded around the ring as usual.
   ==============  ==================================================================================

What a reset of one domain alone does is given in Kobellite-ROB interface,
section "Resets". The points below depend on it.

* No entry committed before a core reset is delivered after it. Once the
  reset ends, the read side raises a request to the link side. The link side
  acknowledges once it has seen the reset end, the beats left in its receive
  pipeline have committed or dropped, and every committed entry is published.
  From the acknowledge until the request falls it holds the published pointer
  still.
  The read side jumps to that pointer, which drops every entry committed
  before the acknowledge, and withdraws the request a cycle later, so that the
  new read pointer reaches the link side's synchronizer first. The dropped
  entries are not counted.
* The link side drops an open message when it sees the core reset, so the
  first entry read after the jump always starts a message.
* Neither FIFO pointer is reset by one domain alone. The link side clears its
  pointers while its own reset is asserted and it sees the core in reset, and
  the read side follows through the handshake, so the two pointers are cleared
  together, or neither is, however the two resets meet. At power-up the two
  resets must overlap, so that the link side clears its pointers once.
* After a core reset every stream expects sequence number 0, and the senders
  restart at 0. Messages that arrive out of order straight after the reset
  are held and released as usual. A sender that did not restart is recovered
  by its stream's gap timer.
* No credit is returned while the link is in reset, nor from the link side's
  view of a core reset until the handshake has closed.

Link errors and discards
~~~~~~~~~~~~~~~~~~~~~~~~

The link side judges a core reset by its own synchronized copy. The copy
ends at the second ``lnk_clk`` edge after core edge 7, as above, and starts
about 5 core cycles and 2 link cycles after the pin falls.
While that copy is set, and after it until the link side acknowledges the read
side's request, every beat that arrives is discarded and counted in
``RESET_DISCARDS``, one count for each beat, and an open message is dropped
without a count in ``CRC_ERRORS``. Credits granted before the core reset stay
valid. A beat sent on such a credit that reaches the input register after the
acknowledge is accepted like any other.

``CRC_ERRORS`` counts a message with a bad CRC once, and a message cut by a
later header once. A data beat that arrives with no message open is counted
on its own, so the remaining data beats of a message cut by a core reset each
add one.

Clock-domain crossings
----------------------

Every crossing uses one of the schemes below. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of 750 ps, with ``set_false_path
-hold`` on the same paths and no others (Kobellite-ROB implementation
requirements, item 12). The 750 ps bound is below the shortest capture period,
so the bits of a Gray pointer launched together reach the synchronizer within
one capture period of each other.

.. table:: Crossings

   =============  =============  ====================================  ==========================================
   from           to             signal                                scheme
   =============  =============  ====================================  ==========================================
   lnk            core           published FIFO write pointer (Gray)   ``rob_sync``, one bit change per lnk cycle
   core           lnk            FIFO read pointer (Gray)              ``rob_sync``, one bit change per core cycle
   lnk            core           FIFO entries                          qualified by the synchronized write pointer
   core           lnk            core reset state                      registered, then ``rob_sync``
   core, lnk      lnk, core      FIFO reset request and acknowledge    four-phase handshake through ``rob_sync``
   ring           core           ``GAP_TICK``, ``GAP_LIMIT``,          request through ``rob_sync``, data held
                                 ``ECC_INJECT``                        stable and qualified by it
   core, lnk      ring           counters                              request and acknowledge through
                                                                       ``rob_sync``, data in a holding register
   pins           every domain   resets                                ``rob_reset_sync``
   =============  =============  ====================================  ==========================================

The published write pointer moves toward the committed pointer by at most one
entry per link cycle. A committed five-beat message would otherwise move the
pointer by five entries in one edge and change three Gray bits at once.

The read pointer changes in more than one bit only when the read side jumps to
the published pointer after a core reset. The link side returns no credit and
checks no read pointer until the request has fallen, a core cycle after the
jump, and the 750 ps bound brings the new pointer to its synchronizer before
the falling request.

Floorplan
---------

The partitions form a column along the west edge, ``u_port0`` at the north,
each 4.32 um off the west die edge, so that its link pins run straight in
through the port buffers in the strip between. The
five pool banks stand in a column in the east region, centred between ports 3
and 4, each bank's three macros stacked, so that the column is one macro wide
and every macro's pins face the partition side. The input
queues, free list and pool request registers lie beside the banks on the
partition side, and the read crossbar and channels between the banks and the
east edge. Links enter in port order on the west edge and channels leave in
port order on the east edge. ``core_clk`` enters at the middle of the east
edge, the ring at the north edge and the scan ports at the south edge.

The ring runs from the north edge through the top's ring stop and then through
``u_port0`` to ``u_port7``, crossing each channel from a partition's south
edge to the next one's north edge, and returns to the north edge.

The outline was sized from the synthesized netlists and frozen with the RTL.
New logic has to fit it, and the limits hold both areas as goals.

.. table:: Outline

   ==========================================  ===================  ==============================================
   item                                        value                derivation
   ==========================================  ===================  ==============================================
   partition outline                           125.28 x 77.76 um    64.1% utilization as placed (commit 8a2c8d5)
   die height                                  665.28 um            8 x 77.76 + 7 x 4.32 + 2 x 6.48 um
   die width                                   226.37 um            height / 3, and the 4.32 um link strip
   partition area goal                         at most 9,750 um2    9,742 um2 as frozen
   die area goal                               at most 150,600 um2  150,598 um2 as frozen
   ==========================================  ===================  ==============================================

Utilization counts cells and macros over the core. The die height is set by
the partition column and its width by the 3:1 outline. The partitions stand
4.32 um off the west edge, and the strip between holds the link ports'
buffers.

Partitions route on M1 to M5, and the top on M1 to M7. Partition pins are on
M4 on the west and east edges and on M5 on the north and south edges. The
partition's power grid ends in M5 straps with pins, which the top's M6 and M7
straps join over the partitions. The macro pins lie on one edge on M4, which
faces a pin channel holding the macro's input registers. The Kobellite-ROB
floorplan gives the details.

Power and IR drop
-----------------

The static IR drop limit of 3% on each rail is shared out as 1% in the
partition and 2% at the top, because the two drops add at a partition's
cells. The top takes the larger share since its grid carries the current of
all eight partitions and of the pool. Macro power is taken as 3.0 mW for each
``fakeram_256x64``, 1.8 mW for each ``fakeram7_256x32`` and 1.5 mW for each
``fakeregfile_64x64``, which gives 3.0 mW of macro power in a partition and
39 mW at the top. The activity comes from the sustained workload run.

Test
----

Scan chains are stitched by location, one set for each clock domain. No chain
crosses a domain and none ends on the first flop of a synchronizer. Clock
gates are ICG cells whose test enable is ``scan_en``. The chain numbering is
given in Kobellite-ROB interface, section "Test ports".

Verification
------------

The stream protocol (window, drops, gap timer, slot allocation and release
order) is checked in two Murphi models, one of the messages and one of the
stream pipeline with its pointer store and drain engine, which ``make model``
runs. Their findings, the rules above for streams out of sync and for pointer
reads, are each covered by a testbench run (``resync`` and ``window_reuse``).
The Kobellite-ROB protocol models give their sizes and what they leave out.

The self-checking testbench (``kobellite_rob_tb``) is written from this
specification and the Kobellite-ROB interface, checks the release order of
each stream, the data and the counters in every run, and measures the stall
cycles of the links in its sustained workload run. The RTL carries
assertions for the FIFO's Gray steps and occupancy, the written flag of a
slot, the run queue, pointer forwarding and the bypass and pool read
latencies. The test or run that covers each finding of the design review is
listed in the Kobellite-ROB design review.
