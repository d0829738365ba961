Whole sign-off runs of both levels on the routed layouts
=======================================================

Both runs read the layouts of the committed flow of commit 3302883 (runs
port-route-10 and top-route-11), on the RTL of commit 7f9b47f. The partition
was run first, with its build root given by ``-D build=...`` (a folder whose
partition stages have the same hashes, and whose ``final.def`` and
``final.gds`` are byte for byte those of the default build), and its report
was then copied to ``build/signoff/rob_port``, where the top's ``levels``
check looks for it. The top was run in the default build:

.. code-block:: text

   signoff run -j 4 signoff/rob_port.toml -D build=... --record --out ...
   signoff run -j 4 signoff/kobellite_rob.toml --record

Both were started with ``--record``, which writes their figures to
``runs/signoff.csv``.

Partition
---------

.. code-block:: text

   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_link_stall_cycles=11 synth_cells=30528 die_area_um2=9741.8 core_area_um2=9741.8
   cell_area_um2=6184.8 wire_length_um=2.4584e+05 power_mw=29.771 period_ns=0.833
   setup_slack_ns=0.026605 hold_slack_ns=0.007938 timed_endpoints=38330 exceptions=50
   excepted_endpoints=1292 max_delays_ns=0.75

The run took 45 minutes.

Top
---

The top's run took over two and a half hours with four jobs on a machine
shared with the flat timing runs; design-rule checking of its 309 windows took
most of it. The lines that it printed by the time of this record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  design       14 of 14 items passed, 124 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        24 of 24 items passed, 174 s
   PASS  placement    4 of 4 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  rtl          7 of 7 items passed, 2038 s
   PASS  lvs          7 of 7 items passed, 2049 s
   PASS  gatesim      24 of 24 items passed, 3164 s
   PASS  power        12 of 12 items passed, 6317 s
   PASS  mutants      2 of 2 items passed, 7224 s
   PASS  crossings    7 of 7 items passed, 7358 s
   PASS  grid         7 of 7 items passed, 8548 s
   PASS  drc          3 of 3 items passed, 8968 s
   FAIL  electrical   6 of 13 items passed, 9525 s
   FAIL  parasitics   0 of 3 items passed, 9533 s
   PASS  slack        42 of 42 items passed, 9545 s
   PASS  corners      11 of 11 items passed, 9546 s

Failing items:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 9525 s
           fail slew/func/SS: 6 pins over; worst u_port0/test_mode 0.5862 ns (at most 0.32), u_port1/test_mode 0.5777 ns (at most 0.32)
           fail slew/func/TT: 6 pins over; worst u_port0/test_mode 0.5395 ns (at most 0.32), u_port1/test_mode 0.5306 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst u_port0/test_mode 0.5153 ns (at most 0.32), u_port1/test_mode 0.5063 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst u_port0/test_mode 0.5862 ns (at most 0.32), u_port1/test_mode 0.5777 ns (at most 0.32)
           fail slew/shift/TT: 6 pins over; worst u_port0/test_mode 0.5395 ns (at most 0.32), u_port1/test_mode 0.5306 ns (at most 0.32)
           fail slew/shift/FF: 5 pins over; worst u_port0/test_mode 0.5153 ns (at most 0.32), u_port1/test_mode 0.5063 ns (at most 0.32)
           fail port_buffers: 1078 ports meet logic with no buffer or pad between: lnk0_credit, lnk0_rst_n, lnk0_rx_data[0], lnk0_rx_data[100], lnk0_rx_data[101] and 1073 more
   FAIL  parasitics   0 of 3 items passed, 9533 s
           fail SS: 1064 of 135393 loaded nets have no or partial parasitics (unrouted or open?): lnk0_clk, lnk0_credit, lnk0_rst_n, lnk0_rx_data[0], lnk0_rx_data[100] and 1059 more
           fail TT: 1064 of 135393 loaded nets have no or partial parasitics (unrouted or open?): lnk0_clk, lnk0_credit, lnk0_rst_n, lnk0_rx_data[0], lnk0_rx_data[100] and 1059 more
           fail FF: 1064 of 135393 loaded nets have no or partial parasitics (unrouted or open?): lnk0_clk, lnk0_credit, lnk0_rst_n, lnk0_rx_data[0], lnk0_rx_data[100] and 1059 more

