Surviving mutants of the top
============================

The top's mutant check draws 30 mutants over all modules of the design, the
partitions included, and 20 more in control logic. The testbench must catch
26 and 14 of them. The check recorded in commit b10d0d3 caught 23 of 30 and
14 of 20. Each survivor was traced to the behaviour that it changes at the
pins, and a check or stimulus was added to the testbench for each one that
changes any. The design was not changed.

Survivors and their tests
-------------------------

.. table:: Survivors of commit b10d0d3

   ===  ============================================  ==================================================  ================
   no.  mutant                                        behaviour at the pins, and the test                 result
   ===  ============================================  ==================================================  ================
   4    ``rob_free_list.sv:187``, written flag of     Slot 91 (own slot 11 of port 5) counts as written   caught,
        slot 91 stuck at 1                            before its beats are in the banks, so a drain read  ``pool_race``
                                                      can overtake the held message's own pool write and
                                                      return the slot's previous occupant. The
                                                      ``pool_race`` run now races an early arrival
                                                      against its filler on all eight ports at once,
                                                      behind held runs of 0 to 12 messages, so that the
                                                      races move through every own slot and into shared
                                                      ones.
   13   ``rob_channel.sv:182``, ``credits == 0``      The gap timers of port 5 run while its channel is   caught,
        inverted in ``channel_held`` (channel 5)      held back and pause while it sends. The             ``credit_stall``
                                                      ``credit_stall`` run now holds back every channel
                                                      but 6 from reset, each with a beat waiting and a
                                                      gap open behind it for twelve timeouts.
   16   ``rob_top_ring.sv:90``, bit 2 of the          ``ECC_INJECT`` reads back a bit 2 that toggles in   caught,
        ``ECC_INJECT`` value inverted                 every ring cycle. The ``errors`` run reads the      ``errors`` and
                                                      register twice in consecutive ring cycles before    ``reset_ring``
                                                      the first injection and after each write, and the
                                                      ``reset_ring`` run writes it and reads it back
                                                      before and after the ring reset.
   29   ``rob_stream_table.sv:100``, drain end        Stream 7 of port 7 leaves the draining state in     caught,
        always true for stream 7 of port 7            the table one cycle after it enters it, so an       ``drain``
                                                      in-order arrival during its drain bypasses the
                                                      pool and overtakes the run. The ``drain`` run now
                                                      sends on every stream of every port two held
                                                      messages, their filler and, six link cycles
                                                      later, the next message, which the reference
                                                      model requires to leave from the pool.
   9    ``rob_link_rx.sv:215``, link reset of         none (see below)                                    survives
        ``stage2_discard`` removed (port 1)
   21   ``rob_ring_counters.sv:73``, ``request``      none (see below)                                    survives
        stuck at 0 in ``!request`` (port 5)
   25   ``rob_pool_bank_map.sv:15``, ``sum[2]``       none (see below)                                    survives
        stuck at 0 in the read scheduler's map
        (channel 1)
   ===  ============================================  ==================================================  ================

Two control mutants of the same draw share these tests. Mutant 100 is mutant
13 on channel 6, which ``credit_stall`` holds back after it has used 127
credits. Mutant 99 (``rob_channel.sv:140``, bit 0 of ``credits`` inverted in
the decrement, channel 1) miscounts every credit used in a cycle without a new
one. ``credit_stall`` now gives each held channel one to four credits, with
more beats waiting, and checks that exactly that many beats leave. It also
gives the idle channel 6 eight credits beyond the 127 that it holds and checks
that it then sends exactly 127 beats of a longer backlog.

Survivors that change no output
-------------------------------

Mutant 9 removes the link reset of ``stage2_discard``. That register is loaded
from ``stage1_discard`` in every cycle, and ``stage1_discard`` is cleared by
the same reset, so the two versions differ only in the first cycle of a link
reset. The register's only reader, ``reset_discard``, is held in reset in that
cycle, and a link reset lasts at least eight link cycles (Kobellite-ROB
interface, section "Resets").

Mutant 21 turns ``!request && !acknowledge_ring`` into ``!acknowledge_ring``.
With ``request`` already at 1 the original keeps it at 1 and the mutant sets
it to 1, so the next state is the same in every case.

Mutant 25 is in the bank map of the read scheduler, whose ``beat`` input is
tied to 0. The sum then never exceeds 4, and ``sum >= 5`` is false with or
without the stuck bit.

The check's own attempts to prove these did not finish. It found the design
too large in the first runs, and in the last one Yosys was killed (exit -9).

The draws after the top's RTL changes
-------------------------------------

The top's input queues, bank arbiter, read scheduler and channel merge were
being changed while these tests were written, and the check draws its
mutants from the text of each expression, so each rerun drew a partly new
set. The first rerun (``mut_top``) caught 25 of 30. Its survivors were
mutants 9, 21 and 25 above (numbered 10, 22 and 26 there) and two new ones:

