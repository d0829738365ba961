Write path, bypass head and bank stages
=======================================

After top-place-10 the worst ``core_clk`` paths at placement were, in order:
the SEC-DED encoder behind the write registers' multiplexer on the way to the
bank stages, the input queue's bypass multiplexer feeding the channel's
output register, the read schedulers' drain requests deciding a port's write
acceptance in the same cycle, the schedulers' flag lookup, and the write
order's multiplexer reaching the write registers across the die.

.. code-block:: text

   g_port[4].g_write[0].held_data -> g_bank[2].u_arbiter.stage_check       -213.0 ps  11 gates  381 um
   g_port[6].u_input_queue.u_bypass_order.head_data -> u_channel.rel_sideband  -193.4 ps   8 gates  823 um routed
   g_port[0].u_read_scheduler.head_valid -> g_port[4].write_done           -149.5 ps  10 gates  553 um
   g_port[6].u_read_scheduler.read_index -> head_has_data                  -145.9 ps  17 gates
   g_port[6].u_input_queue.u_write_order.head_data -> g_write[1].held_slot -131.5 ps   5 gates  515 um

Changes
-------

The RTL was changed as follows. Each change keeps the held path at 13 cycles
and the written flags of DR-2.

- The input queue has a bypass head register, which the channel reads, and a
  write head register, which drives the port's two write registers without
  logic. The bypass beat now leaves at cycle 7 (limit 9).
- The port's write registers return a registered room flag in place of the
  done pulse, so neither side waits for a signal that crossed the die and came
  back in the same cycle.
- Each bank's write stage has two entries and takes a write only while an
  entry is free at the start of the cycle, so no write grant depends on the
  drain reads of the same cycle.
- The check bits are formed in front of the bank input registers. A first
  version formed them in the queue's write head (top-place-19), and a second
  between the input registers and the macro (top-place-22). Both were worse
  and were taken back.
- The read data register also holds the two syndromes and the metadata
  compare, formed in the macro's access stage, so the decode stage only
  corrects.
- Each port's bank metadata is formed before the arbiter's pick, the banks
  register a one-hot channel select for the read crossbar, and the FIFO head
  register selects its data by the store's own state.
- The read scheduler's store shifts toward its head, so the flag lookup starts
  from a register and a two-input multiplexer.
- The free list registers the difference of its take and release counts
  before the free-slot sum.
- A queue entry keeps the slot and has-data flag of a pool beat, or the stream
  and response flag of a bypass beat, in the same bits.

The placement density of the top was raised from 0.50 to 0.70 in
top-place-20 and set back, as the same netlist placed at 0.50 in
top-place-21 came out better on every figure.

Results
-------

.. table:: Core clock after placement at SS

   ============  =======  =============  ==============  ============  ===========
   run           cells    core WNS (ps)  core TNS (ps)   failing ends  link stalls
   ============  =======  =============  ==============  ============  ===========
   top-place-10  98,373   -213.0         -64,019         1,174         59
   top-place-19  102,830  -379.6         -100,531        1,485         15
   top-place-20  100,615  -249.0         -68,917         1,521         11
   top-place-21  100,615  -168.3         -28,453         985           11
   top-place-22  99,211   -270.9         -124,456        1,901         11
   top-place-23  101,127  -301.4         -174,972        2,305         2
   top-place-24  99,074   -195.1         -24,024         600           11
   top-place-25  101,127  -301.4         -174,972        2,305         2
   top-place-26  98,523   -395.6         -274,920        2,823
   ============  =======  =============  ==============  ============  ===========

Top-place-19 had the check bits in the queue's write head, whose encoder then
stood after a ten-entry multiplexer spread over 665 um. Top-place-20 is
top-place-21 at a density of 0.70. Top-place-22 had the encoder between the
bank input registers and the macro, and those registers were placed up to
290 um from their macro. Top-place-23 is top-place-24 with eleven queue
entries, and top-place-25 is its netlist placed again from a fresh copy of
the build, which gave the same figures to the last digit. Top-place-26 is
top-place-24 with the read schedulers' store-empty flag held in a register,
which takes two gates off the flag lookup. The placer then put port 0's read
scheduler 550 um from its request register, and the change was taken back.
Top-place-24 is the RTL as it stands. The link stalls are the
workload run's ``link_stall_cycles`` on the same RTL, and all twelve bench
runs pass on the RTL of every run in the table but top-place-26, whose RTL
was not run in the bench. Link setup slack was 284.9 ps
in every run, and no crossing failed.

From top-place-21 to top-place-24 the decode stage and the free-slot sum left
the failing list:

.. code-block:: text

   top-place-21  g_bank[3].u_bank.raw_data -> result_corrected        -166.4 ps  12 gates
   top-place-21  u_free_list.take_total -> free_slots                  -135.3 ps   9 gates  588 um

The worst paths of top-place-24 are registers that the placer put far from
the logic in front of them, and selects that fan out over wide multiplexers
whose flops are spread over several hundred micrometres:

.. code-block:: text

   g_port[0].u_input_queue.u_bypass_order.head_valid -> bypass_data       -195.1 ps   4 gates  573 um
   g_port[7].u_channel.u_lane.head_data -> pool_blocked                    -178.2 ps   6 gates  499 um
   g_port[7].u_channel.u_lane.read_index -> head_data                      -175.4 ps   6 gates    3 um  840 um routed
   g_port[4].read_near_word -> u_read_scheduler.head_has_data              -151.6 ps  15 gates
   g_bank[4].u_arbiter.stage_front -> u_bank.op_check                      -130.6 ps   7 gates  230 um

The flow is deterministic, but a small change of the netlist moves the
placement of whole units, and with it the worst path by 100 ps or more. A
single run therefore does not show the effect of a change that saves one or
two gates.
The schedulers' flag lookup (15 to 17 gates) is the only family that fails
while its registers stand close together.

Link stalls
-----------

The workload run counted 59 link stall cycles on the RTL of top-place-10 and
11 on that of top-place-24, because the two head registers hold beats behind
the queue's ten entries. Eleven entries gave 2 and twelve gave none, at about
2,000 cells an entry. Giving the bypass lane the channel's turn while
``beat_hold`` is high gave 13 with ten entries and was not kept.

In the latency run the worst bypass beat, a snoop sent during a long drain,
leaves 175 ps inside its bound, against 1,352 ps on the RTL of top-place-10
with the same bench. The bypass head register takes one of the three spare
cycles, and a bypass message that waits for a pool message's turn has little
left.

Not run: clock tree, routing, sign-off and the equivalence proof on any of
these netlists. The ring clock's hold figure (-6.2 ps in top-place-24) is
before hold repair.
