Top routing on one pool column
==============================

The runs of this record were made with the committed flow of each step, in
build folders of their own under ``/var/cache`` seeded from one another, on
the RTL with clock gate enables from registered state (commit 7f9b47f). The
partition is the same in all of them (core_clk +19.8 ps, lnk_clk +87.4 ps,
hold +8.0 ps at its final stage, 0 router violations). Figures are the flow's
own reports (``LEVEL/*.slack``, ``*.hold_cells``) and the router's messages.

.. table:: Top core_clk by run (SS setup; hold over SS and FF, both modes)

   ============  ===========================  ========  ==========  ============  =================  =============================================
   run           floorplan and settings       placed    clock tree  global route  detailed route     notes
                                                                    (repaired)
   ============  ===========================  ========  ==========  ============  =================  =============================================
   top-route-5   bank rows, as before         +24.4 ps  +7.8 ps     stopped       not run            27,558 crosstalk buffers; GRT-0232
   top-route-6   one macro column             +16.5 ps  -52.0 ps    -65.0 ps      not run            20,180 crosstalk buffers; no hold repair
   top-route-7   no crosstalk buffers, setup  +16.5 ps  -52.0 ps    -42.6 ps      2,312 violations   hold 0.0 ps; hold cells 2.20%
                 repaired after hold
   top-route-8   no top wires over the        +29.7 ps  +8.2 ps     -64.5 ps      not run            5 failing ends, one write bit
                 partitions; write registers
                 halfway to the middle
   top-route-9   partition abstract with      +45.7 ps  +34.0 ps    -23.0 ps      stopped at 8 to    scan pins 0.15 um apart on the south edge
                 edge detail                                                      12 violations
   top-route-10  pins 0.288 um apart          +34.5 ps  +6.3 ps     -21.9 ps      0, then 32 after   routed +26.8 ps setup and +6.8 ps hold before
                                                                                  the repair         the repair; pins on M5 strap ends
   top-route-11  pins after the power grid    +52.9 ps  +2.7 ps     -17.3 ps      0                  extracted +32.2 ps setup, +4.9 ps hold; GDS
                 (committed flow, 3302883)
   ============  ===========================  ========  ==========  ============  =================  =============================================

Bank rows
---------

With the five banks side by side in rows (three macros a row), the clock
stage met ``core_clk`` (+7.8 ps, hold +2.8 ps, hold cells 0.24%), but global
routing read -420.3 ps before repair and found 4,196 gcell edges over the
adjusted capacity. The pin channels between the macros kept 4.4 um of rows,
so each bank's stage registers and check-bit encoders stood round the macros,
and their wires detoured round the column; one such net loaded a BUFx3 with
70 fF, and the XNOR behind it took 426 ps. The repairs' buffers then crowded
the strip beside the partitions, and incremental global routing stopped:

.. code-block:: text

   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 164% near (122.0, 388.7) um.
   [ERROR GRT-0232] Routing congestion too high.

One pool column
---------------

The fifteen macros now stand in one column, one macro wide, with their pins
west (doc/floorplan.rst, Pool banks). On the same netlist global routing found
2,160 gcell edges over the adjusted capacity, all with free tracks, and no
region over what detailed routing can fill.

Crosstalk buffers
-----------------

Design repair on global routes buffered every net into or over a partition or
macro for sharper edges against crosstalk from the blocks' own wires, a cure
that no limit asks for:

.. code-block:: text

   [INFO RSZ-9972] Found 23638 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 20180 buffers in 19521 nets.

It took setup from -299.5 to -427.1 ps before timing repair. With the cure
left out (``crosstalk_buffers 0`` in the top's route settings, a hook in
``tools/``), design repair inserted 35 buffers.

Hold before setup
-----------------

Setup repair on global routes reached -1.3 ps, and hold repair then inserted
6,636 hold buffers and resized 184 cells, after which setup read -234.9 ps: a
macro's read path into the syndrome registers ran through one of the new
cells. Setup is now repaired once more after hold, which gave -42.6 ps with
66 failing ends and hold at 0.0 ps. The worst ends are the write grant loop
between ports at opposite ends of the column (``g_port[1].write_held`` to
``g_port[7].write_room``, -49.0 ps) and the bank's check-bit encoder behind the
stage multiplexer (``stage_front`` to ``op_check``, 26 ends).

Detailed routing of top-route-7
-------------------------------

Detailed routing on eight threads stopped after 124 s with 2,312 violations,
the count no longer falling:

.. code-block:: text

   [WARNING DRT-9910] 2312 violations are left after 4 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_port3)

All but a few lay over the partitions: 1,581 on M6 (end-of-line keep-out,
spacing, shorts beside the vias of the M6 and M7 straps, mostly over the
partitions' east 20 um) and 467 on M5, shorts against the partitions'
obstruction where the top reaches their north and south pins. The partition's
abstract closed each layer from 23 nm outside its boundary, which covered
those pins. The repair on extracted routes did nothing:

.. code-block:: text

   [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

Over the partitions
-------------------

top-route-8 kept the top's wires off M6 and M7 over the partitions (a global
routing adjustment of 1.0 there) and set the port write registers halfway
between their port's row and the column's middle, which brought the write
grant loop between ports 1 and 7 within reach: the clock stage met
``core_clk`` (+8.2 ps), and global routing found 1,314 gcell edges over the
adjusted capacity, against 2,160. top-route-9 wrote the partition's abstract
with the real shapes within 0.5 um of its boundary (a hook in ``tools/``), so
that the top's router sees the ends of the partition's M5 straps, which stand
23 nm past its boundary, and can reach the pins beside them. Its detailed
route fell to 8 to 12 violations, all at scan ports of three partitions'
chains that pin placement had put within 0.15 um of each other on the south
edge, and was stopped.

Pins and straps
---------------

top-route-10 placed pins at least 0.288 um apart. Detailed routing reached 0
violations in 124 s, and the routed design met timing before any repair:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 26.780, total 0.000, hold slack 6.806, pins at or over limits 7.

The repair on extracted routes then worked on the 7 pins at their limits,
undid its first round, and left 32 violations that further passes did not
clear: 8 pins on the north and south edges had been placed over the ends of
the top's own M5 straps (for example ``scan_in[16]`` at x 1.008 to 1.032 um,
against a VSS strap from x 1.02 um). Extraction then refused the layout:

.. code-block:: text

   [ERROR RCX-0577] 16 faults of the layout; no parasitics are kept.

The pins are now placed after the power grid: a trial floorplan put none of
the 242 M5 pins within 40 nm of a strap, against 16 before.

The routed top
--------------

top-route-11 is the committed flow of commit 3302883 in the default build
folder (runs top-place-38 and top-clock-8 are its earlier stages). Global
routing found 1,307 gcell edges over the adjusted capacity, none short of free
tracks, and its repairs left -17.3 ps on 5 ends with hold at +0.6 ps. Detailed
routing reached 0 violations, and the repair on extracted routes kept what it
had:

.. code-block:: text

   [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack 32.173, total 0.000, hold slack 4.890, pins at or over limits 6

The final stage's extracted timing gave ``core_clk`` +32.2 ps at SS, every
link clock +146.2 ps, ``ring_clk`` +655.1 ps, and hold +4.9 ps over SS and
FF in both modes; hold cells are 2.11% of the cell area, SLVT cells 0.6%. The
route check passes: 0 router violations, every signal net routed but the
1,064 link port nets that lie on their partition's pins, every supply pin
connected, and the 23 macros and partitions fixed inside the die. The six pins
at or over their limits are left to the sign-off run's electrical check.
