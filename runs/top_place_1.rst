Placement regions at the top
============================

The worst core_clk paths of top-place-10 are long wires between registers
that the placer spread over the east region. The two write registers of a
port reach all five banks, yet their bits lay anywhere between y = 120 and
y = 540 um. The read schedulers sat at the north end beside the free list,
far from the write logic of the south ports. The bank arbiters' own stage
registers were spread over 430 um of height.

Runs top-place-11 to top-place-15 and top-place-17 tried to hold these registers in place
with placement regions (a ``dbRegion`` with one box and a ``dbGroup`` of the
registers, chosen by their hierarchical names, before global placement).
Every box was derived from the floorplan: the bank column is the bounding
box of the pool macros, a port's row is its partition widened by half a
channel, and a box's area is the cell area of its group over the placement
density. No run beat top-place-10, so the flow was left without regions.
Top-place-16 and top-place-18 are that flow, and both give the same placement
as top-place-10.

Regions
-------

The placer treats every region as a fence, whatever its type. A region that
holds cells is closed to all other cells, repair buffers and clock buffers
included. A first trial that gave each port's input queue and channel the
whole of its row stopped in global placement, because the cells outside the
regions needed 245% of the rows left to them. A second trial, with boxes
sized to the lane registers, stopped in detailed placement, because the strip
east of the column (19.98 um wide) could not legalize the lane registers of
port 4 and the buffers around them.

.. table:: Groups and boxes

   ============  =====================================  ===================================
   group         registers                              box
   ============  =====================================  ===================================
   pool_writes   ``g_port[*].g_write[*]``,              channel west of the column (runs
                 ``g_port[*].write_*`` (2,376)          11, 12, 13, 15), or strip east of
                                                        it (run 14), centred on the column
   lane0..7      ``g_port[p].u_input_queue``,           east edge at the port's row (run 11,
                 ``g_port[p].u_channel`` (2,910 each)   ports 0, 1, 6 and 7 only)
   schedulers    ``g_port[*].u_read_scheduler``,        full width of the east region, right
                 ``u_free_list`` (2,195)                above the column (runs 13 to 15, 17)
   g_bank[b]     ``g_bank[b].u_arbiter``,               the three channels that the bank's
                 ``g_bank[b].u_bank`` (721 each)        macro pins face, at the bank's
                                                        height (run 17)
   ============  =====================================  ===================================

Run 15 also gave each group the gates whose every load lies in the group, so
that a register's logic is not shut out of its own box. The groups grew to
8,358 and 17,452 cells.

Results
-------

.. table:: Core clock after placement at SS

   ============  ============================  =============  ==============  ============
   run           regions                       core WNS (ps)  core TNS (ps)   failing ends
   ============  ============================  =============  ==============  ============
   top-place-10  none                          -213.0         -64,019         1,174
   top-place-11  pool_writes west, lanes       -475.5         -144,356        993
   top-place-12  pool_writes west              -384.3         -114,032        980
   top-place-13  pool_writes west, schedulers  -312.1         -90,748         1,024
   top-place-14  pool_writes east, schedulers  -420.3         -190,661        1,517
   top-place-15  as 13, with logic cones       -428.1         -99,052         1,884
   top-place-16  none                          -213.0         -64,019         1,174
   top-place-17  banks, schedulers             -467.9         -529,243        5,574
   ============  ============================  =============  ==============  ============

The link clocks kept 311.9 ps of setup slack in every run, and no crossing
failed. The ring clock met setup in every run but top-place-17, where one end
missed by 3.6 ps. Its hold figure before hold repair ranged from -5.2 ps
(run 12) to 13.2 ps (run 13).

A fence moves a failing path rather than shortening it. With the write
registers fenced west of the column, the read schedulers split from the free
list whose flags they select, and their own paths failed across the die
(run 12):

.. code-block:: text

   g_port[7].u_read_scheduler.read_index -> head_has_data        -384.3 ps  15 gates  555 um
   g_bank[4].u_arbiter.stage_check <- g_port[5].g_write[1]      -363.6 ps  12 gates  113 um  394 um of wire

Fencing the schedulers with the free list mended that (run 13), but the write
registers then stood in the channel that the banks' own input registers need,
and the arbiters' registers were pushed apart:

.. code-block:: text

   g_port[2].u_channel.u_lane.head_data <- g_port[2].beat_near_word   -312.1 ps   8 gates   62 um  879 um of wire
   g_bank[2].u_arbiter.stage_check <- g_port[7].g_write[1]            -287.0 ps  11 gates  251 um

In run 14 the arbiter's registers were 354 um apart within one bank
(``last_write`` to ``stage_data``, -393.7 ps). Holding every bank's registers
beside its macros (run 17) then left the write registers free, and they
spread again:

.. code-block:: text

   g_bank[0].u_arbiter.stage_check <- g_port[1].g_write[1].held_data   -467.9 ps  11 gates  210 um  770 um of wire
   g_bank[2].u_bank.result_data <- g_bank[2].u_bank.raw_data           -370.4 ps  12 gates    3 um  288 um of wire

Next steps
----------

Fences on registers alone do not help here, because every fence pushes the
logic between its registers out of the box and into the next group's way.
The write registers, the bank registers and the schedulers would have to be
held together, and the channels around the column are too narrow for all of
them. A wider channel west of the column, or the strip east of it widened to
hold the write registers, needs a change of the floorplan and was not tried.
Softer means, such as clustering a port's queue and channel without a fixed
box, were not tried either.

Not run: clock tree, routing, sign-off, the equivalence proof and the bench
on any of these placements. The cell area and threshold mix of runs 11 to 14
were not kept, nor the threshold mix of runs 15 and 17.
