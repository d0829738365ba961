Release 1.0
===========

Release 1.0 is commit 2069c7b. It was built from a clean checkout of that
commit with an empty build folder, and judged at both levels by the sign-off
command with its release bars (``--release``), under which an open item
fails.

Rebuild
-------

``make gds-top`` on the clean checkout rebuilt both levels to GDS in 699 s of
flow stages. The final DEFs equal those of runs port-route-11 and
top-route-14 (same SHA-256), so the flow figures of those runs hold for the
release: the top's repair on extracted routes ended at setup slack +29.6 ps
and hold slack +6.5 ps with 0 router violations, the partition's at +10.5 ps
and +5.5 ps.

The sign-off runs were started as the ``signoff`` target runs them, ``make -k
-f signoff/signoff.mk signoff-kobellite_rob RELEASE=1``, then the same for
``signoff-rob_port``, and then ``make -k targets scan-shift reset-x``. The top
ran first, since it takes about four hours, and the partition's run began
once the top's equivalence and mutant proofs had ended, so that the two did
not overlap in memory.

Partition
---------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 405 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1213 s
   PASS  mutants      2 of 2 items passed, 1220 s
           note: survivor 92 (control): rtl/rob_ring_counters.sv:43: 'request_seen && !acknowledge' stuck at 1 as the condition of 'snapshot <= counters;', in the logic of u_port_ring.u_link_counters.snapshot
           note: survivor 99 (control): rtl/rob_stream_table.sv:505: u_port_ring.u_core_counters.srst_n stuck at 1 in 'if (!srst_n) begin', in the logic of u_stream_table.run_valid
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rob_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Partition figures of the release run

   ==============================  =====================================
   figure                          value
   ==============================  =====================================
   verdict                         SIGNOFF PASS, 29 checks, release bars
   setup slack                     +18.6 ps (func, SS)
   hold slack                      +5.3 ps (FF)
   power                           29.5 mW (workload, TT)
   IR drop                         0.71% VDD, 0.69% VSS (limit 1%)
   clock                           218.4 ps mean core_clk arrival at SS,
                                   19.8 ps skew
   coverage                        594 of 594 lines, 275 of 275 branches
   mutants                         30 of 30, control 18 of 20
   synthesized cells               29,967
   die area                        9,741.8 um2 (goal at most 9,750)
   ==============================  =====================================

Mutant 102, which survived the whole run on commit 52f8a13, is caught by the
flood part of the ``resync`` run (``runs/mutants_port.rst``). Survivors 92 and
99 are listed in ``signoff/pending``. The partition's figures equal those of
its whole run on commit 52f8a13, and the record check found all 16 within
2%.

Top
---

The top's release run started at 07:57 and ended at 12:05 (15,012 s), with
SIGNOFF FAIL: 28 checks pass, and it fails only on goals and record.

.. code-block:: text

   PASS  size         2 of 2 items passed, 56 s
   PASS  bench        24 of 24 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  crossings    7 of 7 items passed, 397 s
   PASS  rtl          7 of 7 items passed, 953 s
   PASS  grid         7 of 7 items passed, 1387 s
   PASS  lvs          7 of 7 items passed, 1542 s
   PASS  gatesim      24 of 24 items passed, 1615 s
   PASS  mutants      2 of 2 items passed, 1853 s
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  drc          3 of 3 items passed, 3138 s
   PASS  macros       15 of 15 items passed, 4431 s
   PASS  power        12 of 12 items passed, 4877 s
   PASS  electrical   13 of 13 items passed, 5347 s
   PASS  parasitics   3 of 3 items passed, 5350 s
   PASS  slack        42 of 42 items passed, 5356 s
   PASS  corners      11 of 11 items passed, 5356 s

.. table:: Worst slack of the top in the release run's timing reports

   ======  =========  =========  =========
   mode    corner     setup      hold
   ======  =========  =========  =========
   func    SS         +42.1 ps   +19.9 ps
   func    TT         +183.3 ps  +13.0 ps
   func    FF         +234.2 ps  +6.4 ps
   shift   SS         +475.7 ps  +19.9 ps
   shift   TT         +570.5 ps  +13.0 ps
   shift   FF         +621.5 ps  +6.4 ps
   ======  =========  =========  =========

The mutant check caught 27 of 30 and 20 of 20 in control logic. Survivor 15
of the run on commit 4ebf39d is caught by the new part of ``drain``, and 9,
22 and 26 remain, as listed in ``signoff/pending``. The static IR drop on
VDD was 0.95% (6.62 mV, limit 2%) by the IR check's own log, whose VSS
analysis had not run by then.

