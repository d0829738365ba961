Partition routing
=================

The partition is routed by ``make route-port`` and finished by ``make
final-port``, ``gds-port`` and ``views-port`` (``flow/lib/route.tcl``,
``flow/lib/final.tcl``, ``flow/lib/gds.py`` and ``flow/lib/abstract.tcl``, with
the settings of ``flow/rob_port/route.tcl``). Global routing keeps a quarter
of every layer's tracks in reserve. Setup and hold are repaired at SS and FF
together on the global routes, hold with 5 ps in hand, and the repaired nets
are routed again incrementally. From port-route-6 on, the repairs also see the
shift mode. The technology LEF has no antenna rules, so the
antenna check finds nothing and no diode is added. Detailed routing runs on M2
to M5. All runs used four threads on the netlist of port-clock-3's RTL, whose
floorplan gives an outline of 125.28 x 77.76 um.

Off-track pins of the north pointer macro
-----------------------------------------

On the committed floorplan (port-route-1) global routing passed, with 484 gcell
edges over the reserve and none over the tracks, but detailed routing stopped
after five rounds with 1,636 violations:

.. code-block:: text

   [WARNING DRT-9910] 1636 violations are left after 5 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
   u_pointer_store.u_high.u_macro): ...

Of the 1,541 markers in the last report, 1,452 lie in the 4 um west of
``u_pointer_store.u_high.u_macro``, most of them ``RightWayOnGridOnly``, end of
line and spacing markers on M4, V4 and M5. The macro's pins are 0.024 um squares
on M4 at a pitch of 0.096 um, reached from the west only. The M4 tracks run
every 0.048 um from 0.012 um, so a pin is on a track only where the macro's
origin is a multiple of 0.048 um. The north macro stands at y = 49.76 um
(77.76 less its 28 um height), 0.032 um off the grid, and the router cannot
reach its pins on the tracks. The south macro at y = 0 routed clean. The router
cannot be given a second track pattern over the north macro's pins alone,
because the partition's edge pins in the same rows would then be off their
tracks.

Macro and pin placement
-----------------------

Four floorplans were then tried in a copy of the tree, with all other scripts
unchanged. The change stays in the floorplan, which this record does not
commit (below).

.. table:: Floorplan trials

   =============  ==========================================  ==============  =================
   run            pointer macros and pins                     global route    detailed route
   =============  ==========================================  ==============  =================
   port-route-1   north and south edges at x = 72.68 um,      484 edges over  1,636 violations
                  north one 0.032 um off the tracks           the reserve     (does not close)
   port-route-2   as port-route-1, north one on the tracks    overflow,       not run
                  (y = 49.728 um)                             GRT-0116
   port-route-3   as port-route-2, south one 24.36 um east    1,073 edges     2,922 violations
                                                                              and rising, stopped
   port-route-4   both at the north edge on the tracks,       216 edges       7 violations,
                  12 um west and east of x = 72.68 um                         stopped after 16 min
   port-route-5   as port-route-4, north and south pins       250 edges       0 violations
                  kept clear of the M5 supply pairs
   =============  ==========================================  ==============  =================

Port-route-2 shows the other limit of the committed floorplan. With the two
macros one above the other, the gap between them is the only way east for the
128-bit beat bus from the link FIFO to the east edge:

.. code-block:: text

   [WARNING GRT-1285] 842 nets must cross the edge of the area from (0.0, 0.0) to
   (79.2, 77.8) um, but at these settings the router counts 565 tracks across it

Port-route-1 had passed the same cut narrowly, so a shift of 0.032 um in one
macro was enough to change the placement into one that overflows. With both
macros side by side at the north edge (port-route-4) the bus passes below them
over 49.7 um instead of 21.7 um, and detailed routing fell to 7 violations.
Those 7 were all at north and south pins that place_pins had put under the M5
supply pairs, which it cannot see because the grid is built after it. Such a
pin can only be left on M4 along the die edge. Port-route-5 keeps the pins
0.06 um clear of every pair and routed clean. A first try of it that measured
the keep-out from the strap centre instead of its edge left 11 violations.

Shift mode and the scan enable
------------------------------

