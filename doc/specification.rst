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

   =========  =================  ===============  ==============  ==========================================
   level      module             instances        cells, planned  macros
   =========  =================  ===============  ==============  ==========================================
   top        ``kobellite_rob``  1                35,000          10 ``fakeram_256x64``, 5 ``fakeram7_256x32``
   partition  ``rob_port``       ``u_port0`` to   32,000 each     2 ``fakeregfile_64x64``
                                 ``u_port7``
   =========  =================  ===============  ==============  ==========================================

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
                                                       flops, Gray pointers, two-flop synchronizers both ways
   stream table                partition  core         expected number, presence window, gap timer, draining
                                                       ticket, in-sync and far flags of each stream, in flops
   pointer store               partition  core         two ``fakeregfile_64x64``, a row for each stream, window
                                                       positions 0 to 7 in one and 8 to 15 in the other
   run queue, drain engine     partition  core         pointer words of decided runs, one pool read request for
                                                       each message
   output stage                partition  core         beats toward the top in FIFO order, bypass or pool
   port ring stop              partition  ring         port registers, stations 0 to 7
   pool                        top        core         five banks of two ``fakeram_256x64`` and one
                                                       ``fakeram7_256x32``, SEC-DED for each 64 bits
   write queues, bank arbiter  top        core         per-port write queues, SEC-DED encode, write crossbar
   read scheduler              top        core         per-channel request queues, written-flag check, SEC-DED
                                                       decode and correction, read crossbar
   free list                   top        core         256 slots, port quotas, written and has-data flags, slot
                                                       offers ahead of need
   release channels            top        core         bypass and pool lanes, merge, credit counter, output
                                                       registers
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
  queued for release is draining, and its in-order arrivals are written to
  the pool and released behind them. Other streams and responses keep the
  bypass lane during the drain.
* After a core reset every stream expects sequence number 0 and is in sync,
  and the senders restart at 0. Taking the next arrival as in order is used
  only after a gap-timer expiry that finds nothing present (``RESYNCS``).
* An early arrival that finds no slot is dropped and counted in
  ``DROP_NO_SLOT``. The FIFO read never waits for a slot on behalf of an
  early arrival, so a filler is not blocked behind one.
