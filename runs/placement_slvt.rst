SLVT in placement repair
========================

With setup repair in the placement stage, the top came out with 30.0% of its
cells in SLVT (top-place-3), over the 28% that the specification allows for the
whole design, and before the clock tree and hold repair add more. The repair
had swapped 43,000 cells to a lower threshold, most of them on paths that no
sizing can mend (below).

Fix: the placement repairs may use only RVT and LVT cells, so that SLVT stays
where synthesis put it (``flow/lib/place.tcl``). The slack report now also
keeps paths launched by the capturing clock apart from crossings.

.. table:: Before and after barring SLVT from repairs

   ============  =================  ==========  ===================  ==============  ==========
   run           level              SLVT        core WNS, own clock  worst crossing  area (um2)
   ============  =================  ==========  ===================  ==============  ==========
   port-place-3  ``rob_port``       7.2%        met                  -98.6 ps        6,112
   port-place-4  ``rob_port``       3.5%        +38.6 ps             -321.5 ps       6,153
   top-place-3   ``kobellite_rob``  30.0%       -382.3 ps            (not apart)     99,751
   top-place-4   ``kobellite_rob``  4.2%        -636.4 ps            -242.3 ps       100,050
   ============  =================  ==========  ===================  ==============  ==========

The partition meets ``core_clk`` (+38.6 ps) and ``lnk_clk`` (+224 ps) on
paths within one clock. All its failing ends are the first flops of
synchronizers, which its constraints still name ``*meta*`` while the RTL now
calls them ``first_stage``, so these crossings are timed as synchronous paths:

.. code-block:: text

   core_srst_n -> u_port_ring.u_core_counters.u_reset_sync.first_stage   core_clk -> ring_clk   -321.5 ps
   core_srst_n -> u_link_fifo.u_core_reset_sync.first_stage              core_clk -> lnk_clk    -258.9 ps
   u_port_ring.config_request -> u_port_ring.u_config_request_sync.first_stage   ring_clk -> core_clk   -98.8 ps

At the top the failing paths fall into groups that the floorplan and repair
cannot close:

.. table:: Worst paths of top-place-4

   ==============================================================  ==========  =====  ========
   path                                                            slack (ps)  gates  distance
   ==============================================================  ==========  =====  ========
   ``u_port1/scan_out`` to ``scan_out[11]``                        -636.4      0      486 um
   ``scan_in`` to ``u_port0/scan_in``                              -442.1      0      567 um
   bank macro ``rd_out`` to ``g_bank[*].u_bank.result_*``          -351.9      15     82 um
   ``g_port[*].u_input_queue.head_valid`` to bank ``op_check``     -334.9      17     233 um
   ``u_port7/read_slot`` to ``g_port[*].u_read_scheduler.head_*``  -256.9      10     521 um
   ``u_core_reset_pipe.stage`` to ``u_portN/core_srst_n``          -242.3      1      35 um
   ==============================================================  ==========  =====  ========

The scan paths cross the die from the south edge to the northern partitions
under a 250 ps budget in the functional mode. The bank result, the write
request and the read request paths are logic depth or distance of the RTL,
where the plan puts a register beside the banks and a pure wire stage. The
reset path is a crossing inside the partition that reaches the top through the
partition's timing view.

Once the constraints named the synchronizers as the RTL does, the partition met
every path (port-place-5: ``core_clk`` +39.6 ps, ``lnk_clk`` +103.2 ps, no
failing crossing). The top (top-place-5, 79,283 cells) still misses
``core_clk`` by 617.9 ps on the same groups of paths.

The cost of barring SLVT is 254 ps on the top's worst path and twice its TNS,
on paths that need RTL or constraint changes in any case. The choice is to be
revisited once those land.

Not checked: hold, the clock tree and routing. The partition's views were
written from the placed partition with ideal clocks.
