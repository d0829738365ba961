Kobellite-ROB clocking
======================

Every clock of Kobellite-ROB enters at a pin of the top and reaches the
registers of two levels. Each port partition (``rob_port``) builds its own
trees for ``core_clk``, ``lnk_clk`` and ``ring_clk`` from its clock pins. The
top (``kobellite_rob``) builds trees for ``core_clk`` and ``ring_clk`` that
reach its own registers, the pool macros and the clock pins of the eight
partitions. A link clock is not buffered at the top, because the partition's
``lnk_clk`` pin lies on the die edge under the ``lnkN_clk`` port. Periods,
uncertainties and the limits on insertion and skew are those of the
Kobellite-ROB specification, "Clocks and modes".

.. table:: Clocks and their trees

   ================  ===================  ==================================  ===================
   clock             top pin              top tree                            partition tree
   ================  ===================  ==================================  ===================
   ``core_clk``      east edge, middle    registers, pool macros, partition   ``core_clk``
                                          clock pins
   ``lnkN_clk``      west edge, on the    none                                ``lnk_clk`` of
                     pin of ``u_portN``                                       ``u_portN``
   ``ring_clk``      north edge           registers, partition clock pins     ``ring_clk``
   ================  ===================  ==================================  ===================

Partition trees
---------------

The partition's clock stage (``flow/rob_port/clock.tcl``) builds all three
trees at once from RVT buffers (``BUFx4`` to ``BUFx12f``, a ``BUFx12f`` at the
root) with a skew limit of 50 ps. Tree wires are estimated with the
resistance of M5, since the tree is routed on M4 and M5. The table gives the
latency from each clock pin to the partition's registers as the partition's
timing views carry it, without derate.

.. table:: Partition insertion delay (partition clock stage in ``build/topclock``)

   ============  =================  =================
   clock         SS                 FF
   ============  =================  =================
   ``core_clk``  215.3 to 239.2 ps  117.0 to 136.0 ps
   ``lnk_clk``   162.2 to 193.2 ps  87.6 to 109.4 ps
   ``ring_clk``  109.3 to 119.3 ps  62.7 to 68.3 ps
   ============  =================  =================

The pointer-store macros and their input registers stay on the balanced tree,
and the offset S2 of the skew schedule is not applied. Without it the
partition's hold cells took 1.17% of its cell area in run port-clock-2, far
below the 6% limit, so the offset would save little and would take hold
margin from the registers' own inputs.

Top trees
---------

Core clock
~~~~~~~~~~

The top's clock stage (``flow/kobellite_rob/clock.tcl``, run by
``make clock-top``) builds ``core_clk`` in four steps.

1. The clock pins of the 15 pool macros are disconnected. Left on the net, the
   macros would be put on one macro tree with the partitions and clocked about
   a partition's insertion delay ahead of the registers.
2. The tree is built with the partition's settings. Each partition's
   ``core_clk`` pin is a sink whose insertion delay is read from its timing
   view (``max_clock_tree_path`` and ``min_clock_tree_path``), so the
   partition's registers are balanced against the top's own. The stage stops
   when a view gives a partition's clock pin no latency, as a view of the
   placed partition does, because the tree would then clock every partition
   register a partition insertion late.
3. Each pool macro gets a ``BUFx6f`` of its own, placed at the top register
   nearest the macro's clock pin and driving the wire to that pin. The buffer
   is fed from the register's leaf net, or from the net above it that brings
   the macro nearest its offset in the skew schedule. The climb stops at the
   first net that makes the macro early enough. Nets behind a clock gate are
   never used. The buffers are marked don't-touch so that the repairs keep
   them.
4. Setup and hold are repaired at SS and FF together, and the arrivals at the
   registers, the macro pins and the partition pins are written to
   ``build/kobellite_rob/clock.sinks``.

Link clocks
~~~~~~~~~~~

``lnkN_clk`` reaches only ``u_portN``, whose pin lies level with the port
across the 4.32 um link strip, and the top adds no buffer, since the link tree
is budgeted at about 240 ps in the partition. The port's driving cell gives the top's part of the link
insertion.

Ring clock
~~~~~~~~~~

``ring_clk`` is built in the same run as ``core_clk``, with the partitions'
``ring_clk`` pins as sinks with their view latency. The ring has no insertion
or skew limit, and its 4 ns period leaves its paths ample slack.

Budgets
-------

The insertion delay of a register is counted from the top's pin, through the
top's tree and, for a register in a partition, through the partition's tree.
Skew is counted over all registers of the clock at both levels. Offsets in
the skew schedule are left out of both.

.. table:: Insertion and skew across the levels

   ============  =========  ======  ===============================  ==========================================
   clock         insertion  skew    partition share                  top share
   ============  =========  ======  ===============================  ==========================================
   ``core_clk``  640 ps     120 ps  about 240 ps at SS               the rest, with the partition pins one
                                                                     partition insertion ahead of the top's
                                                                     registers
   ``lnk_clk``   380 ps     60 ps   about 240 ps at SS, capped by    the port's driving cell only
                                    the link credit
   ============  =========  ======  ===============================  ==========================================

The core tree at the top is the larger part, at about 560 ps at SS. Its depth
is set by the 648 um height of the region that it spans and by the clock
gates, which the tree builder places high and balances below, so that a
gate's clock pin arrives up to 335 ps ahead of the last register behind it.
A tree of the top's registers alone, without the partitions, was as deep.

Skew schedule
-------------

