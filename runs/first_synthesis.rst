First synthesis
===============

Both levels were synthesized at SS as soon as their RTL elaborated, the
partition alone and the top with ``rob_port`` kept as a black box. The plan
estimates 32,000 cells for a partition and 35,000 for the top.

.. table:: Cell counts

   ============  ====================  =======  =========  =====================
   run           level                 cells    registers  area (um2, macros in)
   ============  ====================  =======  =========  =====================
   port-synth-1  ``rob_port``          27,569   8,990      4,975.8
   top-synth-1   ``kobellite_rob``     135,680  35,185     29,423.2
   top-synth-2   ``kobellite_rob``     67,859   19,494     19,470.5
   ============  ====================  =======  =========  =====================

The partition lies 14% under its estimate. Its two pointer macros take
458.6 um2, so it has 4,517 um2 of cells, close to the plan's 5,000 um2.

The first top was almost four times its estimate. Its register record showed
where the flops went: 2,355 in each of the eight release channels and 1,322 in
each of the eight write queues, 29,400 of the 35,185. That RTL was revised
before the layout was built, and top-synth-2 has 67,859 cells, still about
twice the estimate and 19,494 registers against the plan's 10,800. Counted
flat, that design was 8 x 27,569 + 67,859 = 288,000 cells, close to the
290,000 of the requirements.

Later syntheses of the partition stayed near 29,600 cells. The top grew again
as its RTL was completed, to 92,145 cells and 29,256 registers in the latest
run (``runs.csv``), 2.6 times its estimate and within 20% of the 110,000 cells
that sign-off handles in one level. Flat, the design is now 8 x 29,563 +
92,145 = 328,650 cells, 13% over the requirements' figure. SLVT stays under 8% of the cells at both
levels after synthesis.

Not done here: the hold-cell and IR budgets, which the plan derives from the
cell area, were not recomputed.
