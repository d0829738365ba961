Top-level wire stages
=====================

The top missed ``core_clk`` by 560 ps at placement (top-place-6). Every worst
path crossed a large part of the die with logic on the way, where the plan
puts a register at each end of the wire.

.. code-block:: text

   u_port0/read_slot -> g_port[0].u_read_scheduler.head_written     -560.0 ps  15 gates  577 um
   u_port0/beat_data -> g_port[*].u_input_queue.g_entry[*].word      -384.7 ps   5 gates  417 um
   g_port[*].u_input_queue.write_valid -> itself                     -336.9 ps  13 gates
   u_free_list.take -> u_free_list.free_slots                        -311.8 ps  14 gates  649 um

The drain requests and the beat bus now pass two plain registers each, one
beside the partition and one beside the unit that takes them. Each bank has a
write stage that feeds its input registers (``g_bank[*].u_bank.op_*``)
without logic, and the macro's read data is registered before the SEC-DED
decode. The input queue forms the check bits, and its read multiplexers are
and-or trees on decoded selects, so no index can read past the ten entries.

.. table:: Before and after

   ============  =======  =============  ==============  ============
   run           cells    core WNS (ps)  core TNS (ps)   failing ends
   ============  =======  =============  ==============  ============
   top-place-6   92,145   -560.0         -289,304        2,766
   top-place-7   94,021   -424.9         -172,401        1,689
   ============  =======  =============  ==============  ============

The read schedulers then stood beside the free list in the north corner, up
to 460 um from their banks, because each of them read the 256-bit written and
has-data vectors. Handshakes that still closed in one cycle across the die
came out worst:

.. code-block:: text

   g_port[6].u_channel.u_lane.head_data -> itself           -424.9 ps  13 gates  495 ps in buffers
   g_port[7].u_input_queue.u_write_order.head_data -> write_check  -398.5 ps
   g_port[6].u_input_queue.u_write_order.head_data -> write_bank   -397.5 ps  21 gates  493 um
