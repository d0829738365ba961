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

The partition applies no offset. The pointer-store macros and the registers
that drive them stay on the balanced tree, because an offset there would take
hold margin from the registers' own inputs and is not needed. Without it,
hold cells take 2.99% of the partition's cell area in the routed layout of run
port-route-11 (``make targets-hold-port``), under the 6% limit.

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
   them, and they are named ``macro_clock`` with a number, by which the clock
   check tells an offset from the balanced tree.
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
registers that drive or capture the SRAMs, and the stream loop. Each must lie
within 100 ps of balanced arrival (Kobellite-ROB specification, "Skew
schedule"). An offset is positive when the pins are clocked later than
balanced arrival. It is set at SS, and at FF the same buffers and wires give
about 60% of it.

One offset is applied, S1 at the clock pins of the 15 pool macros. The
specification's S2, at the pointer-store macros of each partition, is given
no offset and has no row in the schedule file (see "Partition trees"). The
measured values are those of the routed layouts of runs port-route-11 and
top-route-15 (commit e58d713), from ``make targets-clocks`` (see
"Measured figures").

.. table:: Skew schedule

   ===  ================================  ======  ==============================  ===================  ===================
   id   pins                              offset  path served                     SS, mean (range)     FF, mean (range)
   ===  ================================  ======  ==============================  ===================  ===================
   S1   ``g_bank[*].u_bank.u_*.u_macro``  -60 ps  ``g_bank[*].u_bank.op_*`` to    -65.4 ps (-81.6 to   -38.9 ps (-55.2 to
        ``/clk``, the clock pins of the           the macro input pins, hold at   -41.7 ps)            -22.1 ps), against
        15 pool macros, each driven by            FF; macro read data to                               -33.0 ps scaled
        a ``macro_clock`` buffer of its           ``g_bank[*].u_bank.raw_*``,
        own                                       setup at SS
   ===  ================================  ======  ==============================  ===================  ===================

Every S1 pin lies within 82 ps of balanced arrival at SS and 56 ps at FF,
inside the 100 ps limit.

S1 gives the macro inputs the margin of the specification's plan, with the
clock moved at the macro rather than at its input registers. The input
registers (``op_*``) take their data from the arbiter's write stage registers
through one multiplexer, so delaying them would move the hold misses onto
those paths. Moving the macro clock changes no register path, and it also
gives the macro's read data, which is captured at balanced arrival, the
same margin for setup. The table counts the ends that missed hold at FF
before repair on one tree (run top-clock-3).

.. table:: Hold at FF before repair, by the form of the offset

   ===========================  ==================  ==================  ==================
   ends                         no offset           ``op_*`` +60 ps     macro clock -60 ps
   ===========================  ==================  ==================  ==================
   pool macro input pins        239, -3.2 ns        52, -0.5 ns         2, -0.01 ns
   functional data inputs (D)   599, -3.0 ns        1,020, -19.3 ns     688, -3.9 ns
   scan inputs (SI)             19,595, -181.3 ns   19,588, -192.8 ns   19,571, -183.0 ns
   ===========================  ==================  ==================  ==================

In the routed layout of run top-route-15, hold cells take 1.43% of the top's
cell area (``make targets-hold-top``), under the 6% limit.

``flow/kobellite_rob/skew_schedule.tsv`` holds the applied offsets, one row
each, with the columns ``pins`` (a pattern over hierarchical clock pins, in
which brackets stand for themselves and a star for any text), ``offset_ps``
and ``path``. The top's clock stage reads the offsets from that file, applies
them at the pool macros' clock pins, and stops on a row that names none of
those pins.

The clock check (``make targets-clocks``) holds the routed layout to the same
file in both directions. An offset buffer is known by its ``macro_clock``
name. The check fails in these cases:

* a sink hangs on an offset buffer and no row names it, so the layout has an
  offset that the file does not list,
* a sink that a row names hangs on the ordinary tree, so the row is not
  applied,
* a sink of a row lies more than 100 ps from balanced arrival, at SS or FF,
* the mean of a row's sinks lies more than 25 ps from the row's offset, scaled
  at FF by the ratio of balanced arrivals,
* at SS, the sinks outside the schedule that share a driver (a leaf group)
  have a mean more than 50 ps from balanced arrival.

The leaf groups catch an offset made without an offset buffer. The routed
tree's 3,437 groups lie within 33 ps of balanced arrival, and a group offset
by half the 120 ps skew limit would still pass the skew limit, so the bound
lies between the two. ``make targets-negative-clocks`` runs a bad schedule
or a changed layout against every rule except the one on a row's mean (see
Kobellite-ROB target checks, "Negative cases").