Both failures come from one choice of the top's route settings: every port net
that reaches only partition pins is held out of port buffering, because a
buffer at the top could only stand east of its partition and its wire crossed
the partition twice (runs/top_route_1.rst). The link ports lie on their
partitions' pins at the west edge, so they have no wire to extract and no
buffer that the run, which reads each partition by its timing view, can see;
``test_mode`` and the partitions' scan ports are held out with them, and
``test_mode`` then reaches the eight partitions with 0.586 ns of slew against
0.32 ns. Each is listed in ``signoff/pending``. A buffer for ``test_mode``, and
a decision on how the link ports are buffered at the top, are the next work.


Flat timing
-----------

``make targets-flat-func`` read both levels' final netlists and the
parasitics of the two sign-off runs (each partition instance's by its path),
the top's functional constraints and, for each instance, the crossing bounds
of the partition's functional constraints. It found setup met at both corners
(worst 26.6 ps at SS, inside ``u_port7``'s stream table), and hold missed on
scan inputs:

.. code-block:: text

   FAIL func SS hold      -82.8 ps  core_clk -> core_clk  g_port[7].read_near_word[13]$_DFF_P_/SI
   FAIL func FF hold      -46.6 ps  core_clk -> core_clk  g_port[7].read_near_word[13]$_DFF_P_/SI
   FAIL func FF hold       -1.4 ps  lnk0_clk -> lnk0_clk  u_port0/u_link_fifo.g_entry[22].word[3]$_DFF_P_/SI
   (the same -1.4 ps in u_port1 to u_port6)
   FAIL flat func: 9 of 42 worst paths with negative slack, paths in build/targets/flat_func.rpt

The worst is a top-level chain link from ``g_bank[0].u_arbiter.g_stage[1]``'s
stage register, behind the stage's clock gate, to a drain register of port 7,
whose clock arrives 124 ps later. The layout tool's own timing after the route
read hold at +4.9 ps in the functional mode, on its own extraction. Why the two
differ on this path was not found in this session; one possible cause, not
checked, is that the two tools treat the hold check of a scan input under
``scan_en`` held low differently. The misses inside the partitions (-1.4 ps at FF) are the
partition's shift paths read flat, 9.3 ps worse than its own sign-off run
found them (+7.9 ps).

``make targets-flat-shift`` found setup met and hold missed on scan inputs:

.. code-block:: text

   FAIL shift SS hold      -79.2 ps  core_clk -> core_clk  g_port[6].beat_edge_word[113]$_DFF_P_/SI
   FAIL shift SS hold      -38.9 ps  ring_clk -> ring_clk  u_port6/u_port_ring.u_core_counters.u_acknowledge_sync.first_stage$_DFF_P_/SI
   FAIL shift FF hold      -47.7 ps  core_clk -> core_clk  g_port[6].beat_edge_word[113]$_DFF_P_/SI
   FAIL shift FF hold      -26.1 ps  ring_clk -> ring_clk  u_port6/u_port_ring.u_core_counters.u_acknowledge_sync.first_stage$_DFF_P_/SI
   FAIL flat shift: 4 of 42 worst paths with negative slack, paths in build/targets/flat_shift.rpt

The top's own sign-off timing, which reads each partition by its timing view,
does not show these misses (its worst hold at SS in the functional mode is
+18.4 ps, between scan neighbours among the beat registers). One cause that
fits, not yet checked, is the load of the partitions' clock pins: flat, the
top's clock leaves drive each partition's own clock network, which the views
give as a pin capacitance alone.

Flat clock trees
----------------

``make targets-clocks`` measured the trees flat over both levels from the same
runs:

.. code-block:: text

   PASS clock SS core_clk: insertion 390.1 ps (limit 640), skew 118.1 ps with the schedule, 118.1 ps outside it (limit 120), 70442 sinks
   FAIL offset SS core_clk g_bank[*].u_bank.u_*.u_macro/clk: -28.6 ps measured, -60 ps scheduled (within 25 ps, and 100 ps of balanced arrival), 15 sinks
   PASS clock FF core_clk: insertion 223.9 ps (limit 640), skew 81.1 ps with the schedule, 79.9 ps outside it (limit 120), 70442 sinks
   FAIL offset FF core_clk g_bank[*].u_bank.u_*.u_macro/clk: -18.2 ps measured, -60 ps scheduled (within 25 ps, and 100 ps of balanced arrival), 15 sinks
   PASS clock SS lnk7_clk: insertion 223.8 ps (limit 380), skew 16.3 ps with the schedule, 16.3 ps outside it (limit 60), 4781 sinks
   (lnk0_clk to lnk6_clk: 197.1 ps and 36.5 ps at SS)

The pool macros' clocks no longer take the 60 ps of the skew schedule on the
one-column floorplan; the offset is listed as open (``clock_offsets``).
