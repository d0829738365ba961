Crossing assertions on the held registers
=========================================

The qualified crossings of both levels, and the 750 ps bounds that the
constraints give them, rest on registers that stay still while the other
domain samples them. Six concurrent assertions now check that rule in every
bench run. They were first bound into the RTL modules from a bench file, but
the sign-off design check rejects a bench that reaches inside the design
(item ``bench/inside``), so they stand in the RTL modules beside their
registers. Each is written in the clock of the register it checks and is
disabled while that domain's synchronized reset is low, as the RTL's other
assertions are.

For the counter snapshots and the top's status holds the ring sends the
request and the register's own domain answers it. The hold then runs from the
load, when the answer is sent, until the ring's next request move is seen.

.. table:: Held registers and their assertions

   ========================  ===============  ==================  ===================================  ===========================
   register                  module           clock, reset        must not change while                assertion
   ========================  ===============  ==================  ===================================  ===========================
   ``snapshot``              ring counters    own ``clk``,        ``acknowledge`` is high              ``snapshot_stable``
                             (link and core)  ``srst_n``
   ``config_hold``           port ring        ``ring_clk``,       ``config_request`` is high and       ``config_hold_stable``
                                              ``ring_srst_n``     ``config_acknowledge_ring`` low
   ``config_data``           top ring         ``ring_clk``,       ``config_request`` differs from      ``config_data_stable``
                                              ``ring_srst_n``     ``config_ack_ring``
   ``corrected_hold``        top ring         ``core_clk``,       ``status_request_core`` equals       ``corrected_hold_stable``
                                              ``core_srst_n``     ``status_ack``
   ``uncorrectable_hold``    top ring         ``core_clk``,       the same                             ``uncorrectable_hold_stable``
                                              ``core_srst_n``
   ``free_hold``             top ring         ``core_clk``,       the same                             ``free_hold_stable``
                                              ``core_srst_n``
   ========================  ===============  ==================  ===================================  ===========================

Broken copies
-------------

Each register was broken in a scratch copy of the RTL of commit b934261, and
all 13 runs of the bench were made in the four-state simulator and in the
sign-off bench check (Verilator). Both simulators failed the same runs on the
broken register's assertion, and none of the other five fired. Mutant 92 of the partition, the link counters' snapshot condition
stuck at 1, was reproduced by loading the snapshot in every link cycle in the
three-counter instance only.

.. table:: Runs failed by each broken copy (of 13)

   ====================================================  ==============================================
   broken copy                                           failed runs
   ====================================================  ==============================================
   link ``snapshot`` loaded every cycle (mutant 92)      all 13
   core ``snapshot`` loaded every cycle                  errors, exhaustion, resync, expiry_full_rate
   ``config_hold`` loaded every cycle                    errors, reset_ring, credit_stall, resync,
                                                         expiry_full_rate
   ``config_data`` loaded every cycle                    none
   ``config_data`` loaded one cycle after its toggle     errors, reset_ring
   ``corrected_hold`` loaded every cycle                 errors
   ``uncorrectable_hold`` loaded every cycle             errors
   ``free_hold`` loaded every cycle                      all 13
   ====================================================  ==============================================

The first messages in the sign-off bench check's logs, from the first version bound from a bench file:

.. code-block:: text

   [340000] %Error: rob_crossing_assertions.sv:14: Assertion failed in kobellite_rob_tb.dut.u_port7.u_port_ring.u_link_counters.u_crossing_checks.snapshot_stable: snapshot changed while its acknowledge was raised
   [380000] %Error: rob_crossing_assertions.sv:14: Assertion failed in kobellite_rob_tb.dut.u_port0.u_port_ring.u_core_counters.u_crossing_checks.snapshot_stable: snapshot changed while its acknowledge was raised
   [1773000] %Error: rob_crossing_assertions.sv:28: Assertion failed in kobellite_rob_tb.dut.u_port1.u_port_ring.u_crossing_checks.config_hold_stable: config_hold changed between its request and the returned acknowledge
   [557000] %Error: rob_crossing_assertions.sv:50: Assertion failed in kobellite_rob_tb.dut.u_ring.u_crossing_checks.config_data_stable: config_data changed between its request toggle and the returned acknowledge
   [806000] %Error: rob_crossing_assertions.sv:57: Assertion failed in kobellite_rob_tb.dut.u_ring.u_crossing_checks.corrected_hold_stable: corrected_hold changed before the ring took it
   [1254000] %Error: rob_crossing_assertions.sv:61: Assertion failed in kobellite_rob_tb.dut.u_ring.u_crossing_checks.uncorrectable_hold_stable: uncorrectable_hold changed before the ring took it
   [347000] %Error: rob_crossing_assertions.sv:65: Assertion failed in kobellite_rob_tb.dut.u_ring.u_crossing_checks.free_hold_stable: free_hold changed before the ring took it

With the assertions in the ring modules (commit 7a420a9) and the snapshot
loaded in every cycle, the ``reset_ring`` run fired ``snapshot_stable`` 1,755
times in the four-state simulator and exited 1. With the first, bound
version, mutant 92 made the ``workload`` run fire it 2,622 times in
the four-state simulator, in the link counters of all eight ports, from
340 ns on. The bench's own checks still passed that run, including the reads
of ``RX_MESSAGES`` under traffic, so the assertion is what catches it.

Loading ``config_data`` every cycle is not seen, because the bench writes
``ECC_INJECT`` only while no toggle is in flight, and the hold then reloads the
value that it already has. The second ``config_data`` copy, loaded one ring
cycle after its toggle, shows that the assertion fires. It also failed the
``errors`` run on its own checks.

Unchanged RTL
-------------

With the unchanged RTL of commit b934261 and the assertions, the sign-off
bench check passed 13 of 13 runs at both levels (18 of 18 items for the
partition, 25 of 25 for the top), and none of the six fired in the 13 runs
of the four-state simulator. The runs on the RTL of later commits are
recorded with those commits.

Open
----

- The sign-off mutant check simulates a flat partition without assertions,
  so mutant 92 still survives there. It is caught only by these bench runs.
- The gate-level runs have flat netlists without assertions, so the
  assertions run on the RTL alone.
- The snapshot's hold through its own domain's reset, which the RTL keeps by
  leaving the acknowledge without a reset, is not checked, since the
  assertion is off in that reset.
- The link FIFO words, also qualified, are not covered here. All runs used
  seed 1.
