Kobellite-ROB interface
=======================

Kobellite-ROB receives messages on eight links, restores the order of each
ordering stream and releases every message on the release channel of its
port. This document gives what is seen at the ports of the top
(``kobellite_rob``) and of the port partition (``rob_port``), the message and
sideband formats, the credit protocols, the ring registers and the outcome of
every case in which two requests meet on one resource. All times are in core
cycles (``core_clk``, 1.2 GHz) unless a link cycle (``lnkN_clk``) is named.

Messages
--------

A message is one header beat followed by zero or four data beats. Every beat
is 128 bits.

.. table:: Header beat

   =========  =========  ==========================================================
   bits       field      meaning
   =========  =========  ==========================================================
   1:0        class      0 request, 1 snoop, 2 response, 3 reserved
   6:2        source     sending agent, 0 to 31
   14:7       seq        sequence number of the stream, modulo 256
   15         has_data   1 when four data beats follow
   31:16      tag        carried to the sideband unchanged
   95:32      payload    address or immediate data, not interpreted
   127:96     crc        CRC-32 of the message
   =========  =========  ==========================================================

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final inversion. It is computed over the beats of the
message in order, bit 127 of each beat first, with the header's crc field
taken as zero. A message is good when the result equals the header's crc
field.

A request of source ``s`` belongs to stream ``2s``, a snoop to stream
``2s + 1``. Responses belong to no stream and are never held. With the
partition parameter ``STREAMS`` below 64, a request or snoop from a source at
or above ``STREAMS / 2`` is dropped and counted as unsupported, as is every
message of class 3.

Link receive
------------

Each link ``N`` is source synchronous to ``lnkN_clk``. A beat is offered when
``lnkN_rx_valid`` is high at a rising edge of ``lnkN_clk``. The header beat
has ``lnkN_rx_sop`` high and data beats have it low. Idle cycles may stand
between the beats of a message.

The sender holds a credit for every beat that it may send. It has no credit
after ``lnkN_rst_n`` is released. The port returns one credit for each cycle
in which ``lnkN_credit`` is high. After both domains leave reset the port
returns one credit per link cycle until it has granted all 32 FIFO entries,
and after that one credit for each entry that the core side frees.

A message is committed to the link FIFO when its last beat arrives with a good
CRC. The core side sees committed beats only. The port discards, and counts
in ``CRC_ERRORS``, a message whose CRC is wrong, a header that arrives before
the previous message's last beat (the previous message is discarded), and
each data beat that arrives with no message open (one count a beat).

.. table:: Link ports, for each link N = 0 to 7 (partition names in brackets)

   ===============================  =====  ==========  ==========================================
   port                             dir    clock       function
   ===============================  =====  ==========  ==========================================
   lnkN_clk (lnk_clk)               in                 link clock, 1.0 GHz, forwarded by the adapter
   lnkN_rst_n (lnk_rst_n)           in     async       link reset, active low
   lnkN_rx_valid (lnk_rx_valid)     in     lnkN_clk    beat offered
   lnkN_rx_sop (lnk_rx_sop)         in     lnkN_clk    beat is a header
   lnkN_rx_data[127:0]              in     lnkN_clk    beat
   lnkN_credit (lnk_credit)         out    lnkN_clk    one beat credit returned per cycle high
   ===============================  =====  ==========  ==========================================

Stream decision
---------------

Each stream keeps an expected sequence number ``E``, a presence window of the
15 sequence numbers after ``E``, a gap timer and a draining flag. A header
read from the FIFO is decided in one core cycle, with ``d = (seq - E) mod 256``:

.. table:: Decision of an arrival

   ==============================  =============================================================
   case                            outcome
   ==============================  =============================================================
   response                        passes on the bypass lane; no stream is touched
   d = 0, stream not draining      passes on the bypass lane; E advances past the arrival and
                                   every present message behind it (the run), which is drained
                                   from the pool
   d = 0, stream draining          deferred: passes on the bypass lane, but leaves only after
                                   the stream's pool messages; E advances as above, and a run
                                   behind it is drained from the pool. It goes through the pool
                                   at the head of its run instead when more than two of the
                                   port's pool messages, its stream's last one included, are
                                   still to leave
   1 <= d <= 15, bit clear         held: written to a pool slot, presence bit set
   1 <= d <= 15, bit set           dropped as a duplicate (DROP_STALE)
   16 <= d <= 127                  dropped as too far ahead (DROP_FAR); arms the gap timer
   128 <= d <= 255                 dropped as stale (DROP_STALE)
   early arrival, no slot          dropped (DROP_NO_SLOT)
   in order, to the pool, no slot  the FIFO read stalls until a slot is offered
   stream not in sync              taken as d = 0 and the stream is in sync again, unless
                                   128 <= d <= 255: dropped as stale, and the stream stays
                                   out of sync
   ==============================  =============================================================