Measured figures
----------------

The figures are those of ``make targets-clocks`` on the routed layouts of
runs port-route-11 and top-route-15 (commit e58d713), timed flat from the
netlists and parasitics of their sign-off runs (the partition's release run
and the top's whole run of that commit). An arrival is the
late arrival of the rising clock edge, with the derates of the constraints,
at each corner alone. Balanced arrival is the mean arrival of the sinks of
both levels outside the schedule. Insertion delay is the latest arrival, and
skew is the spread of the arrivals once each S1 pin's offset, scaled to the
corner, is removed.

.. table:: ``core_clk``

   ==============================================  ==========  ==========
   quantity                                        SS          FF
   ==============================================  ==========  ==========
   sinks, both levels                              71,434      71,434
   balanced arrival                                499.8 ps    275.1 ps
   insertion delay, limit 640 ps                   533.6 ps    305.5 ps
   skew, limit 120 ps                              64.8 ps     54.2 ps
   top sinks (37,066): insertion delay, skew       533.6 ps,   294.4 ps,
                                                   64.8 ps     43.1 ps
   partition sinks (34,368): insertion delay,      517.0 ps,   305.5 ps,
   skew                                            32.1 ps     45.0 ps
   leaf group means outside the schedule           -31.0 to    not judged
   (3,437 groups), limit 50 ps                     +32.9 ps
   ==============================================  ==========  ==========

.. table:: Pool macro clock offsets from balanced arrival (S1)

   =====  ==================  ==================  ==================
   bank   ``u_data_high``     ``u_data_low``      ``u_side``
          SS, FF              SS, FF              SS, FF
   =====  ==================  ==================  ==================
   0      -66.0, -25.7 ps     -72.9, -32.6 ps     -41.7, -22.1 ps
   1      -46.8, -26.1 ps     -59.0, -32.7 ps     -56.7, -42.0 ps
   2      -81.6, -49.6 ps     -72.9, -48.9 ps     -71.6, -48.7 ps
   3      -67.0, -45.4 ps     -73.2, -55.2 ps     -48.2, -35.6 ps
   4      -71.3, -40.4 ps     -74.8, -38.4 ps     -76.6, -40.2 ps
   =====  ==================  ==================  ==================

The 15 pool macro clock pins are the only sinks on ``macro_clock`` buffers,
one pin to a buffer. The clock stage aims these offsets at the mean arrival
of the top's own registers in the placed layout, so the measured offsets also
carry the difference between that mean and balanced arrival over both levels.

A link clock reaches only the registers of its own partition, so both of its
figures are the partition's. The eight link clocks differ by no more than
0.2 ps. The sign-off parasitics are the same at SS and FF, because the kit has
one set of wire rules, so the part of the skew that comes from the wires does
not shrink at FF, and the link and partition trees keep about the same skew
at both corners.

.. table:: Link clocks (each of ``lnk0_clk`` to ``lnk7_clk``)

   ==========================================  ==================  ==================
   quantity                                    SS                  FF
   ==========================================  ==================  ==================
   sinks, in one partition                     4,781               4,781
   balanced arrival                            202.1 to 202.2 ps   108.5 ps
   insertion delay, limit 380 ps               209.0 ps            116.0 ps
   skew, limit 60 ps                           12.5 ps             12.6 ps
   ==========================================  ==================  ==================

``ring_clk`` has no limit in the requirements, and the check prints its
figures without judging them: over the 2,164 sinks of both levels, insertion
delay is 549.9 ps at SS and 336.7 ps at FF, and skew 45.1 ps and 40.4 ps.

The leaf groups are judged only for ``core_clk`` at SS, where the tree is
slowest. The check knows an offset buffer by its name alone, so a buffer of
another name that makes an offset is caught only through its leaf group.
The sign-off command's own clock checks passed in the top's release run on
top-route-14 (16 of 16 items); their outcome on top-route-15 is in the
README.