* Mutant 0 (``rob_top_input_queue.sv:120``, bit 0 of the stream of entry 6 of
  port 3's input queue stuck at 0) hides a waiting snoop message of one stream
  from the channel's merge rule, so the pool lane can send that stream's held
  message ahead of it. In ``credit_stall`` each held channel now queues two
  more messages and the fillers after its blocked message, so that a filler
  waits in entry 6 while its run heads the pool lane. Odd ports use snoop
  streams for this. Caught in ``credit_stall`` on that draw's netlist.
* Mutant 8 (``rob_read_scheduler.sv:107``, ``entry_write`` inverted in the
  clock-gate enable of entry 6 of channel 1's read queue). That entry is then
  loaded in every cycle except the one in which a request is written to it.
  It holds the previous cycle's request for one cycle and the held request
  after that, so only a queue that moves up in the very next cycle passes the
  wrong request on. That needs all seven entries full, which the four requests
  of skid behind ``read_hold`` reach only when pops stop at the right moment.
  A separate build of the testbench with a probe on the read queues, which
  is not part of the project, counted that event on channels 0, 2, 4 and 6 in
  some runs and never on channel 1. A run added to ``drain`` for it (runs of
  mixed lengths on every port at once) and a sweep of the credit timing in
  sixteen trials did not reach it, and the sweep was taken out again. Mutant 8
  stays a survivor. It is mutant 7 of the last draw.

Control mutants 91 and 92 (expiry selection of port 3's stream table)
survived the first two draws. The ``resync`` run now checks the expiry time
on every stream of every port, a quarter of the streams at a time so that the
held messages fit in the pool, and catches both. Control mutants 95 (the
``message_open`` term of port 7's output stage) and 103 (the pending-entry
term of port 4's expiry candidates) still survive. The bar for control logic
is met without them.

Results
-------

.. table:: Before and after

   ==============  ==========  ===========  =============  ==========================  ===========================
   run             testbench   all modules  control logic  survivors, all modules      survivors, control logic
   ==============  ==========  ===========  =============  ==========================  ===========================
   commit b10d0d3  before      23 of 30     14 of 20       4, 9, 13, 16, 21, 25, 29    91, 92, 95, 99, 100, 103
   ``mut_top``     first       25 of 30     16 of 20       0, 8, 10, 22, 26            91, 92, 95, 103
   ``mut_top3``    last        26 of 30     18 of 20       7, 9, 22, 26                95, 103
   ``mut_top4``    last        26 of 30     18 of 20       7, 9, 22, 26                95, 103
   ==============  ==========  ===========  =============  ==========================  ===========================

A rerun between ``mut_top`` and ``mut_top3`` (``mut_top2``) did not reach its
mutants. With no
mutant on, its ``resync`` run failed, because the expiry test then held one
message on every stream of every port at once, 448 against 256 slots, and the
ports dropped about half of them for want of a slot. The test was split into
quarters of the streams before ``mut_top3``.

``mut_top4`` repeated ``mut_top3`` after later changes to the top's input
queue and read scheduler, with the same result. Both bars are met in these two runs. The
check still reports a failure there, because ``signoff/pending`` lists the
top's mutants as missed and the check fails a pending row under which nothing
fails.

The partition's mutant check with the final testbench (``mut_port3``) caught
30 of 30 (one more proved equivalent) and 14 of 20 in control logic, as
before, with the same six control survivors that ``signoff/pending`` lists.

Each new check was seen to fail on its own mutant. The mutated netlist of
``mut_top`` was built with the final testbench and run with
``+signoff_mutant=N``, and with no mutant on every run passed. The first
failing lines were:

.. code-block:: text

   4    pool_race     BENCH FAIL 2081247 channel 5 released #518 p5 snp src28 seq4 +data a second time
   13   credit_stall  BENCH FAIL 1321473 channel 5 released #98 p5 snp src2 seq1 +data out of stream order (expected #97 p5 snp src2 seq0)
   16   errors        BENCH FAIL 437300 station 8 register 01 reads 00000004, expected 00000000 under mask 000000ff
   16   reset_ring    BENCH FAIL 1209300 station 8 register 01 reads 00000004, expected 00000000 under mask 000000ff
   29   drain         BENCH FAIL 2698407 channel 7 released #2416 p7 snp src3 seq3 out of stream order (expected #2414 p7 snp src3 seq1)
   29   drain         BENCH FAIL 2698407 channel 7 in-order #2416 p7 snp src3 seq3 was decided while its stream was draining but did not go through the pool
   99   credit_stall  BENCH FAIL 1268931 channel 1 sent a beat without credit
   100  credit_stall  BENCH FAIL 2121279 channel 6 released #242 p6 snp src5 seq1 out of stream order (expected #241 p6 snp src5 seq0)
   0    credit_stall  BENCH FAIL 1319805 channel 3 released #60 p3 snp src2 seq1 +data out of stream order (expected #59 p3 snp src2 seq0)

The exact-count checks of ``credit_stall`` were not reached by a mutant of
this draw, since mutant 99 trips the check for a beat sent without credit
first. They were seen to fail in a scratch copy of the testbench that gives
each held channel one credit more than it expects and expects 126 beats of
channel 6:

.. code-block:: text

   BENCH FAIL 1316469 channel 0 sent 2 beats on 1 credits with more beats waiting
   BENCH FAIL 1710117 channel 6 sent 127 beats after it was given 135 credits

The twelve runs now take 24.7 s of simulation together at the top, against
15.4 s before and the limit of 40 s. No new check failed on the RTL, so no
design fault was found.

The commands were:

.. code-block:: text

   signoff run signoff/kobellite_rob.toml --only mutants --out build/covmut/mut_top -j 3
   signoff run signoff/kobellite_rob.toml --only mutants --out build/covmut/mut_top3 -j 3
   signoff run signoff/kobellite_rob.toml --only mutants --out build/covmut/mut_top4 -j 3
   signoff run signoff/rob_port.toml --only mutants --out build/covmut/mut_port3 -j 3

Not run: the bench on the synthesized and final netlists.
