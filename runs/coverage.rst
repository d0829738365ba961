Coverage of the RTL by the testbench
====================================

The sign-off coverage check runs all twelve testbench runs and counts the
lines and branches of the RTL that they reach, with every instance of a module
counted as one. Both levels must reach 90% of lines and of branches. The
partition is measured through ``u_port0`` of the top's testbench, so its
figures come from what port 0 sees.

Both levels met the bar before the testbench changes of this record, and no
exclusion was needed, so ``signoff/`` has none. At the top one branch was not
reached:

.. code-block:: text

   rtl/rob_free_list.sv:128  rob_free_list  cond_then
   shared_grant = upper != 8'd0 ? upper & (~upper + 8'd1) : candidates & (~candidates + 8'd1);

It is the round-robin turn of the shared-slot grant to a port numbered above
the port that took the last shared slot. Only port 0 had ever taken a shared
slot. Four runs now hold many messages on several ports at once and reach the
branch (16 to 27 times each): ``pool_race``, which races an early arrival
against its filler on all eight ports behind held runs of up to 12 messages,
``credit_stall``, ``drain`` and ``resync``.

.. table:: Before and after

   =================  ===========  ==================  ==================
   level              testbench    lines               branches
   =================  ===========  ==================  ==================
   ``kobellite_rob``  before       100% (1239/1239)    99.79% (485/486)
   ``kobellite_rob``  after        100% (1251/1251)    100% (495/495)
   ``rob_port``       before       100% (586/586)      100% (265/265)
   ``rob_port``       after        100% (586/586)      100% (265/265)
   =================  ===========  ==================  ==================

The "before" figures are on the RTL of commit 506ff09. The "after" figures
are on a working copy of the top's RTL that was being changed at the same
time (input queues, bank arbiter, read scheduler and channel merge), which is
why the number of counted lines and branches at the top moved. In the same
runs the bench check passed at both levels, with 24.7 s of simulation for the
twelve runs at the top and 22.7 s at the partition, against the limit of
40 s.

The commands were:

.. code-block:: text

   signoff run signoff/kobellite_rob.toml --only design,bench,coverage --out build/covmut/top_dbc3 -j 3
   signoff run signoff/rob_port.toml --only design,bench,coverage --out build/covmut/port_dbc3 -j 3

Not measured: toggle coverage, which the check asks only of emitted Verilog,
and the unit benches in ``tests/unit``, which are not benches of the sign-off
configuration.
