Top routes 16 and 17: timing of the repaired RTL
===============================================

Run top-route-16 laid out the RTL of commit c7ccd61, which carries the repairs
to the gap timer, the shared slots, the link FIFO's resets, the pool order and
the early drain reads (``runs/verification_repairs.rst``), with the committed
flow and the partition of the same commit. The partition closed (core
+16.3 ps, link +64.4 ps, hold +6.4 ps), but the top missed setup on
``core_clk`` by 96.7 ps at 396 endpoints, where the RTL before had met with
+27.4 ps (top-route-15).

The failing endpoints fell into three groups of new logic, each named by its
start and end registers:

.. table:: Worst setup slack by group at the final stage, SS, ps

   ==================================================================  ==============  ==============
   path group                                                          top-route-16    top-route-17
   ==================================================================  ==============  ==============
   pool lane head register to the lane's clock-gate enables            -96.7           met
   write request of a port to the bank arbiters' write stages          -66.3           met
   read scheduler's slot lookup to its written and has-data flags      -64.6           met
   count of pool beats ahead to ``pool_ahead`` and ``head_ahead``      -62.9           met
   deferred count to the input queue's bypass head                     -55.5           met
   arbiter's stage front to the bank's check bits                      -46.8           met
   free list's available slots and last gifts to the slot it gives     -38.6           met
   whole ``core_clk``                                                  -96.7 (396)     +25.6 (0)
   ==================================================================  ==============  ==============

The lane path was the channel's new check of a new pool head: the input
queue's unregistered stream compare reached the lane's pop, and through it
the enables of the lane's clock gates, launched from a register on a gated
clock about 260 ps late. The queue now keeps one flag per entry for an
in-order message and registers their OR, which a new pool head waits on
(commit c4d5db7). The write requests of each port are registered for the next
write register, for both outcomes of the pop, and the read scheduler holds
the next head's slot and the early-read beat check in registers (commit
dea3d9d). The free list ranks its shared gifts from registers only, with
counts as thermometer codes (commit 4253e12). Each change keeps the
behaviour at the module's ports, and each new register has an assertion that
ties it to the value it replaces.

Run top-route-17 (commit acced00) then met in the flow at every stage:

.. code-block:: text

   placed  core_clk internal worst=44.1 wns=0.0 tns=0.0 failing=0 hold=24.1
   clock   core_clk internal worst=9.7 wns=0.0 tns=0.0 failing=0 hold=3.7
   final   core_clk internal worst=25.6 wns=0.0 tns=0.0 failing=0 hold=4.6
   final   ring_clk internal worst=738.8 wns=0.0 tns=0.0 failing=0 hold=5.3

The top synthesizes to 105,623 cells (104,659 before the repairs), under the
ceiling of 108,000. The input queue's deferred-order head path to its bypass
head register stays the closest of the groups above (+11.2 ps at the clock
stage in a trial), with its fan-out of about 133 load selects.
