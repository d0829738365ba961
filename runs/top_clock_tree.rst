Top clock tree
==============

A clock stage was added behind placement at the top (``make clock-top``, with
``flow/kobellite_rob/clock.tcl`` sourced by ``flow/lib/clock.tcl``). It
builds ``core_clk`` and ``ring_clk``, balances the partitions' registers
against the top's own through the latency of the partitions' timing views,
clocks the pool macros 60 ps ahead of their input registers (S1 of the skew
schedule), and repairs setup and hold at SS and FF. All runs are in
``build/topclock``, whose top was placed again with partition views written
from the partition's clock stage.

Trials
------

The first trial read the partition views of the placed partition, which carry
no tree. Each partition's ``core_clk`` pin then had a capacitance of 1,977 fF
and no insertion delay. The tree builder drove these pins through 58 levels,
and the top's registers were clocked 1.44 to 1.51 ns after the pin with slews
of up to 2.85 ns. With views written from the partition after its clock stage
(a copy of the flow's view step that reads the clock database and propagates
the clocks, run by hand), the pin is 2.9 fF with 215 to 239 ps of insertion at
SS, and the tree has 7 to 17 levels. The stage now stops when a partition's
view gives a clock pin no latency. On the placed views it ends with:

.. code-block:: text

   Error: the timing view of u_port0 gives core_clk no clock tree latency

The tree builder also gave each link clock one buffer. The rows nearest a
partition's ``lnk_clk`` pin lie east of the partition, so the wire ran out
and back over up to 264 um and took up to 161 ps at SS. The link nets are now
left out of the tree.

The macros were hung on the tree in four ways before one held:

.. table:: Ways of hanging the pool macros (S1 at -60 ps)

   ==========================================  ======================  =============================================
   way                                         macro offset at SS      outcome
   ==========================================  ======================  =============================================
   climb the tree of the register behind the   -37 to +370 ps          two banks' ``op_valid`` registers stood
   macro's enable, buffer at the macro                                 300 um away, and the long taps delayed
                                                                       ``u_port6`` and ``u_port7`` by 115 ps
   any clock net driven within 30 um of the    -67 to -48 ps           13 of 15 macros fed from nets behind clock
   pin, buffer at the macro (top-clock-1)                              gates of other logic, so a macro would stop
                                                                       with those registers
   ungated nets only, near the pin or above    -185 to +165 ps         no ungated net near the banks arrives early
   the macro's registers, with the buffer at                           enough, and nets farther away bring long
   the macro or at the tap                                             wires
   buffer at the nearest register, fed from    -68 to -35 ps           kept (top-clock-3)
   its leaf or the first net above it that
   makes the macro early enough
   ==========================================  ======================  =============================================

Top-clock-4 ran the script as committed, in which the checks of the views and
of the schedule stand ahead of the tree, and its reports equal those of
top-clock-3 line for line. Top-clock-1 is kept in the table below only for its
timing, since its macro clocks were gated by unrelated enables. A run with the
macros tied straight to the nearest leaf or a net above it (top-clock-2, no
offset) delayed the registers on those nets by up to 64 ps at SS, which is why
each macro now has its own buffer.

The offset was also tried in the specification's form, with the input
registers ``g_bank[*].u_bank.op_*`` delayed behind buffers on their leaf nets
(56 ps on average at SS) and the macros at the balanced arrival. Counted at FF
before repair on the same tree, it cleared most macro pins but moved the
misses onto the registers' own inputs, which come from the arbiter's write
stage registers through one multiplexer:

.. table:: Ends that miss hold at FF before repair

   ===========================  ==================  ==================  ==================
   ends                         no offset           ``op_*`` +60 ps     macro clock -60 ps
   ===========================  ==================  ==================  ==================
   pool macro input pins        239, -3.2 ns        52, -0.5 ns         2, -0.01 ns
   functional data inputs (D)   599, -3.0 ns        1,020, -19.3 ns     688, -3.9 ns
   scan inputs (SI)             19,595, -181.3 ns   19,588, -192.8 ns   19,571, -183.0 ns
   ===========================  ==================  ==================  ==================

