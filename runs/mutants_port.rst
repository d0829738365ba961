Partition mutants against the bench
===================================

Four control mutants of the partition survived the sign-off mutant check with
the bench of commit 9b526a8 (15 of 20 caught, one more equivalent). Each
mutant changes one bit of the synthesized partition, so it touches one stream
or one condition, not a whole loop.

Expiry candidates (91, 96)
--------------------------

Mutant 91 inverts ``select == 11`` and mutant 96 drops the pending-entry term
of stream 42, both in the stream table's expiry candidates. Each delays the
expiry of one stream, and only when several expiries fall due together. The
expiry checks of the ``resync`` run measured from the link pins with
worst-case allowances, about nine cycles of slack, and never made expiries
coincide.

The ``resync`` run now holds one message on every stream of port 0 while the
gap limit is 0, which stops the timers, and then sets the limit to 20 ticks of
one cycle, so that all 64 timers reach it in one cycle. Expiries are decided
one a cycle when no arrival competes, and each timer-released run is a single
header on the same path to the channel, so the runs must leave one a cycle.
Without a mutant, the 64 runs leave over 63 cycles at both levels.

.. code-block:: text

   91: BENCH FAIL 8623977 gap of #3498 p0 snp src5 seq3 expired with 63 others in one cycle but was released 2502 ps after #3550 p0 snp src31 seq5, more than a cycle
   96: BENCH FAIL 8623977 gap of #3532 p0 snp src22 seq5 expired with 63 others in one cycle but was released 1668 ps after #3531 p0 req src22 seq5, more than a cycle

Link FIFO read in a core reset (94)
-----------------------------------

Mutant 94 lets the link FIFO's reader take entries while the core is in
reset, so that a second reset shortly after a first one loses an entry. The
``reset_core`` run had only resets of 200 ns, which always emptied the FIFO.
A second part of that run now fills link 0's FIFO behind a channel without
credit, in units of one five-beat response and three one-beat responses, and
works out which beats are in the FIFO. A first core reset ends with the first
data beat of a unit in the head register, the pin stays high for three edges
and a second reset of 12 cycles follows. The reader discards one entry a
cycle in reset and then runs on to the next header, so the first message kept
is known, and that message and every later committed one must leave.

.. code-block:: text

   94: BENCH FAIL 3782607 #3241 p0 rsp src23 seq143 was in the link FIFO behind the entries that the core resets discard, but never left
   94: BENCH FAIL 6283773 traffic did not drain within 2500 ns: 1 messages outstanding

The first kept message was predicted correctly for all eight phases of the
unit and for seeds 1 to 7 without a mutant.

Counter snapshot (92)
---------------------

Mutant 92 loads the link counters' snapshot in every link cycle instead of
once a request. The ring then reads a fresher value, which still meets the
interface's bound of 16 ring cycles. A run outside the project read
``RX_MESSAGES`` of port 0 16 times while 2,500 responses streamed in. Without
the mutant, each value was 26 to 46 messages behind and 6.3 to 11.5 ring
cycles old; with it, 17 to 37 behind and 4.0 to 9.2 ring cycles old. Both meet
the bound. What the mutant breaks is the rule that data crossing to the ring
waits in a holding register, a hazard that a zero-delay simulation cannot
show. It stays a survivor until the specification fixes the value at the
request or a crossing check covers it.

Candidate exclusion (102)
-------------------------

Mutant 102 excludes a stream from the gap timers' expiry candidates in every
cycle in which one of its headers is decided, not only in a cycle whose write
comes from the expiry path. A stream whose own headers are decided back to
back is then never a candidate, and its expiry waits until the headers stop.
No run sent a stream its own headers while its gap was open, which is also
why the expiry's one yield to such a header (``rob_stream_table.sv`` lines
495 and 496) was not covered.

The ``resync`` run gained a part that sends, on every stream, a held message
and then 48 copies of it back to back on its link, from the gap through the
expiry, under a limit of 16 ticks of one cycle. The copies are dropped as
duplicates before the skip and as stale after it, and the part checks that
they reached the pins one link cycle apart and that the last came after the
stream's run had left. ``resync`` now simulates 11.7 us.

.. table:: Bench check with the flood part, ``signoff run --only bench``

   =========================================  =======================================
   RTL                                        result
   =========================================  =======================================
   commit 9f4c857, both levels                PASS, 17 of 17 and 24 of 24 items;
                                              worst flooded expiry 1,078 ps inside
                                              its bound
   the same with mutant 102 typed in          FAIL in ``resync``: expiry 38,178 ps
                                              after the gap, bound 34,858 ps
   =========================================  =======================================

Results
-------

.. table:: Sign-off mutant check by bench (the first row from the whole partition run)

   ==========  ===========  ===========  =============  ==========================
   level       bench        all modules  control logic  survivors
   ==========  ===========  ===========  =============  ==========================
   partition   9b526a8      30 of 30     15 of 20       91, 92, 94, 96 (102 equal)
   partition   8f0ed36      30 of 30     18 of 20       92 (102 equal)
   top         8f0ed36      27 of 30     20 of 20       9, 22, 26
   partition   43b2bf3      30 of 30     18 of 20       92 (102 equal)
   top         43b2bf3      27 of 30     20 of 20       9, 22, 26
   ==========  ===========  ===========  =============  ==========================

The runs with the bench of 8f0ed36 were ``signoff run ... --only mutants -j 3``
in a folder of their own, beside the top's whole sign-off run, and were
repeated with ``--only lock,design,bench,mutants`` on the bench of 43b2bf3
with the same result. The command's own equivalence proof did not settle the
top's survivors: in the first of these runs it was stopped for memory, under
an address-space limit of 22 GB that kept it from the whole run beside it, and
in the second it ran and decided none of them.

The top's mutant check was run once more alone, with ``-j 8`` and no other
large job on the machine, on the RTL and bench of commit ddeffa3 (those of
43b2bf3), in 616 s. It caught 27 of 30 and 20 of 20 again, with the same
survivors, and its proof did not try them at all:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 616 s
           note: survivors were not tried for differences that no output uses: the design is too large

So 9, 22 and 26 stay equivalent by reasoning only, with the proof's status
"not tried, design too large". Memory was not the limit in this run.

``resync`` grew from 9.7 to 10.3 us of simulated time and ``reset_core`` from
2.3 to 4.4 us. All 12 sign-off runs pass without a mutant at both levels.

Open
----

- The second part of ``reset_core`` runs on link 0 only.
- The specification gives the edge on which the core leaves reset but not the
  one on which it enters it. The bench takes the fifth edge after the pin
  falls, from the reset pipeline's description, and a pin high for three
  edges, which the specification does not forbid.
- Counters are checked only when traffic is quiet, so the bound of 16 ring
  cycles is not checked under traffic.