Intentional offsets on ``core_clk`` are allowed only at SRAM clock pins, the
registers that drive or capture the SRAMs, and the stream loop. Each is
within 100 ps of the balanced arrival, which is the mean arrival at the top's
own registers. An offset is positive when the pins are clocked later than the
balanced arrival. It is set and measured at SS, and at FF the same tree gives
about two thirds of it.

.. table:: Skew schedule

   ===  ================================================  ======  ======================  =========================================
   id   pins                                              offset  level, state            path served
   ===  ================================================  ======  ======================  =========================================
   S1   ``g_bank[*].u_bank.u_*.u_macro/clk``, the clock   -60 ps  top, applied            ``g_bank[*].u_bank.op_*`` to the macro
        pins of the 15 pool macros                                                        input pins, hold at FF; macro read data
                                                                                          to ``g_bank[*].u_bank.raw_*``, setup at
                                                                                          SS
   S2   registers that drive the inputs of each           +60 ps  partition, not applied  register to macro input pins, hold at FF
        pointer-store macro
   ===  ================================================  ======  ======================  =========================================

S1 gives the macro inputs the margin of the specification's plan, with the
clock moved at the macro rather than at its input registers. The input
registers (``op_*``) take their data from the arbiter's write stage registers
through one multiplexer, so delaying them would move the hold misses onto
those paths. Moving the macro clock changes no register path, and it also
gives the macro's read data, which is captured at the balanced arrival, the
same margin for setup. The table counts the ends that miss hold at FF on the
same tree before repair.

.. table:: Hold at FF before repair, by the form of the offset

   ===========================  ==================  ==================  ==================
   ends                         no offset           ``op_*`` +60 ps     macro clock -60 ps
   ===========================  ==================  ==================  ==================
   pool macro input pins        239, -3.2 ns        52, -0.5 ns         2, -0.01 ns
   functional data inputs (D)   599, -3.0 ns        1,020, -19.3 ns     688, -3.9 ns
   scan inputs (SI)             19,595, -181.3 ns   19,588, -192.8 ns   19,571, -183.0 ns
   ===========================  ==================  ==================  ==================

``flow/kobellite_rob/skew_schedule.tsv`` holds the applied offsets for the
clock script and for checks, one row each, with the columns ``pins`` (a
pattern over hierarchical clock pins, in which brackets stand for themselves
and a star for any text), ``offset_ps`` and ``path``. The clock script reads
the offsets from that file and applies them at the pool macros' clock pins,
and it stops on a row that names none of those pins.

Measured figures
----------------

The figures are from runs top-clock-3 and top-clock-4, whose reports are the
same (``make BUILD=build/topclock clock-top``), on the placed top of the same
build, whose partition views were written from the partition's clock stage.
Arrivals are taken midway between the early and the late arrival, at each
corner alone. Partition figures add the view's latency to the arrival at the
partition's pin.

.. table:: ``core_clk`` arrivals after the top's clock stage

   ======================================  =================  =================
   sinks                                   SS                 FF
   ======================================  =================  =================
   top registers (37,302)                  548.3 to 600.8 ps  290.2 to 330.4 ps
   top registers, mean                     560.6 ps           306.0 ps
   partition clock pins                    322.5 to 338.2 ps  171.1 to 191.8 ps
   partition registers                     537.8 to 577.4 ps  288.1 to 327.8 ps
   both levels                             537.8 to 600.8 ps  288.1 to 330.4 ps
   skew over both levels                   63.0 ps            42.3 ps
   pool macro clock pins, offset           -68.3 to -35.7 ps  -46.5 to -34.1 ps
   ======================================  =================  =================

.. table:: Link and ring clock arrivals

   ==========================================  =================  =================
   sinks                                       SS                 FF
   ==========================================  =================  =================
   ``lnkN_clk`` at the partition pin           11.7 ps            5.6 ps
   ``lnkN_clk`` at the partition registers     173.9 to 204.9 ps  93.2 to 115.0 ps
   ``ring_clk`` at the top registers           574.9 to 580.8 ps  321.2 to 331.1 ps
   ``ring_clk`` at the partition registers     551.8 to 570.4 ps  311.4 to 330.2 ps
   ==========================================  =================  =================

Bank 3's macros stop at -36 to -40 ps at SS, since the next net up takes them
further from the target. The taps add a buffer input and a short wire to
nets above the leaves, which widened the spread of the top's registers at SS
from 37.6 ps, in a run that used nets behind clock gates, to 52.5 ps. Before
hold repair, 2 macro input pins missed hold at FF, by 7 ps in all.

Open items
~~~~~~~~~~

Hold cells take 8.68% of the top's cell area after top-clock-4, over the 6%
limit, and 36 ps of hold is still missed at FF. Nearly all misses before
repair are scan inputs. A scan input is fed straight from the previous flop of
its chain, and the chains are stitched by location before the tree is built,
so neighbours in a chain often hang on branches that part near the root, with
up to 50 ps of skew at FF between them. Every failing scan input is fed from a
flop on another leaf net, and none from one on its own leaf. The chains should
therefore be stitched again after the tree, leaf by leaf. In a trial session
outside the flow, on a tree built as in top-clock-3, the top's chains were reordered
so that each walks the flops of one leaf before the next, with the same flops
at both ends. The ends that missed hold at FF before repair fell from 19,571
to 1,691 scan inputs, and the repairs then met hold at both corners (+1.5 ps)
with hold cells at 1.81% of the cell area.

The link clocks have no buffer at the top, and whether sign-off accepts a
clock that reaches only a partition pin without one has not been checked.