S1 is therefore applied at the macro clock pins, at -60 ps.

Results
-------

.. table:: Top before and after the clock stage (func mode)

   ===========================  ===========================  =====================  =====================
   figure                       placed (``build/topclock``)  top-clock-1            top-clock-3
   ===========================  ===========================  =====================  =====================
   ``core_clk`` setup WNS, SS   -132.0 ps                    -211.6 ps              -225.0 ps
   ``core_clk`` setup TNS, SS   -17,092 ps                   -155,715 ps            -172,079 ps
   failing setup ends           467                          2,460                  2,760
   ``lnkN_clk`` setup WNS       +295.7 ps                    +128.5 ps              +128.5 ps
   worst hold                   +22.7 ps (ideal, SS only)    -35.9 ps               -35.9 ps
   hold cells                   none                         2,328.8 um2, 8.73%     2,313.9 um2, 8.68%
   SLVT                         2.1%                         0.7%                   0.7%
   ===========================  ===========================  =====================  =====================

.. code-block:: text

   SS core_clk registers 37302 min 548.3 mean 560.6 max 600.8 skew 52.5
   FF core_clk registers 37302 min 290.2 mean 306.0 max 330.4 skew 40.2
   SS core_clk macro g_bank[4].u_bank.u_side.u_macro/clk arrival 492.3 offset -68.3 scheduled -60
   FF core_clk macro g_bank[3].u_bank.u_side.u_macro/clk arrival 271.9 offset -34.1 scheduled -60
   SS core_clk partition u_port6/core_clk arrival 338.2
   hold cells 2313.9 um2 of 26651.3 um2, 8.68%

With the partitions' view latency added, ``core_clk`` reaches the registers
of both levels between 537.8 and 600.8 ps at SS, 63.0 ps of skew, within the
640 ps and 120 ps limits. The link clocks reach the partition registers
within 174 to 205 ps at SS. The figures for every sink are in the clocking
document.

The failing setup ends are the RTL paths known from placement
(``u_input_queue.write_check``) and clock-gate enables, whose gates the tree
reaches up to 335 ps before their registers. With the tree's latency of about
560 ps, the 5% derate also takes up to 28 ps from paths between branches.

Hold
----

Scan inputs make up nearly all the hold misses. Each is fed straight from the
previous flop of its chain, and the chains were stitched by location before
the tree was built, so chain neighbours often hang on branches that part near
the root. Their skew at FF reaches 50 ps, with 10 ps of uncertainty and the
derate on top. Every one of the 19,590 failing scan inputs counted on the
tree of top-clock-1 is fed from a flop on another leaf net, and none from a
flop on its own leaf. The tree has 4,611 leaf nets, so chains stitched leaf by
leaf would have at most that many such hops. In top-clock-3 the repairs
added 29,776 hold cells, and the hold repair stopped at its buffer limit with
36 ps still missed.

A trial session outside the flow built the tree as top-clock-3 does. Before
the repairs it stitched the top's chains again so that each walks the flops of
one leaf net before the next (leaves in a serpentine of 20 um rows, flops in
order of x within a leaf, the same flops at both ends), and then it ran the
flow's repairs:

.. table:: Chains stitched by location and by leaf (trial session)

   ==================================  ==================  ==================
   figure                              by location         by leaf
   ==================================  ==================  ==================
   scan inputs missing hold at FF      19,571, -183.0 ns   1,691, -12.3 ns
   before repair
   hold cells added                    29,776              6,089
   hold cells, share of cell area      8.68%               1.81%
   worst hold after repair             -35.9 ps            +1.5 ps
   ``core_clk`` setup WNS, SS          -225.0 ps           -217.0 ps
   ==================================  ==================  ==================

Not done: stitching the chains again after the tree in the flow itself; hold
in the shift mode; routing, extraction and sign-off of the top's tree. The
partition views used here were written by hand from the partition's clock
stage and not by the flow.