A partial sign-off run on port-route-5 found two faults that the flow could not
see, because it repaired in the functional mode alone. Hold failed in the shift
mode at SS from every ``scan_in`` port to the first flop of its chain (worst
-50.6 ps, ``scan_in[0]`` to ``u_link_fifo.head_data[48]``), since the ports are
false paths in the functional mode. Slew failed at 18 pins of the ``scan_en``
net at SS in both modes (347 ps against 320 ps), because both modes hold
``scan_en`` by case analysis and design repair passes such a net by.

Port-route-6 loads the shift constraints as a second mode with a scene at SS
and at FF, so that the repairs on global routes see both modes, and lifts the
case analysis of ``scan_en`` while the design is repaired, with 10% of each
slew limit in hand. Repair then found 11 slew and 4 capacitance violations on
the ``scan_en`` tree (10 buffers) and a shift hold miss of -61.7 ps, which it
closed. Detailed routing ended with no violations after 8.4 minutes, and the
functional figures after extraction were +22.6 ps on ``core_clk``, +90.6 ps on
``lnk_clk`` and +5.4 ps of hold.

Port buffers
------------

The sign-off run on port-route-6 failed one further item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1796 s
           fail port_buffers: 41 ports meet logic with no buffer or pad between: beat_hold,
           channel_held, lnk_rst_n, lnk_rx_sop, pool_done and 36 more

No stage had buffered the ports. Port-route-7 adds a buffer at every port that
switches before global routing (53 inputs, 221 outputs) and legalizes them.
Its detailed route also ended with no violations.

.. table:: Port-route-7, func mode (SS setup, FF and SS hold)

   ==================  ============  ============  ============  ============
   figure              clock stage   global route  global route  final,
                                     as built      repaired      extracted
   ==================  ============  ============  ============  ============
   ``core_clk`` setup  +22.6 ps      -137.5 ps     +6.3 ps       +17.1 ps
   ``lnk_clk`` setup   +62.8 ps      +43.4 ps      +70.3 ps      +85.3 ps
   worst hold          +6.4 ps       -3.3 ps       +6.9 ps       +6.8 ps
   hold cells          2.94%                       3.58%         3.58%
   ==================  ============  ============  ============  ============

The final figures come from the flow's own extraction of ``final.def``, with
one set of rules for both corners. Utilization is 68.4% after the repairs on
global routes, the detailed route has no violations and the antenna check has
none. Cells in SLVT are 0.4%. Run times with four threads, on a machine shared
with other runs: placement 80 s, clock tree 119 s, route 388 s (detailed route
160 s), final stage 39 s, each view 41 to 48 s and the GDS 44 s.

Repair on the extracted routes
------------------------------

The sign-off run on port-route-7 then failed one hold check in the shift mode:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 1599 s
           fail hold/shift/SS: -0.004003 ns (at least 0), scan_in[1] to
           u_stream_table.entries[43][25]$_SDFFE_PP0P_/SI; 1 of 18928 endpoints miss

The global routes had given that path more than the 5 ps margin, so the
estimate was about 9 ps kind to it. Port-route-8 adds a repair on the
extracted routes after detailed routing, through the hook
``tools/hooks/route_repair.tcl``, because only the layout tool's own command
repairs, routes and extracts again in one step. Its one round read -3.4 ps on
the same endpoint, repaired hold in both modes with the 5 ps margin (687
buffers) and kept setup:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 17.092, total 0.000, hold slack -3.411, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 17.091, total 0.000, hold slack 7.969, pins at or over limits 0.

The route ends with no violations. After the flow's own extraction the
functional figures are +17.1 ps on ``core_clk``, +85.3 ps on ``lnk_clk`` and
+8.0 ps of hold, with hold cells at 4.20% of the cell area and utilization at
69%. The route stage took 381 s.

Not committed and not checked
-----------------------------

The floorplan of port-route-5 to port-route-8 is not in
``flow/rob_port/floorplan.tcl``, so ``make route-port`` on the committed tree
still stops where port-route-1 did. The placed design of port-route-5 passes
``scripts/check_floorplan.tcl``. The clock
stage's hold margin of 5 ps raised its hold buffers from 809 to 2,796 on the
committed floorplan (3,408 with a margin of 10 ps). Hold in the shift mode and the skew at the pointer macros' clock pins
are not judged by these figures.
