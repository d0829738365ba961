Kobellite-ROB floorplan
=======================

The die is a tall rectangle of about 3:1. The eight port partitions
(``u_port0`` to ``u_port7``) stand in a column along the west edge with
``u_port0`` at the north, and every partition abuts the west edge so that its
link pins lie on the die edge. The east region holds the top level's logic and
the pool, whose five banks form a column centred on the boundary between ports
3 and 4. Release channels leave the east edge in port order.

.. figure:: images/kobellite_rob_placed.png
   :width: 30%

   The placed top level. Partitions are drawn as their abstracts.

The sizes below are computed by the floorplan scripts from the synthesized
netlists (``flow/rob_port/floorplan.tcl`` and
``flow/kobellite_rob/floorplan.tcl``), so the outline follows the RTL. The
figures quoted are those of the current run. Every length is snapped to a grid
that keeps rows, sites and the M4 and M5 tracks of a partition in step with
those of the top: partition heights and positions are multiples of 2.16 um, and
widths multiples of 0.432 um.

Partition
---------

Outline
~~~~~~~

The core of a partition is sized so that cells and macros, with their halos,
fill 64% of it (Kobellite-ROB implementation requirements, item 7). Flops are
counted at the area of their scan twins, since they are replaced after the
floorplan. The aspect ratio is the plan's 122 by 72 um. The core equals the die,
because the partition needs no supply ring.

.. table:: Partition outline

   ==================================  =============
   quantity                            value
   ==================================  =============
   cells, scan flops counted as such   5,512 um2
   two ``fakeregfile_64x64`` with      635 um2
   1.08 um halos
   core at 64%                         9,604 um2
   outline                             127.44 x 75.60 um
   ==================================  =============

The placed partition reads 64.1% utilization (cells, taps and macros over the
core), measured after the design repair that follows global placement.

Pointer store
~~~~~~~~~~~~~

The two ``fakeregfile_64x64`` (8.36 x 28 um) stand at 58% of the width, one
flush with the north edge and one with the south edge, both in R0. Their pins
lie on the west edge on M4, so they face the stream table and the 16 um channel
between the two macros, which holds the registers that drive them. Flush edges
avoid short rows beside a macro, which would get no tap. Each macro has a hard
placement blockage of 1.08 um on every side, and rows are cut by the same
margin.

Pins
~~~~

.. table:: Partition pins

   ==============================================  =====  =====
   ports                                           edge   layer
   ==============================================  =====  =====
   ``lnk_clk``, ``lnk_rst_n``, ``lnk_rx_*``,       west   M4
   ``lnk_credit``
   ``ring_clk``, ``ring_srst_n``, ``ring_in_*``    north  M5
   ``ring_out_*``, ``scan_en``, ``test_mode``,     south  M5
   ``scan_in[7:0]``, ``scan_out[7:0]``
   all other ports (core side toward the top)      east   M4
   ==============================================  =====  =====

Within its edge a pin is placed for the shortest wire to its logic.

Power grid
~~~~~~~~~~

The partition routes on M1 to M5 and ends in M5 straps that are its supply
pins. M1 and M2 follow the rows at a 0.54 um pitch and are joined to the M5
straps, which are 0.12 um wide at a 4.32 um pitch. The M5 straps cross the
pointer macros and meet their M4 supply pins. The top joins the partition by
vias from its M6 straps to these pins.

Top level
---------

Outline
~~~~~~~

The partitions set the height: eight partitions, seven channels of 4.32 um
between them and a margin of 6.48 um at the north and south edges, which the
ring and scan wires use to reach the partitions. The width gives 3:1 unless the
partition and a bank row need more.

.. table:: Top outline

   ==================================  ==================================
   quantity                            value
   ==================================  ==================================
   height                              8 x 75.60 + 7 x 4.32 + 2 x 6.48
                                       = 648.00 um
   width                               648.00 / 3 = 216.00 um
   east region                         88.56 um wide
   bank row                            3 x 6.48 + 2 x 16.72 + 8.36
                                       = 61.22 um
   ==================================  ==================================

The channels between partitions hold no rows and are covered by placement
blockages, so they carry only the ring and scan wires. The ring leaves each
partition on its south edge and enters the next one on its north edge.

Pool banks
~~~~~~~~~~

A bank is two ``fakeram_256x64`` (16.72 x 42 um) and one ``fakeram7_256x32``
(8.36 x 42 um) in a row, grouped by the bank instance that holds them. All
three are in R0 with their pins on the west edge on M4, and each has a 6.48 um
pin channel to its west for its input registers and hold cells. The five banks
are stacked with 6.48 um between them, which gives a column of 235.9 um whose
centre lies within 0.4 um of the boundary between ports 3 and 4. The write side
of the pool lies between the partitions and the banks, and the read crossbar
and channel logic between the banks and the east edge.

Pins
~~~~

.. table:: Top pins

   ==========================================  ================================  =====
   ports                                       place                             layer
   ==========================================  ================================  =====
   ``lnkN_*``                                  west, on the pin of ``u_portN``   M4
   ``relN_*``                                  east, beside ``u_portN``          M4
   ``core_clk``                                east, middle of the edge          M4
   ``core_rst_n``                              east, within 4 um of the middle   M4
   ``ring_*``                                  north                             M5
   ``scan_en``, ``test_mode``, ``scan_in[]``,  south                             M5
   ``scan_out[]``
   ==========================================  ================================  =====

A link port has the shape and place of its partition's pin, so the two meet at
the die edge without a wire.

Power grid
~~~~~~~~~~

The top routes on M1 to M7. Its grid has M1 and M2 rails, M5 straps as in the
partition, M6 straps 0.288 um wide at a 4.32 um pitch and M7 straps 0.544 um
wide at an 8.64 um pitch, which carry the supply pins. The M6 and M7 straps run
over the partitions and join their M5 pins. The vias between M6 and M7 are
spread to a cut pitch of 0.08 um, because the default arrays leave cuts 34 nm
apart where the design rules ask for 45.

Rows, taps and scan
-------------------

Taps (``TAPCELL_ASAP7_75t_R``) are placed 25 um apart and close every row
piece. After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH``
flop of the same drive and threshold flavour, with its scan enable on
``scan_en``. After global placement the chains are stitched by location, one
set per clock domain: each domain's flops are cut into horizontal bands, one a
chain, and each band is walked in rows of 5 um. A chain never ends on the first
flop of a synchronizer.

.. table:: Scan chains

   =========  ==============  ============================
   level      clock           chains
   =========  ==============  ============================
   partition  ``core_clk``    0 to 3
   partition  ``lnk_clk``     4 to 6
   partition  ``ring_clk``    7
   top        ``core_clk``    64 to 70
   top        ``ring_clk``    71
   =========  ==============  ============================

Top chains ``8N`` to ``8N + 7`` are the chains of ``u_portN``.

Checks
------

``scripts/check_floorplan.tcl`` reads a placed level and holds it to the
targets of this document and to the flow's settings: utilization (64% within
4 points in the partition, at most 64% of the region east of the partitions at
the top), macro
orientation and fixed status, keep-outs, the edge and layer of every pin, the
highest routing layer (M5 in the partition, M7 at the top), scan flops on
``scan_en`` and every chain from its ``scan_in`` to its ``scan_out`` on one
clock, and at the top the outline, the partition column and channels, and the
centre of the pool column. It ends with a nonzero status when any item fails or
cannot be judged. The power grid, IR drop and routing are not judged by it.