After a core reset every stream expects sequence number 0 and is in sync. The
system restarts the senders' sequence numbers with the core reset. A stream
whose sender did not restart is recovered by its gap timer, as below, once
the sender's numbers are 16 to 127 ahead of E (numbers 128 to 255 ahead are
taken as stale until they wrap).

A stream is draining from the cycle that it first sends a message to the pool
for release until the last such message has left the release channel. While
it is draining, its in-order arrivals are deferred, or go through the pool as
the table says, and in both cases leave after the stream's earlier pool
messages. A deferred message does not extend the drain. The stream table
counts the pool messages still to leave from ``pool_done``, which reaches it
a few cycles after the channel, so whether a given arrival is deferred
depends on timing, and the release order does not. Other streams and
responses of the same port keep the bypass lane.

The gap timer of a stream runs while the stream has a present message or has
dropped a message as too far ahead, and while the release channel of its port
is not held back by missing channel credit. It counts ticks of ``GAP_TICK + 1``
core cycles from a prescaler that runs freely for the whole port, so the first
tick can come in the first cycle of a gap and a timer expires between
``GAP_LIMIT - 1`` and ``GAP_LIMIT`` ticks after its gap appears. When it
reaches ``GAP_LIMIT`` ticks it expires: with a present
message, E skips to the first present sequence number and that run is
released (``GAP_SKIPS``); with none, the stream is taken out of sync and
takes its next arrival as in order (``RESYNCS``).

The expiry is decided in the third core cycle after the tick that brings the
timer to ``GAP_LIMIT``. Arrivals of other streams never delay it. A header of
the expiring stream that waits in that cycle is decided first and puts the
expiry back by two cycles: an in-order arrival each time, and any other
arrival once for each expiry. Timers of one port that fall due together are
decided one a cycle, lowest stream number first, so the ``n``-th of them is
decided ``n - 1`` cycles later. A skip needs a free run queue entry and,
while the queue is full, is decided in the first cycle that has one. The run
that a skip opens then follows the pool path of a held message. Every in-order arrival
resets its stream's timer, and one that leaves no present message also clears
the far drop. A skip keeps the far drop.

Release channels
----------------

Channel N carries every message that port N does not drop, with the beats of
each message together and in order, and with the messages of each stream in
sequence order. Messages of different streams, and responses, may be
interleaved in any order at message boundaries.

The receiver returns one beat credit for each core cycle in which
``relN_credit`` is high. The channel holds no credit after a core reset, and
holds at most 127 credits. It sends a beat in a cycle with ``relN_valid`` high
only while it holds a credit, and each beat uses one.

.. table:: Release ports, for each channel N = 0 to 7

   ====================  =====  ========  ====================================
   port                  dir    clock     function
   ====================  =====  ========  ====================================
   relN_valid            out    core_clk  beat sent
   relN_data[127:0]      out    core_clk  the beat as received on the link
   relN_sideband[39:0]   out    core_clk  fields below
   relN_credit           in     core_clk  one beat credit per cycle high
   ====================  =====  ========  ====================================

.. table:: Sideband

   ======  ==================  ===========================================================
   bits    field               meaning
   ======  ==================  ===========================================================
   0       sop                 header beat
   1       eop                 last beat of the message
   4:2     beat                0 for the header, 1 to 4 for data beats
   6:5     class               from the header
   11:7    source              from the header
   19:12   seq                 from the header
   20      has_data            from the header
   21      from_pool           the message was held in the pool (0 for a deferred message)
   22      ecc_corrected       a single-bit pool error was corrected in this beat
   23      ecc_uncorrectable   a double-bit pool error was found; the beat is not to be used.
                               A message whose header beat has this bit set is not to be
                               used as a whole, since every beat carries the header's
                               fields as read.
   39:24   tag                 from the header
   ======  ==================  ===========================================================

