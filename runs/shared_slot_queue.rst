Shared slots given from a queue
===============================

An early arrival could be dropped while free shared slots were left in the
pool, on commit 6ee8e81. The free list searched the shared slots in eight
groups of 16 and gave at most one slot from each group a cycle. While the
free shared slots lay in fewer groups than the ports that needed one, the
other ports got no gift in that cycle. The four slots given ahead have no
slack at one decision a cycle (a slot used in cycle ``d`` is replaced in
``d + 4``), so a port that went on deciding early arrivals back to back used
up its slots and dropped the next early arrival with ``DROP_NO_SLOT``,
although shared slots were free and not given. The interface's rule is that
a port whose own slots are in use takes a shared one while any is free
(section "Pool and channel").

The mend
--------

Commit 2609665. Free shared slots wait in a queue of 128 entries in the
order in which they were freed, which after reset is slot order. In each
cycle the k-th port that needs a shared slot, counted from the start that
turns every cycle as before, takes the k-th entry from the head, so up to
eight ports are served in a cycle wherever the free slots lie. A shared slot
freed in one cycle is registered, joins the queue at its tail in the next and
can be given in the cycle after, as before. Own slots, the quotas, one gift a
port a cycle, the four slots given ahead and their ``d + 4`` replacement are
unchanged.

The entries sit in eight banks of 16, entry ``e`` in bank ``e mod 8``, so the
eight entries from the head are read one from each bank. Each entry is behind
its own clock gate, like the other register stores of the top, which keeps
the 896 flops free of load multiplexers. An entry holds its slot XOR its own
place, so that the reset, which enables every gate and writes zero, leaves
the queue in slot order. A search of the bit map for the k-th free slot was
tried first and synthesized, alone, to 17,549 cells with the clock missed by
222 ps; a queue with a multiplexer on each flop to 13,113 cells; the gated
queue to 11,553 (10,613 before the mend; free list alone, same constraints).

Test
----

A case in the free list's unit bench, ``take_from_few_groups``: from reset,
port 0 takes its own slots and all 128 shared slots, then four shared slots
and the whole groups 1 and 6 are freed one by one (36 slots, the first four of
which refill port 0's slots given ahead), and all eight ports then take a
slot in every cycle. Every port must take its slots with no cycle's pause until the pool
is used up, the ports must take all 36 shared slots between them, and
FREE_SLOTS must end at 0. The bench's order check, which followed the groups,
now models the queue: the ports given a shared slot in a cycle, in order from
the start, must get the entries from the head.

.. table:: Unit bench of the free list, before and after

   =========================  ===============================================  ================
   case                       RTL of 6ee8e81                                   after the mend
   =========================  ===============================================  ================
   ``take_from_few_groups``   every port pauses: ``two groups: port 1 took     passes
                              own 16 shared 3 with 9 cycles' pause``, port 0
                              8 cycles, ports 2 to 7 4 to 10 cycles
   order check                fails, by design (it now models the queue)      passes
   =========================  ===============================================  ================

The run on 6ee8e81 used a copy of the bench without the new ``scan_en``
connection, which that free list does not have. The other seven unit benches
pass, and the top-level bench passes in the sign-off command's bench check on
2609665 (``--only lock,design,bench``). The link stall count of its workload
run moved from 1,113 to 1,274 cycles, since the shared slots, and with them
the banks of header-only messages, are now given in the order in which they
were freed; the goal of 0 was open before and stays open.

Size
----

Top synthesis gives 106,113 cells and 38,437 registers on 2609665, against
105,430 cells before and the size check's ceiling of 108,000. The flow's
synthesis is the same netlist at two and at four threads.

Mutant drawn in the pool arbiter
--------------------------------

The change of the RTL changed the top's draw of mutants. The top's mutant
check on 2609665 (``--only mutants``) and the whole run below caught 24 of 30:
the five survivors listed before (2, 5, 9, 21, 26) and mutant 14, the
staged-write flag of bank 4's arbiter cleared in entry 1 instead of the
front entry. With it, a port whose write waits in entry 1 drops out of the
bank's list of ports with a staged write, so the port's early read of the
same slot can pass that write. A probe in a copy of the RTL counted 630 to
685 cycles a ``pool_race`` run with such an entry, but only 0 to 2 with that
port's early read waiting in bank 4, and the read was granted before the write
only at seeds 1, 3 and 8 of eight, not at the sign-off's seed 2.

The first part of ``pool_race`` now has each port in turn race 64 pairs while
the other seven send held five-beat messages at the full rate, in place of
port 0 alone with 32 pairs (commit f5f93b2). The run takes 14.0 us of
simulated time in place of 6.2 us, and its watchdog is 24 us.

.. table:: ``pool_race`` with mutant 14 put into a copy of the RTL, Verilator without assertions

   ====================  ============================  ==================================
   bench                 seeds failing, of 1 to 8      unmutated RTL
   ====================  ============================  ==================================
   before (e250b4e)      1, 3, 8                       passes
   after (f5f93b2)       1 to 4 and 6 to 8             passes at seeds 1 to 8, and with
                                                       assertions at seeds 1 to 3
   ====================  ============================  ==================================

The sign-off command's own checks on f5f93b2 (``--only
bench,coverage,mutants,gatesim``) then caught mutant 14 at ``pool_race`` seed
2: 25 of 30 against the bar of 26, with the five listed survivors, and 19 of
20 control. Bench 24 of 24 items, coverage 100% of lines and branches and
gatesim 24 of 24 items passed. Two attempts that did not help are not kept:
eight or sixteen rounds of the all-port race, and four rounds of races while
held runs drain (3 or 4 of 8 seeds).

