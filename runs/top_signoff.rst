Top level toward sign-off
=========================

The top was taken from synthesis through its clock tree and into routing in a
copy of the tree, on the top RTL of the working tree at 16:15, with the views and
GDS of the routed partition port-route-5 and the flow's clock stage for the top
(``flow/kobellite_rob/clock.tcl``). It was meant as a first pass that routes
despite the known setup miss. It did not reach detailed routing's end, so no
final database, GDS or sign-off run of the top exists, and
``signoff/kobellite_rob.toml`` was not run.

Stages reached
--------------

.. table:: Top figures by stage (func mode, ``core_clk``)

   ===============  ===============  ==============  ============  ==============================
   stage            setup WNS        hold WNS        hold cells    notes
   ===============  ===============  ==============  ============  ==============================
   synthesis        met by estimate                                101,127 cells, 37,519 registers
   placement        -115.8 ps        +22.9 ps                      1,340 failing ends, 513 s
   clock tree       -160.6 ps        -46.9 ps        8.56%         636 s
   global route     -484.8 ps        -169.3 ps                     113,311 gcell edges over the
                                                                   reserve, none short of tracks
   after repair     -624.1 ps        -11.2 ps        17.17%        first try, 80.9% utilization
   ===============  ===============  ==============  ============  ==============================

The outline is 222.05 x 665.28 um with partitions of 125.28 x 77.76 um. The
tree builder reported a ``core_clk`` insertion of 293.2 to 583.7 ps, a skew of
290.5 ps, at the clock stage.

Detailed routing
----------------

The first try repaired hold on the global routes, which added 39,723 hold
buffers, most of them at the scan inputs of flops whose chain neighbour sits on
another branch of the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 19792 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -171.625 | -521542.469 | g_port\[0\].u_channel.u_lane.g_entry\[0\].word\[120\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 39723 hold buffers.

Design repair had also added 36,870 buffers on nets into or over the
partitions (RSZ-9972), although no limit asks for them. The first detailed pass
then left 766,759 violations and the next 939,295, most of them shorts and
spacing on M5 to M7 in the pool region east of the partitions. The run was
stopped after 57 minutes.

A second try left hold as the clock stage leaves it and limited detailed
routing to three passes (``flow/kobellite_rob/route.tcl``). Its design repair
added 28,634 buffers and setup repair reached -417.7 ps on the global routes.
It was stopped in the first detailed pass, for lack of time.

Open
----

The top needs its hold at the clock stage closed before it can route: chains
stitched by location cross the tree's branches, whose skew is 290 ps. Port
buffers were in neither try, and the repairs in the shift mode only in the
second. No DRC, LVS, IR drop or timing sign-off of the
top was run.
