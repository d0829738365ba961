Whole sign-off run of the top on top-route-12
=============================================

The run read the layout of run top-route-12 (the committed flow of commit
23e463b) and the working tree of that commit, with the partition's report of
``runs/top_signoff_2.rst`` copied to ``build/signoff/rob_port`` for the
``levels`` check (the partition and its GDS are unchanged since then). It was
started with ``--record`` and four jobs:

.. code-block:: text

   signoff run signoff/kobellite_rob.toml -j 4 --record

The run did not finish. After 2 hours 50 minutes, while it timed the design
for its last checks, the kernel stopped it for lack of memory (the sign-off
process held 13 GB, and a trial of the CI in a fresh clone ran two
equivalence proofs of 12 GB each beside it). Its verdict and its figures for
``runs/signoff.csv`` were therefore not written. The lines that it printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  structure    6 of 6 items passed, 138 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        24 of 24 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  placement    4 of 4 items passed, 1014 s
   PASS  lvs          7 of 7 items passed, 1512 s
   PASS  grid         7 of 7 items passed, 1766 s
   PASS  rtl          7 of 7 items passed, 1810 s
   PASS  crossings    7 of 7 items passed, 2371 s
   PASS  gatesim      24 of 24 items passed, 3165 s
   PASS  mutants      2 of 2 items passed, 6754 s
   PASS  power        12 of 12 items passed, 9034 s
   PASS  drc          3 of 3 items passed, 9306 s
   FAIL  parasitics   3 of 4 items passed, 9790 s
           fail pending/*: nothing fails under the pending row kobellite_rob:parasitics:*: remove the row
   FAIL  electrical   13 of 15 items passed, 9791 s
           fail pending/slew/*: nothing fails under the pending row kobellite_rob:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row kobellite_rob:electrical:port_buffers: remove the row
   PASS  slack        42 of 42 items passed, 9802 s
   PASS  corners      11 of 11 items passed, 9802 s

Every item of electrical and parasitics passed on the layout. The two checks
failed only on the pending rows of the failures of top-route-11, which this
layout cured (``runs/top_route_3.rst``); those rows were then removed. Of the
run's notes: the ``rtl`` proof leaves 134 of 112,841 compare points to 20,000
random cycles, the DRC deck ran on 309 of the die's 1,541 windows, power and
drop of the macros and the partitions are what their views state, and one set
of RC rules serves both corners.

Not reported by this run: ``ir``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``macros``, ``routing``, ``levels``, ``goals``, ``record`` and
``faults``. None of these has reported on a routed top in any run so far.
