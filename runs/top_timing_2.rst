Registered handshakes across the top
====================================

After top-place-7 the worst paths were handshakes that went out and back
across the die in one cycle. The following were changed:

- The free list looks the slot flags up for each read scheduler, so a scheduler
  exchanges ten wires with it in place of 512.
- A freed pool-lane entry reaches its read scheduler through a register, and
  the lane is seven beats deep to keep one beat per cycle over the longer
  credit loop.
- The channel registers the check of the bypass lane for the pool head.
- The pool write register of each port stands beside the banks and returns a
  registered done pulse to its queue.
- The bypass stage of the queue was removed, so the channel reads the bypass
  head directly, one cycle earlier.

.. table:: Before and after

   ============  =======  =============  ==============  ============
   run           cells    core WNS (ps)  core TNS (ps)   failing ends
   ============  =======  =============  ==============  ============
   top-place-7   94,021   -424.9         -172,401        1,689
   top-place-8   94,743   -273.5         -113,144        1,356
   ============  =======  =============  ==============  ============

With one write register a port, a port wrote one beat every two cycles. In
the bench the queues filled behind pool beats, the workload stalled its links
for 1,472 cycles, and the ``latency`` and ``resync`` runs failed, so this
netlist was not kept.

.. code-block:: text

   g_port[*].u_input_queue.u_bypass_order.head_data -> u_channel.rel_sideband  -273.5 ps  9 gates
   g_port[*].beat_near_valid -> g_port[*].u_channel.u_lane.head_data           -249.7 ps
   g_port[*].write_held_data -> g_bank[*].u_arbiter.stage_check                -221.6 ps  348 um