* An in-order arrival of a draining stream that finds no slot is not dropped.
  The FIFO read stalls until a slot is offered (see "Stalled in-order
  arrival" below).

The presence window is kept in rotated form. Bit ``i`` (1 to 15) is set when
sequence number ``E + i`` is present. An in-order arrival advances ``E`` by
one plus the number of consecutive ones from bit 1, and the window shifts by
the same amount. Reading the stream entry, deciding and writing the entry back
take one cycle, so back-to-back headers of one stream are decided in
consecutive cycles.

A stream is draining while the ticket of its last queued pool message has not
been returned by ``pool_done``. The tickets are counted modulo 512, which is
more than twice the 144 slots that a port can hold.

In the cycle after a run is decided, both pointer words of its stream are read
into the run queue. This is before any of the freed window positions can be
written again. A pointer written to a word in the cycle that the word is read
is forwarded into the run queue. Stream updates stall while the run queue is
full.

Pipeline and latency
--------------------

A beat that passes on the bypass lane must leave within 9 core cycles of its
FIFO read, and the first beat of a held message within 13 core cycles of the
FIFO read of the arrival that fills its gap (Kobellite-ROB implementation
requirements, item 13). Both limits apply without contention. In the table,
cycle 0 is the FIFO read of the header.

.. table:: Pipeline

   ========  ======================================  =================================================
   cycle     bypass beat                             first beat of a held message
   ========  ======================================  =================================================
   0         FIFO read into the header register      FIFO read of the filler
   1         stream update                           the same update finds the run
   2         partition output register               both pointer words read into the run queue
   3         top input register, channel side        run queue head in the partition output register
   4         bypass lane                             wire stage to the request register beside the banks
   5         channel output register, beat leaves    bank arbitration and address register
   6                                                 bank read (218 ps access)
   7                                                 SEC-DED decode, registered
   8                                                 read crossbar
   9                                                 pool lane
   10 to 12                                          leaves after the filler's last beat
   ========  ======================================  =================================================

A bypass beat leaves at cycle 5 and has four cycles to spare. A held message
may leave only after the last beat of its filler. After a header-only filler
it leaves at cycle 10. A filler's data beats are published into the core
domain one per link cycle, about 1.2 core cycles apart, so after a filler with
data the held message leaves at cycle 11 or 12, depending on the link-to-core
phase.

The request path from a far partition (``u_port0`` or ``u_port7``) to the
banks may need one more wire stage between cycles 3 and 5. That stage is the
last spare cycle of the held path, and no other stage may be added to it.

Sizes and margins
-----------------

Link FIFO depth
~~~~~~~~~~~~~~~

At full link rate a credit must be returned for every beat within the credit
round trip, so the FIFO must hold at least one round trip of beats. The table
counts each register stage of the loop. The sender is assumed to register a
returned credit on its next edge and to launch a beat on the edge after that.

.. table:: Credit round trip

   =============================================================  ======  =======  =======
   stage                                                          clock   cycles   ns
   =============================================================  ======  =======  =======
   credit register                                                lnk     1        1.0
   output pin to the sender's credit register (500 ps budget)     lnk     1        1.0
   sender turnaround (assumed)                                    lnk     1        1.0
   input registers (450 ps input budget)                          lnk     1        1.0
   CRC precompute and fold                                        lnk     2        2.0
   FIFO write                                                     lnk     1        1.0
   wait for the last beat, or published-pointer steps             lnk     4        4.0
   commit                                                         lnk     1        1.0
   published-pointer step                                         lnk     1        1.0
   write-pointer synchronizer, two flops and phase                core    3        2.5
   FIFO read                                                      core    1        0.83
   read-pointer update                                            core    1        0.83
   read-pointer synchronizer, two flops and phase                 lnk     3        3.0
   total                                                                           20.2
   =============================================================  ======  =======  =======

Each synchronizer takes two cycles of its destination clock and up to one more
for the phase between the clocks. The header of a five-beat message waits four
cycles for its last beat before the commit. The last beat waits for the
published pointer instead, which moves one entry per cycle from the commit.
Every entry of such a message therefore spends the same four cycles. The round
trip is 20.2 ns, or 21 beats at the fastest link clock (999.7 ps). The 32
entries leave a margin of 11 entries, which covers a core-side read stall of
up to 11 link cycles (13 core cycles) without a link stall. A full run queue,
``beat_hold`` from the top and the stalled in-order arrival are the only
causes of such a stall.

The same stages bound the forward path. The header of a committed message is
at the FIFO head at most 5 link cycles after its last beat is registered, plus
3 core cycles of synchronizer and phase.

Run queue depth
~~~~~~~~~~~~~~~

The run queue holds four runs. An entry is taken when a run is decided and
freed when the drain engine has sent the last read request of the run. Three
entries cover the cycles from the decision to the queue head in the partition
output register, so that back-to-back runs of one message each send one
request per cycle. The fourth entry lets the next run be decided while the
head run is still sending its requests. When the queue is full, stream updates
stall and the link FIFO absorbs the stall as above. A long run at the head can
hold its entry for up to 75 channel cycles (15 five-beat messages), so three
more runs decided behind it stall the port. The link stall count of the
sustained workload run is the check on this depth.

Slot quotas
~~~~~~~~~~~

The pool has 256 slots. Each port has 16 guaranteed slots, and the other 128
are shared (8 x 16 + 128 = 256). A port whose guaranteed slots are in use
takes a shared slot while one is free. The free list offers each port its next
slot ahead of need, and a slot is free again once the last beat of its
message has been read.

The quotas cannot deadlock the ports. No early arrival waits for a slot, so a
port that runs out of slots loses early arrivals, which are counted, and keeps
its fillers and in-order traffic moving. The shared part can be used up by any
port, but no port can take another port's guaranteed slots. The one case in
which a port waits for a slot is bounded below.

Stalled in-order arrival
~~~~~~~~~~~~~~~~~~~~~~~~

An in-order arrival of a draining stream must go through the pool to keep its
stream's order. When no slot is offered, the FIFO read stalls and the arrival
waits at the FIFO head until a slot is offered. Gap-timer expiries of other
streams are taken during the stall. An expiry of the stalled stream itself
waits, because skipping past the stalled arrival would make it stale.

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
matters for draining streams (see "Busy draining streams" below).

Stage budget
~~~~~~~~~~~~

A core stage at SS has about 620 ps of logic and wire. The 833 ps period loses
about 110 ps to the clock-to-output delay of a scan flop, about 40 ps to setup
and 25 ps to uncertainty, and the remaining 658 ps is divided by the 5% late
derate. The bank read stage starts from the macro's 218 ps access time, taken
with the 10% derate for its typical-only view, and leaves about 500 ps for the
SEC-DED decode and its wire. The macros have typical timing views only, so
every figure in this specification that rests on their access, setup or hold
times is an estimate. A far port's request path of about 370 um and the bank
arbitration do not fit one stage together, so the request registers are placed
beside the banks and the crossing is a pure wire stage.

The stream loop (64-to-1 entry read, decision, write-back) is the critical
path of the partition and must fit one stage.

Clocks and modes
----------------

Every clock is asynchronous to every other, and no clock-group cut is used.
Timing is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in both
modes, with 5% derate early and late on cells and nets and 10% on the macros,
whose timing views are typical only.

.. table:: Clocks

   =================  ==============  =========  ======  ===========  ===========  =========  ======
   clock              source          func       shift   setup        hold         insertion  skew
                                      period     period  uncertainty  uncertainty
   =================  ==============  =========  ======  ===========  ===========  =========  ======
   ``core_clk``       top pin, east   833 ps     10 ns   25 ps        10 ps        640 ps     120 ps
                      edge middle
   ``lnkN_clk``       link adapter,   999.7 ps   10 ns   30 ps        10 ps        300 ps     60 ps
                      one per port
   ``ring_clk``       ring pin,       4.0 ns     10 ns   100 ps       10 ps
                      north edge
   =================  ==============  =========  ======  ===========  ===========  =========  ======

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
caps it at about 300 ps at SS. ``lnkN_credit`` must reach its pin 500 ps
after ``lnkN_clk`` at its pin, which with 30 ps of uncertainty leaves
469.7 ps. After the 5% derate, about 110 ps of clock-to-output and 30 ps from
the register to the pin, about 307 ps remain for insertion, and the link tree
is budgeted at 300 ps. The link inputs arrive 120 ps to 450 ps after the clock
at its pin, so the input registers, clocked through that tree, need hold
repair of about three delay cells an input.

In the partition the link clock is ``lnk_clk``. The scheduled offsets on
``core_clk`` are not counted against its 120 ps skew limit (see "Skew
schedule").

Port budgets
~~~~~~~~~~~~

The top's port budgets are those of Kobellite-ROB implementation
requirements, item 8, applied in ``func``. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Each core port of the
partition is registered on both sides of the partition edge, so every
boundary path is a register-to-register path with a wire. The partition's
budgets follow from the top's floorplan and are set in the partition's
constraints.

Skew schedule
-------------

Intentional ``core_clk`` offsets are allowed only at SRAM clock pins, the
registers that drive or capture the SRAMs, and the stream loop (Kobellite-ROB
implementation requirements, item 10). Each offset is within 100 ps of
balanced arrival and is listed in the table below with the path that it
serves. An offset is added to this table before a clock script applies it.

.. table:: Skew schedule

   ===  ===================================================  ======  =========================================
   id   sinks                                                offset  path served
   ===  ===================================================  ======  =========================================
   S1   registers that drive the inputs of each pool macro   +60 ps  register to macro input pins, hold at FF
        (address, enables, write data), placed beside it
   S2   registers that drive the inputs of each              +60 ps  register to macro input pins, hold at FF
        pointer-store macro, placed beside it
   ===  ===================================================  ======  =========================================

The offsets are measured from the macro's clock pin, which stays at balanced
arrival. No offset on the stream loop is planned.

Hold plan
---------

Hold must be met at FF and SS in both modes, with hold cells under 6% of cell
area at each level (Kobellite-ROB implementation requirements, item 11). The
SRAM input pins need 50 ps of hold (an estimate from typical-only views).
There are about 950 such pins at the top, and buffering each with about five
hold cells would take 280 to 350 um2, most of the top's 6% (about 370 um2)
before scan shift adds its own. The registers that drive the macro inputs are
therefore clocked about 60 ps after the macro's clock pin (S1 and S2). Their
own input paths lose the same 60 ps of hold margin, but the shortest of them
pass through the write crossbar's multiplexers and the SEC-DED encoder, so far
fewer hold cells are expected there (an estimate, since the macros' views are
typical only).

The link inputs take their hold repair as above. The crossings carry no hold
check (see "Clock-domain crossings").

Cell mix
--------

SLVT cells are at most 28% of the cells at each level (Kobellite-ROB
implementation requirements, item 14).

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
distributed to the top's units and to every partition through plain flop
pipelines of equal depth, so every register of a domain leaves reset in the
same cycle. ``lnkN_rst_n`` is synchronized inside partition N. A reset takes
effect only on clock edges, so the clock of a domain must run for at least
four cycles plus the depth of its distribution pipeline after its reset pin
asserts.

What a reset of one domain alone does is given in Kobellite-ROB interface,
section "Resets". The points below depend on it.

* Neither FIFO pointer is reset by one domain alone. Both are set to zero only
  while the core and that link are both in reset.
* During a core reset the reader discards committed entries one per cycle. A
  short core reset can end in the middle of a message, leaving its data beats
  at the head. Each FIFO entry carries a start-of-message bit, and after the
  reset the reader discards entries until one with that bit set is at the
  head, so a data beat is never taken as a header.
* After a core reset every stream expects sequence number 0, and the senders
  restart at 0. Messages that arrive out of order straight after the reset
  are held and released as usual. A sender that did not restart is recovered
  by its stream's gap timer.
* No credit is returned while the link or the core is in reset, and beats
  that arrive during a core reset on credit granted before it are discarded
  and counted.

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
   core           lnk            core reset state                      ``rob_sync``
   lnk            core           link reset state                      ``rob_sync``
   ring           core           ``GAP_TICK``, ``GAP_LIMIT``,          toggle request through ``rob_sync``, data
                                 ``ECC_INJECT``                        held stable and qualified by it
   core, lnk      ring           counters                              request and acknowledge through
                                                                       ``rob_sync``, data in a holding register
   pins           every domain   resets                                ``rob_reset_sync``
   =============  =============  ====================================  ==========================================

The published write pointer moves toward the committed pointer by at most one
entry per link cycle. A committed five-beat message would otherwise move the
pointer by five entries in one edge and change three Gray bits at once.

Floorplan
---------

The partitions form a column along the west edge, ``u_port0`` at the north,
each abutting the west die edge so that its link pins run straight in. The
five pool banks stand in a column in the east region, centred between ports 3
and 4 to halve the worst distance from a partition to a bank. The write
queues, free list and pool request registers lie beside the banks on the
partition side, and the read crossbar and channels between the banks and the
east edge. Links enter in port order on the west edge and channels leave in
port order on the east edge. ``core_clk`` enters at the middle of the east
edge, the ring at the north edge and the scan ports at the south edge.

The ring runs from the north edge through the top's ring stop and then through
``u_port0`` to ``u_port7``, crossing each channel from a partition's south
edge to the next one's north edge, and returns to the north edge.

.. table:: Outline, first estimate

   ==========================================  ==================  =========================================
   item                                        value               derivation
   ==========================================  ==================  =========================================
   partition cells                             5,000 um2           32,000 cells
   partition macros                            468 um2             2 x 8.36 x 28 um
   partition halos                             154 um2             1 um around each macro
   partition core                              8,784 um2           (cells + macros + halos) / 0.64
   partition outline                           122 x 72 um         8,784 um2
   column height                               611 um              8 x 72 um + 7 channels of 5 um
   die                                         205 x 615 um        column and edge margins, outline 3:1
   east region width                           78 um               205 - 122 - 5 um
   top cells                                   6,100 um2           10,800 scan flops and 24,200 other cells
   top macros                                  8,780 um2           10 x 16.72 x 42 um, 5 x 8.36 x 42 um
   top macros with 1 um halos                  10,520 um2
   east region use                             35%                 (cells + macros + halos) / 47,970 um2
   ==========================================  ==================  =========================================

Utilization counts cells and macros over the core. Cell areas use about
0.09 um2 for a logic cell and 0.36 um2 for a scan flop. The partition is sized
at 64% utilization. The die height is set by the partition column and its
width by the 3:1 outline, which leaves the east region lightly filled. The
spare area there holds the macros' pin channels, the wide crossbar buses and
the hold cells. These figures are estimates, to be replaced by those of the
first synthesis. The outline then joins the limits as a goal on the die area.

Partitions route on M1 to M5, and the top on M1 to M7. Partition pins are on
M4 on the west and east edges and on M5 on the north and south edges. The
partition's power grid ends in M5 straps with pins, which the top's M6 and M7
straps join over the partitions. The macro pins lie on one edge on M4, which
faces a pin channel holding the macro's input registers.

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

Known limits
------------

Busy draining streams
~~~~~~~~~~~~~~~~~~~~~

A stream that receives its messages back to back never stops draining after
one early arrival, because each in-order arrival is queued in the pool behind
the previous one. All its later traffic then passes through the pool. With
one such stream on every port, carrying back-to-back five-beat messages, the
banks would need 13.3 accesses per cycle against five. The design keeps full
link rate only while the beats that pass through the pool stay under about
37% of all beats (see "Bandwidth"), which is to say while draining streams
carry a minority of the traffic. Beyond that, the pool write queues fill, the
top asserts ``beat_hold`` and the links slow down. No message is lost or
reordered.

The planned fix is a small ordered buffer beside the bypass lane of each
channel. A draining stream's in-order arrivals would wait there, in order,
behind the stream's pool messages, and would no longer use the banks. It is
not part of this version.

Verification
------------

The stream protocol (window, drops, gap timer, slot allocation and release
order) is checked in two Murphi models, one of the messages and one of the
stream pipeline with its pointer store and drain engine, which ``make model``
runs. The self-checking testbench (``kobellite_rob_tb``) is written from this
specification and the Kobellite-ROB interface, checks the release order of
each stream, the data and the counters in every run, and measures the stall
cycles of the links in its sustained workload run. The RTL carries
assertions for the FIFO's Gray steps and occupancy, the written flag of a
slot, the run queue and the latency bounds. The test or run that covers each
finding of the design review is listed in the Kobellite-ROB design review.
