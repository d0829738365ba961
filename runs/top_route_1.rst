Top routing on the anchored placement
=====================================

The committed flow was run from a clean build of commit 4753b5f in the default
build folder: the partition through routing, its views from the routed
database, then the top through placement with its anchored registers, its
clock tree with the chains stitched again by leaf, and routing. Figures are
those of the flow's own reports (``build/kobellite_rob/*.slack``).

.. table:: Top core clock by stage (SS setup, SS and FF hold)

   =====================  ===========  =============  ============  ==========  =============
   stage                  setup WNS    setup TNS      failing ends  hold WNS    hold cells
   =====================  ===========  =============  ============  ==========  =============
   placement              -1.1 ps      -1.1 ps        1             +24.7 ps
   clock tree             -94.6 ps     -2,156 ps      115           +3.4 ps     0.46%
   global route           -501.0 ps    -146,923 ps    2,593         -58.5 ps
   after repair on it     -496.4 ps    -631,622 ps    5,713         -69.7 ps    1.37%
   =====================  ===========  =============  ============  ==========  =============

Port buffers across the partitions
----------------------------------

The first global route stopped with congestion (GRT-0116). Of the 286 gcell
edges over their capacity, 266 lay in the west 20 um of the die, over the
partitions, on nets such as ``lnk7_rx_data[71]``. Port buffering had put an
input buffer on each of the 1,114 top-level inputs. A link input is wired
straight to its partition's pin on the die edge, so its buffer could only
stand east of the partition, and its wire crossed the partition twice on M6
and M7:

.. code-block:: text

   [INFO RSZ-0027] Inserted 1114 HB1xp67_ASAP7_75t_L input buffers.
   [WARNING GRT-1285] 3568 nets must cross the edge of the area from (192.7, 360.2) to
   (222.0, 449.2) um, but at these settings the router counts 3440 tracks across it

The top's route settings now hold every port net that reaches only partition
pins out of port buffering (1,087 nets, 51 input buffers left). A second try
in between, with the port buffers still in and the reserve setting of that
moment, stopped in the same way (186 gcell edges short of tracks, up to 200%
at the west edge). With the link ports held out, global routing passed with
no gcell edge short of free tracks, with the platform's quarter of each
layer's tracks in reserve. The message of commit 4753b5f says that the top
keeps a tenth in reserve; the file that it commits keeps a quarter, and that
is what this run used.

Clock gate enables
------------------

After the tree, the worst ends are clock gate enables, for example
``g_bank[4].u_arbiter.g_stage[1].u_stage_gate.u_icg`` from
``g_port[7].write_held[0]`` at -94.6 ps. The tree reaches a gate ahead of
the registers behind it, so its enable has that much less of the cycle than a
register's data. On global routes the wires around the bank column add their
detours, and the worst ends are the pool lanes' gate enables
(``g_port[1].u_channel.u_lane.g_entry[3].u_clock_gate.u_icg/ENA``, -394 ps
during repair). Enables computed a cycle earlier, or gates cloned beside their
registers, are the next fixes to judge at the clock stage.

Detailed routing
----------------

Detailed routing ran on eight threads from the repaired global routes. The
count of violations fell from 207,550 in the first iteration to 42,164 before
the third and 35,550 before the seventh, after 11 minutes:

.. code-block:: text

   [INFO DRT-9983] At work: pass 42 of this start (iteration 7), 35550 violations before it

It was stopped there, since it was not converging, and no routed database,
final netlist or GDS of the top was written. The setup miss of about 500 ps
on global routes has to come down first, at the clock stage and on global
routes, before another detailed route is worth its time.

Not run or not checked
----------------------

Hold repair on global routes is off in this run (``repair_hold`` in the top's
route settings). No whole sign-off run of the top was made, since there is no
routed top.
The bench, the equivalence proof and the scan shift were not run on the
routed top.
