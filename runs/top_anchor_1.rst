Anchored registers at the top
=============================

The top's placement starts from fixed points. Before global placement, four
groups of registers are placed at sites computed from the floorplan and set
FIRM, so that timing-driven placement arranges the logic between them. No
region or fence is used. The groups and their targets are in
``flow/kobellite_rob/anchors.tcl``, and the generic steps (free row space,
the nearest legal site, and the trace from a flop's pin to the port or macro
pin that it reaches) are in ``flow/lib/anchor.tcl``. ``flow/lib/place.tcl``
sources a level's ``anchors.tcl`` when the level has one. This happens in the
placement stage, because the scan swap recreates every flop and would lose any
placement made in the floorplan.

Each flop takes the free site nearest its target, outside the macros, the
partitions, the taps and the placement blockages, and reserves twice its own
width in its row. A group is therefore legal as placed, detailed placement
leaves it where it is, and ``check_placement`` passes.

.. table:: Anchored groups (top-place-32)

   ==========  =============================================  ==========================================  =====
   group       registers                                      target                                      flops
   ==========  =============================================  ==========================================  =====
   edge        ``g_port[p].beat_edge_*``,                     the ``u_portP`` pin that drives the bit,    1,312
               ``g_port[p].read_edge_*``                      on the partition's east edge
   release     ``g_port[p].u_channel.rel_*``                  the flop's own ``relP_*`` pin on the east   1,352
                                                              edge
   write       ``g_port[p].g_write[*].held_*``,               north end of the pool column (ports 0 and   2,360
               ``write_held``, ``write_front``,               1), south end (6 and 7), west channel at
               ``write_back``, ``write_room``                 the port's row within the column (2 to 5)
   drain       ``g_port[*].read_near_*``                      north end of the pool column, all ports     120
   ==========  =============================================  ==========================================  =====

The column is the bounding box of the pool macros, and a port's row is the
height of its partition. Every edge and release flop reached its pin, through
at most three gates. Ports 1 and 6 are placed before ports 0 and 7, so that the
outer port lies beyond the inner one at each end of the column.

Results
-------

.. table:: Core clock after placement at SS (99,074 cells in every run)

   ============  =========================================  =============  =============  ============
   run           anchors                                    core WNS (ps)  core TNS (ps)  failing ends
   ============  =========================================  =============  =============  ============
   top-place-24  none                                       -195.1         -24,024        600
   top-place-27  edge, release, write with each port's      -317.0         -49,618        900
                 drain registers, bank input registers
   top-place-28  as 27, drain registers free                -248.6         -33,323        656
   top-place-29  as 28, bank input registers free           -158.3         -7,577         228
   top-place-30  as 29, channel and lane beside the         -214.1         -38,480        498
                 release registers
   top-place-31  as 30, drain registers of all ports at     -15.2          -200           30
                 the column's north end
   top-place-32  as 31, channel and lane free               -3.3           -3.3           1
   top-place-33  as 32, write registers free                -163.4         -37,040        967
   top-place-34  as 32, placed again from a fresh copy      -3.3           -3.3           1
   top-place-35  as 32, with the final scripts              -3.3           -3.3           1
   ============  =========================================  =============  =============  ============

Link setup slack was 284.9 ps in every run, and no crossing failed. The ring
clock met setup in every run. Its hold figure before hold repair was between
-8.4 and -7.7 ps in runs 27 to 32 (-6.2 ps in top-place-24), and 8.2 ps in
run 33. The cell area after placement stayed between 109,014 and 109,325 um2,
and the SLVT share between 7.4 and 8.0%.

In top-place-24 the worst paths ended at registers that the placer had put far
from the logic in front of them. The anchors remove these families:

.. code-block:: text

   top-place-24  g_port[0].u_input_queue.u_bypass_order.head_valid -> bypass_data  -195.1 ps   4 gates  573 um
   top-place-24  u_port0/beat_data -> g_port[0].beat_edge_word                       -93.5 ps   0 gates  556 um
   top-place-24  g_port[0].u_channel.rel_data -> rel0_data                           -87.9 ps   1 gate   492 um
   top-place-24  u_port7/read_slot -> g_port[7].read_edge_word                       -73.1 ps   0 gates  521 um
   top-place-32  g_port[5].u_channel.u_lane.head_data -> pool_blocked                  -3.3 ps   9 gates   88 um

Run 27 held each port's drain registers beside its own write registers. The
read schedulers share the free list's flags, so each scheduler was torn
between its own port's place and the free list, and its flag lookup crossed
the gap:

.. code-block:: text

   top-place-27  g_port[0].u_read_scheduler.store_count -> head_written  -317.0 ps  13 gates  143 um

Run 28 set the drain registers free, and the bank input registers, held at the
pins of their macros, then failed. The hop from the input registers to the
macro has no logic, while the arbiter's stage holds the check-bit encoder in
front of them. Holding the input registers at the pins put the whole distance
on the encoder's path. They were set free in run 29:

.. code-block:: text

   top-place-28  g_bank[2].u_arbiter.stage_front -> u_bank.op_check  -199.0 ps  7 gates  69 um
   top-place-29  g_bank[1].u_arbiter.stage_front -> u_bank.op_check   -43.5 ps  6 gates  94 um

In run 29 the scheduler of port 6 had its request store in the south and its
head at the free list in the north (-158.3 ps, 13 gates, 419 um). Holding the
channel and lane beside the release registers (run 30) mended the lane's
multiplexers, but moved the free list south and split the schedulers of
ports 0 to 2 (-214.1 ps, 16 gates, 306 um). Run 31 held the drain registers of
all ports in one place, and the schedulers and the free list stayed together.
Run 32 then set the channel and lane free again and came out better, so they
are left out. Run 33 set the write registers free to judge them. The lane,
bypass and write head families returned (-163.4 ps on
``u_lane.read_index -> head_data``), so they stay.

Checks and gaps
---------------

The placed netlists of runs 31 and 32 are equivalent to the RTL
(``make BUILD=build/anchor equivalence-top``). The anchors place cells and
change no connection. Runs 33 and 34 were placed in a separate build folder,
and run 34 was seeded afresh from the stages before the anchors. Runs 34 and 35
wrote the same DEF as run 32, byte for byte. Run 35 differs from run 32 only in
the comments of the anchor scripts and in an unused list and procedure taken
out of them.

Not run: clock tree, routing, sign-off and the bench on these placements. The
hold figures are from before hold repair. The partition's placement was not
redone. The line added to ``flow/lib/place.tcl`` changes that stage's input
hash but does nothing there, because the partition has no anchors file. Every
run here reused the partition and the top's stages up to the scan swap. The
placement stage does not list ``flow/lib/anchor.tcl`` or
``flow/kobellite_rob/anchors.tcl`` among its inputs, so a change to either
does not redo the stage by itself.