Partition ports toward the top
------------------------------

Every port below is on ``core_clk`` and is registered on both sides of the
partition edge. ``core_srst_n`` and ``ring_srst_n`` are synchronous resets,
active low, that the top distributes from its own reset synchronizers through
a pipeline of equal depth for every partition.

.. table:: Partition core ports

   =====================  =====  ===============================================================
   port                   dir    function
   =====================  =====  ===============================================================
   core_clk               in     core clock
   core_srst_n            in     core reset, synchronous
   ring_srst_n            in     ring reset, synchronous to ring_clk
   station[3:0]           in     ring station number, tied to N for ``u_portN``
   beat_valid             out    a beat is sent to the top
   beat_pool              out    1: write the beat to pool slot beat_slot; 0: bypass lane
   beat_defer             out    with beat_pool 0: a deferred message, which leaves after
                                 the pool message whose ticket is beat_slot
   beat_sop               out    header beat
   beat_eop               out    last beat of the message
   beat_index[2:0]        out    0 for the header, 1 to 4 for data beats
   beat_stream[5:0]       out    stream of the message; 0 for a response
   beat_slot[7:0]         out    pool slot, with beat_pool; the awaited ticket, with beat_defer
   beat_data[127:0]       out    the beat
   beat_hold              in     the top can take at most four more beats; the port sends
                                 none from the second cycle after this is seen high
   slot_valid             in     a free slot is given to the port in this cycle
   slot_id[7:0]           in     the given slot
   slot_take              out    the port has used one of its given slots
   read_valid             out    drain request: read the message in slot read_slot
   read_slot[7:0]         out    slot to read
   read_stream[5:0]       out    its stream
   read_hold              in     the top can take at most four more requests; same rule
   pool_done              in     one pulse for each pool message whose last beat has left the
                                 channel, in the order of the requests
   channel_held           in     the channel has a beat to send and no credit
   =====================  =====  ===============================================================

Pool messages are numbered by tickets in the order of their drain requests,
from 1 after a core reset and modulo 256, so ``pool_done`` returns ticket 1,
2 and so on. A deferred message names the ticket of its stream's last pool
message, which is at most two tickets after the last one that the port has
seen returned, and the top holds it until that ticket has left the
channel.

A message's pool write beats go to the top no later than its drain request,
and a drain request of a stream is sent no earlier than the header of every
earlier bypass message of that stream. The top takes every beat into its
bypass lane within two cycles, while a drain request needs at least five more
to reach the pool lane, so the bypass message is always in the lane first and
the channel's merge rule keeps the order.

The top gives each port free slots ahead of need, at most one a cycle, and
the port keeps them in a queue of four and uses them in the order given. A
given slot counts against the port's quota from the cycle it is given. The
top counts a slot as held by the port from the cycle it gives it until it
sees the matching ``slot_take``, and never lets the port hold more than four,
so the port's queue cannot overflow however late ``slot_take`` arrives. A
core reset empties the queue together with the pool.

Pool and channel
----------------

Beat ``k`` of the message in slot ``s`` is stored in row ``s`` of bank
``(s + k) mod 5``. A bank row holds the 128 data bits in two 64-bit words,
and a 32-bit word with eight SEC-DED check bits for each half (bits 15:0) and
16 metadata bits (bits 31:16: [2:0] port, [5:3] beat, [6] has_data, [7] even
parity of [6:0], [15:8] slot). A read whose metadata differs from its request
is reported as uncorrectable. The decoder takes a syndrome of odd weight as
one error and corrects it, and one of even weight as two, so three errors in
one half can be miscorrected. Metadata is protected by its parity bit and the
compare alone.

Each port owns 16 slots of the 256, and the other 128 are shared. A port
whose own slots are all in use takes a shared one while any is free. The top
gives each port up to four slots ahead of need. A slot is free again once the
last beat of its message has been read.

Register ring
-------------

The ring runs on ``ring_clk`` (250 MHz). A packet enters on ``ring_in_*``,
passes the top's ring stop (station 8) and then the stops of ``u_port0`` to
``u_port7`` (stations 0 to 7), one ring cycle at each, and leaves on
``ring_out_*`` through one more register, so a packet takes ten ring cycles
from pin to pin. A stop whose station number equals ``addr[11:8]`` of a valid
packet with ``ack`` low serves it: a write stores ``data`` into the register
``addr[7:0]``, a read replaces ``data`` with the register's value, and both
set ``ack``. Other packets pass unchanged. A packet to a register that does
not exist is acknowledged, and a read returns 0.

