Whole sign-off run of the top, started first
=============================================

The build folder was lost with its machine again. ``make gds-top`` from
commit 56432f5 rebuilt both levels in 11 minutes and repeated runs
port-route-10 and top-route-12 exactly (top core_clk +24.2 ps, hold +5.8 ps;
partition core_clk +19.8 ps, hold +9.7 ps). The top's whole run then started
at once, with the partition's beside it:

.. code-block:: text

   signoff run signoff/kobellite_rob.toml -j 6 --record
   signoff run signoff/rob_port.toml -j 3 --record

Partition
---------

The partition's run gave SIGNOFF PASS with 27 checks in 36 minutes and wrote
the same 14 figures to ``runs/signoff.csv``, so the file did not change.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1824 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  bench        24 of 24 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  grid         7 of 7 items passed, 441 s
   PASS  rtl          7 of 7 items passed, 857 s
   PASS  crossings    7 of 7 items passed, 953 s
   PASS  gatesim      24 of 24 items passed, 1298 s
   PASS  placement    4 of 4 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 2209 s
   PASS  macros       15 of 15 items passed, 2288 s
   PASS  lvs          7 of 7 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 3242 s
   PASS  power        12 of 12 items passed, 4163 s
   PASS  electrical   13 of 13 items passed, 5295 s
   PASS  parasitics   3 of 3 items passed, 5299 s
   PASS  slack        42 of 42 items passed, 5305 s
   PASS  corners      11 of 11 items passed, 5305 s
   PASS  ir           2 of 2 items passed, 5780 s
   PASS  exceptions   3 of 3 items passed, 14554 s
   PASS  clocks       16 of 16 items passed, 14556 s
   PASS  constrained  19 of 19 items passed, 14556 s
   PASS  sdc          31 of 31 items passed, 14558 s
   PASS  routing      6 of 6 items passed, 15428 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_link_stall_cycles: 11 (at most 0) [open: 11 link stall cycles in the workload run against 0; ...]
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kobellite_rob (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run ended 4 hours 25 minutes after its start (its last check
reported at 15,428 s) with SIGNOFF OPEN: 28 checks pass, and the one open
item is the link stall goal, which ``signoff/pending`` lists. It is the first whole run of the routed top with a
verdict. sdc, constrained, exceptions, clocks, routing and levels report on
the routed top for the first time, all passing, and the top's 14 figures are
now in ``runs/signoff.csv`` (setup +33.3 ps and hold +5.7 ps over both modes
and corners, 385.7 mW, 99,411 synthesized cells, 153,718 timed endpoints).

.. code-block:: text

   figures: bench_link_stall_cycles=11 synth_cells=99411 die_area_um2=1.506e+05 core_area_um2=1.506e+05 cell_area_um2=22911 wire_length_um=2.0298e+06 power_mw=385.75 period_ns=0.833 setup_slack_ns=0.033258 hold_slack_ns=0.005671 timed_endpoints=1.5372e+05 exceptions=26 excepted_endpoints=340 max_delays_ns=0.75

The timing audit behind sdc, constrained, exceptions and clocks is the long
pole. It runs one mode after the other in one thread, 75 minutes for the
functional mode and 80 for shift. Each traces the 2,582 ports without the
exceptions and then again with them, one port at a time for the link inputs
(about two seconds a port). The routing check then waited for its last tiles
until 15,428 s. A whole top run therefore needs about four and a half hours
here, and a session must start it first.

The run judged the bench of commit 56432f5. The bench sections that landed
after it (``runs/mutants_port.rst``) were checked at both levels by runs of
lock, design, bench and mutants alone, all passing.

The mutant check caught 27 of 30 and 20 of 20 (survivors 9, 22 and 26). Its
proof of the survivors was stopped for memory: the partition's equivalence
check and the top's mutant proof, about 14 GB and 12.5 GB, ran at the same
time. Whole runs of the two levels must not overlap in those checks.
