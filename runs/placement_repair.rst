Setup repair at placement
=========================

The first placements ran global placement, design repair and detailed
placement only. Both levels missed ``core_clk`` by far more than the 42 ps
(5% of the period) that placement aims at.

.. table:: Before and after setup repair (SS, 5% derate, ideal clocks)

   ============  =================  ==============  ==================  ==========
   run           level              core WNS (ps)   core TNS (ps)       area (um2)
   ============  =================  ==============  ==================  ==========
   port-place-1  ``rob_port``       -108.3          -101,261            5,929
   port-place-2  ``rob_port``       -20.6           -17,846             5,955
   top-place-1   ``kobellite_rob``  -757.3          -1,041,879          96,112
   top-place-2   ``kobellite_rob``  -419.1          -130,513            95,532
   ============  =================  ==============  ==================  ==========

In the partition the worst ends were the stream table's registers, reached
from the drain engine's ``count`` through 26 to 31 gates:

.. code-block:: text

   u_drain_engine.count -> u_stream_table.ticket[*]     -108.3 ps   29 gates   703 ps of logic
   u_drain_engine.count -> u_stream_table.timer[*]      -107.7 ps   26 gates   673 ps of logic
   u_drain_engine.count -> u_stream_table.expected[*]    -90.2 ps   31 gates   708 ps of logic

At the top most long wires were still driven by the small cells of synthesis,
and design repair had only fixed their slew: a 550 um scan wire from
``u_port0`` to the south edge took 291 ps.

Diagnosis. Design repair buffers for slew and capacitance, not for time, so
placed timing showed the unrepaired netlist and hid which paths the RTL has to
change. Fix: the placement stage repairs setup after detailed placement and
places the result again (``flow/lib/place.tcl``). It took 22 s on the
partition and 40 s at the top. In both trial runs the repair also moved many
cells to SLVT (19.0% of the partition's cells and 24.3% of the top's), which
``placement_slvt.rst`` takes up.

Not checked: hold, which is repaired after the clock tree, and the effect of
the repair on routing.
