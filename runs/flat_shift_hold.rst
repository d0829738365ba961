Flat shift hold at the partitions' scan inputs (run top-route-15)
=================================================================

Flat timing of the release layouts (top-route-14 and port-route-11, commit
2069c7b) failed in the shift mode at FF on three scan inputs of ``u_port7``:

.. code-block:: text

   FF scan_in[58] -10.6 u_port7/u_port_out.skid_data[15]$_DFFE_PP_/SI
   FF scan_in[59]  -6.0 u_port7/u_link_fifo.u_publish_sync.first_stage[4]$_DFF_P_/SI
   FF scan_in[56]  -5.4 u_port7/u_port_out.beat_data[104]$_DFF_P_/SI

Cause
-----

The top did not time these paths at all. The partition's views were written
from its functional constraints, which hold ``scan_en`` low and cut the scan
ports by false paths, so the views had no arc from ``scan_in``. A timing
session of the top with the views found no path from ``scan_in[58]``, in
either mode, and neither the flow's repairs nor the sign-off run saw the scan
inputs of the partitions. The partition alone meets hold on them against its
own port budget, which counts from the partition's own mean clock arrival.
At the top, the budget of a ``scan_in`` port counts from the mean arrival
over the top's registers (flat timing: over every register), and ``u_port7``
is the partition latest on the top's tree, 36 ps after ``u_port2`` at its
clock pin at FF. The flat reference lay 11 ps before the top's own.

Fix
---

* The views are written from the functional constraints without the case
  analysis on ``scan_en`` and ``test_mode`` and without the false paths on
  the scan ports (``VIEW_SDC_FILTER`` in the Makefile, also used for the
  top's hand-off views). The partition's FF view gains setup and hold arcs
  on ``scan_in`` and ``scan_en`` (871 timing groups against 849).
* The top repairs the shift mode's scan inputs against a minimum input
  delay 25 ps below the constraints' own (the top's route settings), for the
  11 ps between the two references and the 4 to 6 ps by which hold inside a
  partition reads worse flat.

Result
------

Timing of the routed top with the partition's FF view and the shift
constraints as signed off, on the final database and parasitics of the
flow:

.. table::

   ==========================  ====================  ====================
   scan input                  top-route-14          top-route-15
   ==========================  ====================  ====================
   ``u_port7/scan_in[2]``      not timed             +41.3 ps
   ``u_port7/scan_in[3]``      not timed             +46.2 ps
   ``u_port7/scan_in[0]``      not timed             +44.8 ps
   ``u_port6/scan_in[0]``      not timed             +38.1 ps
   ==========================  ====================  ====================

The flat check itself
---------------------

The flat check read the shift constraints with ``scan_en`` held at 1, and the
timing tool passes no rising edge through a clock gate whose test enable is
held at 1. Every register behind a top clock gate was therefore left out of
the check and out of the mean clock arrival from which the scan ports'
budgets count (the top's reference register, ``g_port[6].u_input_queue.
g_entry[6].word[28]``, showed no rising arrival at all). The check now reads
the shift constraints with ``scan_en`` free, so that those registers are timed
and counted, and the functional paths are timed at the shift period as
well. On the release layouts the new check gives:

.. code-block:: text

   PASS shift FF hold        2.1 ps  core_clk -> core_clk  u_port7/u_port_out.skid_data[15]$_DFFE_PP_/SI
   PASS flat shift: 0 of 42 worst paths with negative slack

The same scan path thus meets hold by 2.1 ps on the release layouts once the
mean counts every register, against -10.6 ps with the old check. The release
record keeps the old check's figure, which is what was run then.

The flow's figures moved little: ``core_clk`` setup +27.4 ps (from +29.6),
hold +6.5 ps, hold cells 1.43% (from 1.33%), 135,915 placed cells at the top
(from 135,651), 0 router violations, SLVT 0.7%. Flat timing of top-route-15 (the netlist and parasitics of its sign-off run,
with the partition's release run) passes in both modes with the new check,
the worst hold being +5.3 ps at FF on a scan path inside ``u_port0``, the
partition's own worst:

.. code-block:: text

   PASS shift FF hold        5.3 ps  core_clk -> core_clk  u_port0/u_port_out.skid_data[28]$_DFFE_PP_/SI
   PASS flat shift: 0 of 42 worst paths with negative slack
   PASS flat func: 0 of 42 worst paths with negative slack

The clock check passed on the same runs (``core_clk`` 533.6 ps and 64.8 ps at
SS, 305.5 ps and 54.2 ps at FF), and ``make handoff`` read back 22 of 22
views, the top's timing models now with arcs on ``scan_in``.

With the scan arcs in the views, the sign-off command's crossing search
found the 64 scan inputs into the partitions as asynchronous inputs in the
functional mode, where the constraints cut them by false paths, and the
whole run's crossings check failed (6 of 7 items). They are listed as static
crossings in the functional mode, and a run of the crossings check alone
then passed (8 of 8 items).

Whole sign-off run of the top
-----------------------------

``make -f signoff/signoff.mk signoff-kobellite_rob RECORD=1`` on
top-route-15 (15:51 to 20:31, 16,316 s, alone on the machine apart from the
flat and clock checks above):

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 3589 s
   PASS  slack        42 of 42 items passed, 4158 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rob_port: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=23576 wire_length_um=2.1209e+06 power_mw=148.64 setup_slack_ns=0.030767 hold_slack_ns=0.006357 ...
   SIGNOFF FAIL kobellite_rob (not signed off): 26 passed; failed: crossings, levels; open: goals

The crossings were listed during the run (see above). The levels check needs
the partition's own whole run in the same build folder, which was not made;
the partition's layout is the one that its release run signed off (same
final DEF). Without that run the top's power (148.6 mW) leaves out the
partitions' 8 x 29.5 mW, so the recorded power figure is low by that much.
Mutants again 27 of 30 and 20 of 20, survivors 9, 22 and 26 not tried.