The later checks:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 14214 s
   PASS  clocks       16 of 16 items passed, 14215 s
   PASS  constrained  19 of 19 items passed, 14215 s
   PASS  sdc          31 of 31 items passed, 14216 s
   PASS  ir           2 of 2 items passed, 14368 s
   PASS  routing      6 of 6 items passed, 15012 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_link_stall_cycles: 2875 (at most 0) [open: ...]
   FAIL  record       11 of 16 items passed, 0 s
           fail bench_link_stall_cycles: 2875, recorded as 11 (within 0.22)
           fail cell_area_um2: 23534, recorded as 22911 (within 458)
           fail synth_cells: 1.0464e+05, recorded as 99411 (within 1.99e+03)
           fail timed_endpoints: 1.5775e+05, recorded as 1.5372e+05 (within 3.07e+03)
           fail wire_length_um: 2.1122e+06, recorded as 2.0298e+06 (within 4.06e+04)
   SIGNOFF FAIL kobellite_rob (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, faults

The goal failure is the open link stall goal of ``signoff/pending``; without
the release bars it would leave the run open. The record failure is the
project's: ``runs/signoff.csv`` holds the top's figures of its whole run on
top-route-12, and the command refuses to record in a release run, so a whole
run with ``RECORD=1`` on the released layout is needed before the next
release. The top's figures: 385.1 mW, IR drop 0.945% (VDD) and 1.053% (VSS)
at ``u_port0``, 100% of lines and branches covered, 104,636 synthesized and
135,651 placed cells, setup +42.1 ps and hold +6.4 ps.

Project checks
--------------

``make -k targets scan-shift reset-x`` followed the top's run on the same
build folder. By 12:30 its clock check had passed on the release runs
(``core_clk`` insertion 536.2 ps and skew 66.8 ps at SS, 305.2 ps and 53.0 ps
at FF; pool macro clocks -65.2 ps at SS and -38.8 ps at FF against -60 ps
scheduled; every link clock 209.1 ps and 12.5 ps at SS), with the check of
commit 2069c7b, which predates the schedule rules of commit 106f96e. Its
layout checks gave the figures below again. Scan shift passed on all 8 and
72 chains, and reset-x on the RTL and placed netlists of both levels. Flat
timing passed in the functional mode and failed in the shift mode:

.. code-block:: text

   FAIL shift FF hold      -10.6 ps  core_clk -> core_clk  u_port7/u_port_out.skid_data[15]$_DFFE_PP_/SI
   FAIL flat shift: 1 of 42 worst paths with negative slack, paths in build/targets/flat_shift.rpt

The partition alone meets hold by +5.3 ps and the top with the partition's
views by +6.4 ps, so the flat session reads this scan path about 16 ps worse
than the partition's own timing. It is listed in ``signoff/pending`` and not
fixed. On the same layouts rebuilt
outside the release (run top-route-14, and port-route-11), the layout target
checks gave hold cells 2.99% and 1.33%, partition utilization 64.0%,
channels 4.32 um, outline 2.94:1, SLVT 0.7% at the top and 0.4% over all
levels, latency 7.75 and 10.88 core cycles, all passing, and 424,035 placed
cells over all levels, a listed miss. ``make handoff`` read back 22 of 22
views of both levels.

An earlier attempt
------------------

A first release run was made on commit 4ebf39d. ``make signoff RELEASE=1
RECORD=1`` stopped before any check, since the command refuses to record
figures in a release run:

.. code-block:: text

   signoff run -j 8 --release --record signoff/rob_port.toml
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its rebuild reproduced the final DEFs of runs port-route-11 and top-route-13
exactly (same SHA-256). The partition's release run then gave SIGNOFF PASS
with 29 checks, and caught 30 of 30 mutants and 18 of 20 in control logic,
with 100% of lines and branches covered. The top's release run passed every
check up to mutants (26 of 30 and 20 of 20, with a new survivor 15) and was
killed by the kernel for memory 52 minutes in, together with a second whole
top run and the flat clock checks of the target scripts that ran beside it.

While it ran, the pipeline protocol model and a directed bench part built
from its trace showed an order violation and a deadlock on that RTL under
credit back-pressure, and a new bench part caught survivor 15. Both landed
(commits 6eca61d and 6e22425), so the release moved to the commit with the
fix, and its runs were made one top run at a time.
