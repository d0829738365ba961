Whole sign-off runs of both levels on top-route-17
==================================================

Both levels of commit 48004a3 were judged by whole runs of the sign-off
command in one build folder, on the layouts of runs port-route-12 and
top-route-17 (their RTL, constraints and flow are those of commit acced00;
the commits between them changed the top's bench, its run list and records
only). The partition's bench, RTL, constraints and run list are the same in
both commits.

.. code-block:: text

   make -f signoff/signoff.mk signoff-kobellite_rob RECORD=1 SIGNOFF_FLAGS="-j 6"
   make -f signoff/signoff.mk signoff-rob_port RECORD=1 SIGNOFF_FLAGS="-j 3"

The top's run
-------------

It ended after 17,079 s (4 hours 45 minutes) with SIGNOFF OPEN: 27 checks
pass, and the two open items are those that ``signoff/pending`` lists, the
mutant bar and the link stall goal. It is the first run on this layout that
gives the timing audit a verdict: clocks, sdc, constrained and exceptions all
pass. It wrote the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_link_stall_cycles=1113 synth_cells=1.056e+05 die_area_um2=1.506e+05 core_area_um2=1.506e+05
            cell_area_um2=24173 wire_length_um=2.1456e+06 power_mw=393.25 period_ns=0.833 setup_slack_ns=0.027832
            hold_slack_ns=0.00445 timed_endpoints=1.6016e+05 exceptions=26 excepted_endpoints=404 max_delays_ns=0.75
   PASS  bench        24 of 24 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 2502 s
   OPEN  mutants      1 of 2 items passed, 3372 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  slack        42 of 42 items passed, 4928 s
   PASS  crossings    8 of 8 items passed, 5729 s
   PASS  exceptions   3 of 3 items passed, 16101 s
   PASS  clocks       16 of 16 items passed, 16102 s
   PASS  constrained  19 of 19 items passed, 16102 s
   PASS  sdc          31 of 31 items passed, 16104 s
   PASS  ir           2 of 2 items passed, 16415 s
   PASS  routing      6 of 6 items passed, 17079 s
   OPEN  goals        1 of 2 items passed (bench_link_stall_cycles 1,113 against 0)
   SIGNOFF OPEN kobellite_rob (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

The worst slacks are those of the groups run before on the same layout
(``runs/top_signoff_6.rst``): setup +27.8 ps in the functional mode at SS
(+384.2 ps in the shift mode) and hold +4.4 ps at FF in both modes. The
surviving mutants are the same six (2, 5, 9, 21, 26 and control 107), each
listed with its reason.

The run kept one process busy for most of its second half: the functional
mode's timing audit ran from 13:47 to 15:16 with nothing else running (a load of
1.0), while the IR, macro and routing checks waited, and the shift mode's audit had
run from 12:23 to 13:40. A whole top run therefore needs about five hours on
this machine, and the session has to start it first.

The partition's run
-------------------

It was started while the top's run was in its routing check, since both
together stayed under 37 GB of the machine's 48, and it took 24 minutes:
SIGNOFF PASS with 28 checks, the same figures as on commit acced00
(setup +67.0 ps, hold +5.6 ps, 30.04 mW, mutants 30 of 30 and 18 of 20
control, survivors 92 and 97). It rewrote the partition's rows of
``runs/signoff.csv`` with unchanged values.

The top's levels check reads the partition's run folder, and it reported in
the top's run while the partition's run was still filling that folder. It was
run again alone once the partition's run had ended, ``signoff run
signoff/kobellite_rob.toml --only levels --out build/signoff/top_levels``:
PASS, 1 of 1.
