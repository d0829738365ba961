Partition sign-off on the changed RTL
=====================================

The partition (``rob_port``) was rebuilt from the RTL of commit 8a2c8d5 in
its frozen outline (run port-route-11) and judged by a whole run of the
sign-off command, ``signoff run -j 6 --record`` on the build folder of that
rebuild, on commit 52f8a13.

A first whole run, started at once after the rebuild, failed DRC and LVS:

.. code-block:: text

   FAIL  lvs          0 of 3 items passed, 240 s
           fail gds/wires: 883573 wires, vias or pins of the database are missing from the GDS
           fail gds/cells: 245356 cells differ between the GDS and the database

It had read the GDS of the first rebuild, whose outline was 128.30 x 75.60 um.
``make gds-top`` merges the partition's GDS only after the top's final stage,
so the partition's new GDS was written three minutes after the run had
started. The run was made again once the GDS had been written, with nothing
else changed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 819 s
   PASS  mutants      2 of 2 items passed, 966 s
   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Partition figures, before and after

   ========================  =================  =================
   figure                    port-route-10      port-route-11
   ========================  =================  =================
   verdict                   PASS, 27 checks    PASS, 28 checks
   setup slack               +26.6 ps           +18.6 ps
   hold slack                +7.9 ps            +5.3 ps
   power                     29.8 mW            29.5 mW
   synthesized cells         30,528             29,967
   mutants, all / control    30 of 30, 18 of 20 30 of 30, 17 of 20
   coverage, lines           passes             99.7% (592 of 594)
   link stall cycles         11                 2,875
   ========================  =================  =================

The bench's link stall figure is reported but judged only at the top, whose
limits carry the goal. The lines and the branch left uncovered are the
expiry's one yield to an arrival of its own stream that is not in order
(``rob_stream_table.sv`` lines 495 and 496).

Three control mutants survive, within the bar of 14 of 20:

- 92, the link counters' snapshot loaded in every link cycle. The ring
  modules' own assertion catches it in the bench
  (``runs/crossing_assertions.rst``), but the mutant check runs without
  assertions.
- 99, the reset of ``run_valid``, which differs only in the first cycle of a
  core reset, when its one reader is held in reset (102 in earlier draws).
- 102, the candidate exclusion of the gap timers applied to every decision
  instead of the expiry's own. A stream whose own headers are decided in
  consecutive cycles is then never a candidate. No run floods a stream with
  its own arrivals while its gap is open, which is also why the yield above
  is not covered.