.. table:: Ring ports (the same names at both levels)

   =====================  =====  ========  ====================================
   port                   dir    clock     function
   =====================  =====  ========  ====================================
   ring_clk               in               ring clock
   ring_rst_n             in     async     ring reset at the top, active low
   ring_in_valid          in     ring_clk  packet present
   ring_in_write          in     ring_clk  1 write, 0 read
   ring_in_ack            in     ring_clk  packet already served
   ring_in_addr[11:0]     in     ring_clk  station and register
   ring_in_data[31:0]     in     ring_clk  write data, or read data once served
   ring_out_*             out    ring_clk  the same five fields
   =====================  =====  ========  ====================================

Register values in the core and link domains are copied to and from the ring
domain by request and acknowledge. A write takes effect in its domain within
16 ring cycles; a counter read returns a value at most 16 ring cycles old.
Counters are 16 bits wide and wrap.

.. table:: Port registers, stations 0 to 7

   =====  ==================  ======  ======  =======  ===============================================
   addr   name                access  domain  reset    content
   =====  ==================  ======  ======  =======  ===============================================
   0x00   PORT_ID             RO      ring    --       [3:0] station, [15:8] STREAMS
   0x01   GAP_TICK            RW      core    0x00ff   [15:0] tick length in core cycles, minus 1
   0x02   GAP_LIMIT           RW      core    0x10     [5:0] ticks to expiry; 0 stops the timers
   0x03   RX_MESSAGES         RO      lnk     0        good messages committed
   0x04   CRC_ERRORS          RO      lnk     0        messages discarded for CRC or framing
   0x05   RESET_DISCARDS      RO      lnk     0        beats discarded while the core was in reset
   0x06   DROP_STALE          RO      core    0        duplicates and stale arrivals
   0x07   DROP_FAR            RO      core    0        arrivals 16 or more ahead
   0x08   DROP_NO_SLOT        RO      core    0        early arrivals with no slot
   0x09   GAP_SKIPS           RO      core    0        timer expiries that skipped
   0x0a   RESYNCS             RO      core    0        timer expiries that resynchronized
   0x0b   DROP_UNSUPPORTED    RO      core    0        class 3, or a source beyond STREAMS / 2
   =====  ==================  ======  ======  =======  ===============================================

.. table:: Top registers, station 8

   =====  ==================  ======  ======  =======  ===============================================
   addr   name                access  domain  reset    content
   =====  ==================  ======  ======  =======  ===============================================
   0x00   TOP_ID              RO      ring    --       [3:0] 8
   0x01   ECC_INJECT          RW      core    0        [5:0] bit, [6] single, [7] double; a write
                                                       with bit 6 or 7 set corrupts the next pool
                                                       write beat once: bit [5:0] of its low half,
                                                       and bit [5:0] + 1 as well for a double
                                                       (bit 0 with bit 63; both 6 and 7 set is a
                                                       double); the write is to the lowest
                                                       numbered bank written in that cycle; the
                                                       register reads back what was written
   0x02   ECC_CORRECTED       RO      core    0        beats corrected
   0x03   ECC_UNCORRECTABLE   RO      core    0        beats with a double-bit error
   0x04   FREE_SLOTS          RO      core    256      [8:0] free pool slots, counting slots given
                                                       to a port but not yet used
   =====  ==================  ======  ======  =======  ===============================================

Bits outside a field read 0, and writes to them are ignored.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released
through a synchronizer in its domain. In every domain the synchronized reset
passes through further plain flops before it reaches any logic, so that its
assertion is synchronous too. A reset pin must therefore stay asserted while its
clock runs for at least eight cycles.

