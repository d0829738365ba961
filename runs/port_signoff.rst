Partition sign-off
==================

The first whole sign-off run of ``rob_port`` was made on port-route-7 (see
the partition routing record) with ``signoff run signoff/rob_port.toml -j 4``
and the build root of that run given by ``-D build=...``. It took 73 minutes
on a shared machine. Its figures come from the signoff's own extraction at SS,
TT and FF in both modes.

.. code-block:: text

   SIGNOFF FAIL rob_port (not signed off): 25 passed; failed: gatesim, slack, record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

Failing items
-------------

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 1599 s
           fail hold/shift/SS: -0.004003 ns (at least 0), scan_in[1] to
           u_stream_table.entries[43][25]$_SDFFE_PP0P_/SI; 1 of 18928 endpoints miss
   FAIL  gatesim      0 of 24 items passed, 3857 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
           kobellite_rob.sv:1088: Assertion failed in kobellite_rob_tb.dut.one_bank_per_channel
           (the same for all twelve tests, on the synthesized and on the final netlist)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rob_port: run once with --record, and commit it

The shift hold miss is the one that port-route-8 repairs on the extracted
routes. The gate-level runs all stop in the first cycle on an assertion of the
top level, ``one_bank_per_channel``, which is disabled only while
``unit_srst_n[PORTS]`` is unknown. From a random or all-ones start the reset is
known at once, so the assertion is armed before any reset and fails on the
start state. The runs on the RTL pass (bench, 17 of 17 items), and the
partition's netlists are proved equal to the RTL (equiv and rtl pass), so the
failure is not one of the partition's layout. The record check needs a first
run with ``--record``, which this run did not make.

Figures
-------

.. table:: Sign-off figures

   ============================  ====================  ====================
   figure                        port-route-7, whole   port-route-8, rerun
   ============================  ====================  ====================
   setup slack, func SS          +26.2 ps              +26.2 ps
   setup slack, func FF          +241.8 ps             +241.8 ps
   setup slack, shift SS         +324.0 ps             +323.5 ps
   hold slack, func FF           +6.1 ps               +7.9 ps
   hold slack, func SS           +20.8 ps              +23.7 ps
   hold slack, shift FF          +0.2 ps               +7.9 ps
   hold slack, shift SS          -4.0 ps               +23.7 ps
   clock latency (mean)          244 ps                244 ps
   clock skew                    37.0 ps               36.9 ps
   port skew                     8.7 ps                8.6 ps
   clock slew                    27.1 ps               27.1 ps
   router violations             0                     0
   DRC violations                0 (16,809 stock)      0 (16,807 stock)
   IR drop                       0.71% (4.95 mV)       0.71% (4.95 mV)
   power                         29.8 mW               29.8 mW
   cell area                     6,144.7 um2           6,184.8 um2
   utilization                   68.4%                 68.8%
   placed cells                  37,424                38,111
   mutants                       100%, control 70%     not run
   ============================  ====================  ====================

Rerun on the repaired layout
----------------------------

Port-route-8 was checked with ``--only logic,timing,layout,decks,gatesim`` and
an output folder of its own. The groups function (but gatesim) and project were
not run again, since the RTL and the bench are unchanged. Every check that ran
passed but gatesim, which fails as above, and the verdict is:

.. code-block:: text

   SIGNOFF FAIL rob_port (not signed off): 21 passed; failed: gatesim; not applicable:
   frozen, antenna; not run: lock, design, bench, coverage, mutants, rebuilt, levels,
   goals, faults, record

Some of the checks that ran:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  rtl          7 of 7 items passed, 1236 s
   PASS  electrical   13 of 13 items passed, 1526 s
   PASS  slack        42 of 42 items passed, 1535 s
   PASS  routing      6 of 6 items passed, 1544 s
   PASS  clocks       22 of 22 items passed, 2154 s
   FAIL  gatesim      0 of 24 items passed, 2359 s
   PASS  power        5 of 5 items passed, 2360 s
   PASS  ir           2 of 2 items passed, 2490 s
   PASS  drc          3 of 3 items passed, 2683 s

Not run on port-route-8: lock, design, bench, coverage, mutants, rebuilt,
levels, goals, faults and record. Both runs read builds made from a copy of the
tree with the floorplan of port-route-5, not a build of the committed tree.

Whole run on the committed flow
-------------------------------

The partition built by the committed flow from a clean build of commit 4753b5f
(port-route-9, same figures as port-route-8) was run whole, with
``signoff run signoff/rob_port.toml -j 4 --out build/signoff/rob_port``:

.. code-block:: text

   SIGNOFF FAIL rob_port (not signed off): 26 passed; failed: gatesim, record; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  gatesim      0 of 24 items passed, 2492 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
           kobellite_rob.sv:1088: Assertion failed in kobellite_rob_tb.dut.one_bank_per_channel
   PASS  slack        42 of 42 items passed, 543 s
   PASS  ir           2 of 2 items passed, 2305 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  mutants      2 of 2 items passed, 2816 s

Every other check passed, coverage and the bench included. The record check
fails because ``runs/signoff.csv`` has no row for the partition yet.

Gate-level runs and the recorded run
------------------------------------

The gate-level runs stopped at time 0 because the bench started with the
design's assertions armed while a random or all-ones start held their
synchronized resets high. The bench now holds the assertions off until the
power-up reset is released, and gatesim passed 24 of 24 items
(``--only gatesim``). The whole run was then repeated with ``--record``, which
wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record
   figures: synth_cells=30528 cell_area_um2=6184.8 power_mw=29.77 period_ns=0.833
   setup_slack_ns=0.026217 hold_slack_ns=0.007947

The record check is not applicable in the run that writes the file; later
runs compare their figures with it.
