Whole sign-off runs of both levels on top-route-18
==================================================

Both levels of commit 4052e76 were judged by whole runs of the sign-off
command in one build folder, made empty at the start of the session: the
partition's layout is that of run port-route-12 (the same final DEF, rebuilt
by the committed flow), and the top's is run top-route-18
(``runs/ring_copies.rst``). The RTL, constraints and flow are those of commit
f9b2aec; the commits between them changed the top-level bench and documents.

.. code-block:: text

   make -f signoff/signoff.mk signoff-kobellite_rob RECORD=1 SIGNOFF_FLAGS="-j 6"
   make -f signoff/signoff.mk signoff-rob_port RECORD=1 SIGNOFF_FLAGS="-j 3"

The top's run
-------------

It ended after 19,349 s (5 hours 22 minutes) with SIGNOFF OPEN: 27 checks
pass, the timing audit among them, and the two open items are those that
``signoff/pending`` lists, the mutant bar and the link stall goal. The
crossings check now counts 9 items, the new synchronizer of the core reset
into the ring domain among them. It wrote the top's rows of
``runs/signoff.csv``.

.. code-block:: text

   figures: bench_link_stall_cycles=1113 synth_cells=1.0606e+05 die_area_um2=1.506e+05 core_area_um2=1.506e+05
            cell_area_um2=24626 wire_length_um=2.1877e+06 power_mw=399.95 period_ns=0.833 setup_slack_ns=0.020707
            hold_slack_ns=0.006829 timed_endpoints=1.6018e+05 exceptions=26 excepted_endpoints=408 max_delays_ns=0.75
   PASS  bench        24 of 24 items passed, 170 s
   PASS  gatesim      24 of 24 items passed, 2171 s
   OPEN  mutants      1 of 2 items passed, 2709 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  slack        42 of 42 items passed, 5331 s
   PASS  power        12 of 12 items passed, 11885 s
   PASS  crossings    9 of 9 items passed, 12072 s
   PASS  exceptions   3 of 3 items passed, 17757 s
   PASS  clocks       16 of 16 items passed, 17758 s
   PASS  constrained  19 of 19 items passed, 17758 s
   PASS  sdc          31 of 31 items passed, 17761 s
   PASS  ir           2 of 2 items passed, 19049 s
   PASS  routing      6 of 6 items passed, 19349 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed (bench_link_stall_cycles 1,113 against 0)
   SIGNOFF OPEN kobellite_rob (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +20.7 ps in the functional mode at SS (+434.2 ps in the shift
mode), where the flow's final stage read +2.7 ps; hold is +6.8 ps at FF in
both modes. Power is 399.95 mW with the partitions, and the static IR drop
0.96% on VDD and 1.07% on VSS. The surviving mutants are the same six as on
top-route-17 (2, 5, 9, 21, 26 and control 107), each listed with its reason.
The functional mode's timing audit ran alone from 22:52 to 00:28, and the
shift mode's from 21:08 to 22:38.

The partition's run
-------------------

It was started while the top was being routed and ran beside the top's run
for most of its time; it took 2,643 s (44 minutes): SIGNOFF PASS with 28
checks and the same figures as in the runs on commits acced00 and 48004a3
(setup +67.0 ps, hold +5.6 ps, 30.04 mW, mutants 30 of 30 and 18 of 20
control, survivors 92 and 97). The partition's rows of ``runs/signoff.csv``
were written again with unchanged values.

.. code-block:: text

   figures: bench_link_stall_cycles=1113 synth_cells=30161 die_area_um2=9741.8 core_area_um2=9741.8 cell_area_um2=6162.3
            wire_length_um=2.4365e+05 power_mw=30.043 period_ns=0.833 setup_slack_ns=0.067046 hold_slack_ns=0.005559
            timed_endpoints=38405 exceptions=50 excepted_endpoints=1296 max_delays_ns=0.75
   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same runs
-----------------------------------------

``make targets-clocks targets-flat`` read the two runs' netlists and
parasitics; ``make scan-shift reset-x handoff`` ran on the same build.

.. table:: Project checks on port-route-12 and top-route-18

   ==========================  =================================================================  =======
   check                       result                                                             verdict
   ==========================  =================================================================  =======
   clock trees, skew schedule  core 554.2 ps insertion and 60.9 ps skew at SS, 322.8 and 59.6     pass
                               at FF; link 218.5 and 12.0 at SS; macro offset -68.5 ps (SS),
                               -39.4 ps (FF) against -60 scheduled
   flat timing, func           0 of 42 worst paths negative; setup +20.7 ps (core, SS), hold      pass
                               +5.6 ps (link FIFO scan inputs in the partitions, FF)
   flat timing, shift          0 of 42 worst paths negative; hold +5.6 ps (the same ends)         pass
   scan shift                  8 chains in the partition, 72 at the top                           pass
   reset-x                     RTL and placed netlists of both levels                             pass
   hand-off views              22 of 22 views read back                                           pass
   ==========================  =================================================================  =======

Repeat on a new machine
-----------------------

The machine was replaced after these runs, and the build folder with it.
On commit 2b3fd26, whose RTL, constraints and flow are those of f9b2aec,
``bash .ci/run`` with an empty build folder and an empty ``HOME`` rebuilt
both layouts in 36 minutes (the flow alone 1,088 s). The final stages read
the same slacks as before (top +2.7 ps core setup and +7.1 ps hold,
partition as in port-route-12). One step, the partition's sign-off on the
sources, failed because a first start of the script that was stopped at
once had left files in its output folder; run again alone, it passes. All
other steps pass or are open on their listed rows.

Both levels were then judged again without ``RECORD=1``. The first whole
runs were started before ``make gds-top`` had written the GDS, which
``make flow`` does not build, so their drc and lvs checks stopped on the
missing file. The GDS was then built, and drc and lvs were run alone at
both levels (``--only drc,lvs``, commit 6beab45).

.. table:: Sign-off runs on the new machine

   ===========================  ============================================================  ==========================
   run                          result                                                        time
   ===========================  ============================================================  ==========================
   partition, whole run         SIGNOFF PASS, 29 checks; setup +67.0 ps, hold +5.6 ps,        2,277 s (-j 3)
   (commit 6beab45)             30.04 mW, mutants 30 of 30 and 18 of 20 control
   partition, drc and lvs       both pass                                                     758 s
   top, drc and lvs             both pass (drc 3 of 3, lvs 7 of 7)                            3,126 s
   top, whole run               SIGNOFF FAIL: 24 checks pass, the timing audit among them;    16,753 s (-j 10)
                                setup +20.7 ps, hold +6.8 ps; failed: drc, lvs, levels,
                                record; open: mutants (25 of 30), goals (1,113)
   (commit 2b3fd26, -j 10)
   ===========================  ============================================================  ==========================

The top's whole run does not repeat the verdict of the run on 4052e76, for
causes in how the runs were started, not in the design. Its drc and lvs
found no GDS. Its levels check read the partition's report in
``build/signoff/rob_port.layout``, that of the drc and lvs run alone, which
says PARTIAL, and its power figure, 159.61 mW, leaves out the partitions'
240.3 mW (8 x 30.04), so record failed on power against the 399.95 mW
recorded. The top's verdict stays that of the run on 4052e76 above. A whole
run of the top with the GDS built first and no other partition report beside
the partition's whole run was not repeated in this session.
