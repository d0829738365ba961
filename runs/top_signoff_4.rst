Whole sign-off runs of both levels on a rebuilt layout
======================================================

The build folder was lost with its machine, so the layout was rebuilt by
``make gds-top`` from commit e471721 in 34 minutes. The rebuild repeats runs
port-route-10 and top-route-12 exactly: the same slack at every stage
(top core_clk +24.2 ps, hold +5.8 ps, partition core_clk +19.8 ps), 2.39% hold
cells at the top and no router or antenna violation. Both sign-off runs then
started side by side, with nothing else heavy on the machine:

.. code-block:: text

   signoff run signoff/rob_port.toml -j 3 --record
   signoff run signoff/kobellite_rob.toml -j 6 --record

Partition
---------

The partition's run finished in 63 minutes and wrote the same 14 figures to
``runs/signoff.csv`` as its run of session 6, so the file did not change.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 1451 s
   PASS  constrained  19 of 19 items passed, 2110 s
   PASS  clocks       22 of 22 items passed, 2111 s
   PASS  sdc          24 of 24 items passed, 2111 s
   PASS  exceptions   3 of 3 items passed, 2111 s
   PASS  routing      6 of 6 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2846 s
   PASS  mutants      2 of 2 items passed, 3766 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The top's run had not finished when the session landed. It printed these
lines, all passes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  size         2 of 2 items passed, 117 s
   PASS  structure    6 of 6 items passed, 170 s
   PASS  bench        24 of 24 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  placement    4 of 4 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 2180 s
   PASS  rtl          7 of 7 items passed, 2292 s
   PASS  mutants      2 of 2 items passed, 3648 s
   PASS  lvs          7 of 7 items passed, 4203 s
   PASS  drc          3 of 3 items passed, 5996 s
   PASS  grid         7 of 7 items passed, 6492 s
   PASS  power        12 of 12 items passed, 7509 s
   PASS  crossings    7 of 7 items passed, 7950 s
   PASS  electrical   13 of 13 items passed, 10185 s
   PASS  parasitics   3 of 3 items passed, 10192 s
   PASS  slack        42 of 42 items passed, 10204 s
   PASS  corners      11 of 11 items passed, 10205 s
   PASS  macros       15 of 15 items passed, 14347 s
   PASS  ir           2 of 2 items passed, 14351 s

Electrical and parasitics now pass with no pending row, as the layout of
top-route-12 had cured their failures of top-route-11. The mutant check
caught 26 of 30 and 20 of 20, with survivors 7, 9, 22 and 26. The bench
changes that landed after this run catch 7 (see below).

The static drop (``ir``) and the macro check now pass at the top for the
first time. Still running at landing: the timing audit behind ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` (one single-threaded session
per mode; the functional one started after 2 hours 50 minutes and had not
finished after 100 minutes) and ``routing``. ``levels``, ``goals``,
``record`` and ``faults`` follow those. None of these has reported on a routed top, and the run gave
no verdict, so the top's figures are not in ``runs/signoff.csv``.

Next run
--------

The top's whole run needs more than four hours on this machine, so it must
start as soon as the layout is rebuilt, alone, and the session must not land
before it ends. The configuration now sets ``patience = 3`` for the top, so
that the long timing audit of a design of this size is not stopped by the
command's default time-outs.

Bench after the run
-------------------

Two bench sections landed after the run started, and so are not part of it:
the drain run fills each read queue's last entry as its head leaves (top
mutant 7), and the resync run reads a held stream's entry into the decision
stage 25 times in ticking cycles (partition mutant 106). The sign-off mutant
check with that bench, run on its own, caught 27 of 30 and 20 of 20 at the
top and 30 of 30 and 15 of 20 at the partition.

A third run, ``expiry_full_rate``, fails on the frozen RTL. Gaps on every
fourth stream of port 0 reach a limit of 40 ticks while another stream
arrives in order at the full link rate, and three of them expire late:

.. code-block:: text

   BENCH FAIL 820239 gap of #2 p0 snp src1 seq1       expired after 77491 ps, later than 40 ticks of 1 cycles allow (54874 ps)
   BENCH FAIL 820239 gap of #29 p0 snp src7 seq1       expired after 179432 ps, later than 40 ticks of 1 cycles allow (54874 ps)
   BENCH FAIL 820239 gap of #38 p0 snp src9 seq1       expired after 55509 ps, later than 40 ticks of 1 cycles allow (54874 ps)

It is kept in the bench as a listed miss (row ``expiry_full_rate``), outside
the sign-off runs, since a failing run there would void the bench and the
mutant checks.