.. table:: A reset of one domain alone

   ==========  ==============================================================================
   reset       effect
   ==========  ==============================================================================
   core        Stream, pool, channel and counter state is cleared. No entry that the link
               FIFO committed before the reset is delivered after it, whatever the reset's
               length. The read side drops every entry committed before the link side
               acknowledges the end of the reset, and these entries are not counted. Beats
               that arrive while the link side sees the core in reset, and after it until
               that acknowledge, are discarded and counted in RESET_DISCARDS, one count a
               beat. No credit is returned from then until the handshake below has closed,
               and credits granted before the reset stay valid after it. A message on a
               release channel is cut, and the receiver discards a message whose last beat
               has not arrived.
   lnkN        The port's uncommitted beats are dropped and its link counters cleared. Its
               credit restarts from the free FIFO entries once the reset ends. Stream state
               and committed beats survive.
   ring        Ring registers return to their reset values, and the configuration is copied
               to the core domain again. Traffic continues. The counters keep their values.
   ==========  ==============================================================================

When a core reset ends, the read side of each link FIFO requests the write
side's committed pointer. The link side acknowledges once it has seen the reset
end and has published every committed entry, and holds the published pointer
still until the request falls. The read side takes that pointer as its read
pointer and then withdraws the request, which closes the handshake.

The link side clears its FIFO pointers while its own reset is asserted and it
sees the core in reset. The read side never clears its pointer itself but takes
the published pointer after every core reset, so both pointers are cleared
together, or neither is, however the two resets meet. At power-up the two
resets must overlap by at least eight cycles of the slower clock, so that the
pointers are cleared once.

After a core reset alone, GAP_TICK and GAP_LIMIT hold their reset values in
the core for up to eight ring cycles, until the ring's values are copied again.
A message that a core reset cut short is not counted in CRC_ERRORS itself, but
each of its data beats that arrives after the reset ends is counted there as a
stray beat.

A reset ends for a port a fixed number of its clock's edges after the pin
rises, counted from the first edge after the rise. The port accepts an access
from that edge on.

.. table:: First access after a reset

   ==============  ====================================================================
   reset pin       first access
   ==============  ====================================================================
   core_rst_n      channels count ``relN_credit`` from core edge 7; each link accepts
                   beats from its third link edge after that, and ``lnkN_credit`` is
                   first high at most 11 core and 7 link cycles after the pin rises; the
                   sender sees it at the next link edge
   lnkN_rst_n      ``lnkN_credit`` is first high after link edge 5
   ring_rst_n      the packet on ``ring_in_*`` at ring edge 7 is the first taken
   ==============  ====================================================================

Test ports
----------

``scan_en`` and ``test_mode`` are held at 0 in functional use. The partition
has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``): 0 to 3 on
``core_clk``, 4 to 6 on ``lnk_clk`` and 7 on ``ring_clk``. The top has 72:
chain ``8N + c`` is chain ``c`` of ``u_portN``, and chains 64 to 70 are the
top's own on ``core_clk`` and 71 on ``ring_clk``.

Requests that meet
------------------

.. table:: Outcomes

   ==============================================  ===============================================
   case                                            outcome
   ==============================================  ===============================================
   two ports write one bank in one cycle           one is granted, round robin among the ports;
                                                   the other waits in its write queue
   a read and a write on one bank in one cycle     the read is granted, but a write that has
                                                   waited three cycles is granted in the fourth,
                                                   and a write with a second one staged behind
                                                   it is granted at once
   a drain and a new early arrival on one stream   the arrival is decided against the state that
                                                   the drain left in the previous cycle; the run
                                                   takes the pointers of earlier decisions only,
                                                   never the new arrival's, even where both use
                                                   one window position
   a gap-timer expiry due and a header of          the expiry is decided first and the header in
   another stream waiting                          the next cycle
   a gap-timer expiry due and a header of its      the header is decided first, and the expiry
   own stream waiting                              is decided against the state that it left;
                                                   after one arrival that is not in order, the
                                                   expiry goes first
   a slot freed and allocated in one cycle         the slot is free from the next cycle; the
                                                   allocation takes another free slot
   a pointer written and its word read in one      a write of an earlier decision is forwarded
   cycle                                           to the read; a write of a later decision is
                                                   not
   a read of a slot whose beats are not all        each beat is read after its own write
   written
   a deferred message whose pool messages have     the deferred message leaves first
   left and a later bypass message of its stream
   a deferred message and a later pool message of  the deferred message leaves first
   its stream
   deferred messages of different streams          they leave in the order of their decisions,
                                                   each once its pool messages have left
   an in-order arrival stalled for a slot and a    expiries of other streams are taken during
   gap-timer expiry                                the stall; the stalled stream's own expiry
                                                   waits until the arrival is decided
   ==============================================  ===============================================
