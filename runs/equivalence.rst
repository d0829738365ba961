Equivalence of the layout netlists
==================================

``make equivalence-port`` and ``make equivalence-top`` prove the last netlist
of the flow equal to the RTL in two steps: the synthesized netlist against the
RTL, then the layout's netlist against the synthesized one, register by
register with the scan controls held at 0. A first attempt to prove the placed
partition against the RTL in one step ran 13 minutes and ended without an
answer, while the two steps took 25 s.

The top's first proof on the revised top RTL (top-synth with 82,850 cells)
ended without an answer after 5 minutes, and again after 15 minutes with the
resets named. The reference holds an x where ``rob_top_input_queue.sv``
(line 140) can read ``entry_data`` past its ten entries, and synthesis gives
that read any value. Fix: where the reference holds an x, the proof lets it
stand for any value (``tools/equivalence.sh``). The same job then passed in
53 s. The read past the end is left to the RTL, since a design that never
makes that read loses nothing by it.

One partition proof failed with a difference on ``u_link_fifo``'s read pointer.
The link FIFO's RTL had been edited between the synthesis of that run and the
writing of the reference. The rerun on the new RTL passed.

.. table:: Last results

   =================  ============  ======
   level              netlist       result
   =================  ============  ======
   ``rob_port``       ``clock.v``   passed
   ``kobellite_rob``  ``placed.v``  passed
   =================  ============  ======

The tools' own lines stand in ``tools/logs/equivalence.txt``. Not checked: the
scan shift path, which is taken off by holding ``scan_en`` at 0, and glitches
on clocks and resets, which the control rule would look for.
