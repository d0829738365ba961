Two write registers a port
==========================

Each port now has two pool write registers beside the banks on a credit of
two, which restores one write a cycle. Each register forms its own check
bits.

In top-place-9 the queue's lane orders also held one-hot selects and the pool
lane was read through a one-hot pointer. Both made the selects fan out across
the whole queue or lane, and the worst paths grew:

.. code-block:: text

   g_port[*].u_channel.lane_read -> u_channel.pool_blocked                     -434.6 ps  548 ps in buffers
   g_port[*].u_input_queue.u_bypass_order.head_data -> u_channel.held_header   -431.6 ps  616 ps in buffers

Both were taken back in top-place-10, which keeps the two write registers.

.. table:: Before and after

   ============  =======  =============  ==============  ============  ===========
   run           cells    core WNS (ps)  core TNS (ps)   failing ends  link stalls
   ============  =======  =============  ==============  ============  ===========
   top-place-6   92,145   -560.0         -289,304        2,766         99
   top-place-9   96,477   -434.6         -231,938        1,750         59
   top-place-10  98,373   -213.0         -64,019         1,174         59
   ============  =======  =============  ==============  ============  ===========

The link stalls are the workload run's ``link_stall_cycles``. All twelve bench
runs pass on the RTL of top-place-10. The worst paths left are the write
registers far from the bank stages, the bypass head into the channel's output
register, and the read schedulers' grants reaching the write registers:

.. code-block:: text

   g_port[*].g_write[*].held_data -> g_bank[*].u_arbiter.stage_check      -213.0 ps  11 gates  381 um
   g_port[*].u_input_queue.u_bypass_order.head_data -> u_channel.rel_sideband  -193.4 ps   8 gates
   g_port[*].u_read_scheduler.head_valid -> g_port[*].write_done          -149.5 ps  10 gates  553 um

Not run: clock tree, routing, sign-off and the equivalence proof of the new
netlist. The hold figure of ring_clk (-4.7 ps) is before hold repair.