Layout
------

The partition was built again by the committed flow and has the figures of
port-route-13 (core +27.2 ps, link +86.6 ps, hold +5.1 ps). The top was
routed by the committed flow and its ECO stage (run top-eco-2, ``make
gds-top``, 15 minutes). Global routing left no gcell edge short of free
tracks, and detailed routing and the ECO ended with 0 violations and 0
antenna violations. The ECO routed one partition output net again with twice
the spacing (``u_port6/ring_out_addr[7]``, 308.4 ps) and repaired setup.

.. code-block:: text

   top-eco-2  final  core_clk worst=15.7 wns=0.0 tns=0.0 failing=0 hold=5.2
                     lnk_clk worst=106.9 to 107.6   ring_clk worst=570.4 hold=7.1

   hold cells      1.65% top, 3.58% partition      (make targets-hold-top targets-hold-port)
   SLVT            0.8% top, 0.4% partition, 0.5% all levels
   placed cells    439,576 = 140,432 + 8 x 37,393, FAIL against about 290,000 (listed)

A call of ``make equivalence-top THREADS=2`` during the whole run below
started the flow again, since the thread count is part of each stage's
command, and rewrote the synthesis, floorplan, scan and placement outputs
before it was stopped in the clock stage. The rewritten netlist and placement
are identical to those of the four-thread run (same SHA-256), the stages up
to the clock tree were run again at four threads to restore their stamps,
and the routed stages and the GDS that the sign-off run reads were not
touched.

Sign-off
--------

The partition's whole run with ``RECORD=1`` on commit e250b4e, started after
its GDS was built (``make -f signoff/signoff.mk signoff-rob_port RECORD=1
SIGNOFF_FLAGS="-j 6"``, 24 minutes), gives SIGNOFF PASS with 28 checks:
setup +35.5 ps, hold +5.1 ps, 30.09 mW, IR drop 0.71% (VDD) and 0.69% (VSS),
coverage 100%, mutants 30 of 30 and control 18 of 20 (survivors 92 and 97,
listed). Its bench, coverage, mutant and gate simulation checks were run
again with the bench of f5f93b2 (``--only bench,coverage,mutants,gatesim``,
written outside ``build/signoff`` so that the top's levels check reads only
the whole run) and pass with the same figures.

The top's slack and electrical checks alone on top-eco-2 (``--only
slack,electrical``, 70 minutes) pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   setup/func/SS  +14.8 ps  g_port[2].u_input_queue.in_order_stored -> g_port[2].u_channel.u_lane.g_entry[0].u_clock_gate.u_icg/ENA
   hold/func/FF    +5.1 ps  g_port[7].beat_near_word[147] -> g_port[7].u_input_queue.started[7]/SI
   slew/func/SS   294 ps (at most 320), 0 pins over

The top's whole run with ``RECORD=1`` on top-eco-2 (``make -f
signoff/signoff.mk signoff-kobellite_rob RECORD=1 SIGNOFF_FLAGS="-j 10"``,
01:09 to 07:17 UTC, 368 minutes, started after the GDS was built, from a
checkout of e250b4e so that later commits could not change its inputs):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 4869 s
   PASS  lvs          7 of 7 items passed, 12540 s
   PASS  clocks       16 of 16 items passed, 19100 s
   PASS  sdc          31 of 31 items passed, 19104 s
   PASS  crossings    9 of 9 items passed, 19354 s
   PASS  power        12 of 12 items passed, 20197 s
   PASS  ir           2 of 2 items passed, 21078 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  goals        1 of 2 items passed
           bench_link_stall_cycles 1274 (at most 0)
   figures: setup_slack_ns=0.014794 hold_slack_ns=0.005137 power_mw=393.3 ir_drop_pct=1.072 synth_cells=106090
   SIGNOFF OPEN kobellite_rob (not signed off): 27 passed; open: mutants, goals

Its mutant check used the bench of e250b4e, before ``pool_race`` caught
mutant 14. The timing audit of each mode ran single-threaded for about two
hours (func 126 minutes, shift about 110). The figures are in
``runs/signoff.csv``.

The project's own checks on top-eco-2 and port-route-13 pass, apart from the
listed placed-cell count: flat timing in both modes (setup +14.8 ps, hold
+5.1 ps at FF) and the clock trees against the skew schedule (core 583.9 ps
insertion and 64.6 ps skew at SS), both read from the top's ``--only
slack,electrical`` run, whose netlist and parasitics are those of the same
GDS, since the whole run had not yet ended when they were run; every register clocked in both modes
(38,476 at the top), the hand-off views (22 of 22 read back), scan shift
(72 chains at the top), the four-state reset check and the latency run
(bypass 7 cycles, held first beat 13). ``make targets-cells`` fails as
listed (439,576 placed cells against about 290,000).
