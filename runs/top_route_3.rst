Port buffers in a link strip, and flat timing with all parasitics
=================================================================

Run top-route-12 is the committed flow of commit 23e463b, built in a folder of
its own under ``/var/cache`` and seeded with the partition and the top's
synthesis of top-route-11, which it left unchanged (partition final core_clk
+19.8 ps, hold +9.7 ps in the flow, and the same GDS). Figures are the flow's
own reports (``kobellite_rob/*.slack``, ``*.hold_cells``), the route check and
the project's target checks on that folder.

Port buffers
------------

The whole sign-off run of top-route-11 failed electrical on 1,078 ports that
met a partition's pin with no buffer at the top, and on ``test_mode``, which
reached the eight partitions at 0.586 ns of slew against 0.32 ns. It failed
parasitics on the 1,064 link port nets, whose ports lay on their partitions'
pins with no wire (``runs/top_signoff_2.rst``). Both came from the floorplan:
the partitions abutted the west edge, and the route settings held every net
that reached only partition pins out of port buffering. The run reads each
partition by its timing view, so the partition's own input buffers do not
count.

The partitions now stand 4.32 um (one M5 strap pitch) off the west edge, the
die is 4.32 um wider, and each link port lies on the edge level with its
partition's pin. Port buffering covers every port; ``test_mode``, which the
constraints hold constant, has its case analysis lifted for port buffering
and design repair, as ``scan_en`` has.

.. table:: Top before and after the link strip (SS setup of core_clk; hold over SS and FF, both modes)

   ============================  ====================  ====================
   figure                        top-route-11          top-route-12
   ============================  ====================  ====================
   outline                       222.05 x 665.28 um    226.37 x 665.28 um
   placed                        +52.9 ps              +40.7 ps
   clock tree                    +2.7 ps, hold +3.0    +19.5 ps, hold +3.1
   global route, repaired        -17.3 ps              +5.6 ps
   final, extracted              +32.2 ps, hold +4.9   +24.2 ps, hold +5.8
   link clocks, final, worst     +146.2 ps             +97.9 ps
   port buffers, in and out      48 and 1,463          1,109 and 1,479
   router violations             0                     0
   nets joined by abutment       1,064                 0
   hold cells                    2.11%                 2.39%
   cells at the top, final       131,491               132,675
   ============================  ====================  ====================

The strip holds 1,132 cells of the port buffers' kind and 384 other buffers,
and global routing left 1,865 gcell edges over the adjusted capacity, each with free tracks. The
link clocks lost 48 ps of setup to the port buffer in front of each link
input.

Flat timing
-----------

The flat timing of ``runs/top_signoff_2.rst`` was wrong. Each ``read_spef``
replaces the parasitics read before it for the same corner, with or without
``-path``, so those runs timed the top and seven of the eight partitions with
no wires at all: the top's root clock buffer drove 3.2 fF there against
31.1 fF in a session of the top alone, and its -82.8 ps and -79.2 ps hold
misses on top-level scan links, and the -1.4 ps at FF inside the partitions,
came from that. The flat session now merges the partition's parasitics under
each instance's name into one file with the top's. A net that crosses a
partition pin is written as one net, since the timer looks a driver's
parasitics up under the highest net above it; before that, 2,043 drivers were
only partly annotated. The session fails when a loaded net's driver has no
parasitics: on the sign-off run of top-route-11 it failed on the 1,056 link
port nets that had no wire.

On top-route-12, with the parasitics of its sign-off run:

.. code-block:: text

   PASS flat func: 0 of 42 worst paths with negative slack
   PASS flat shift: 0 of 42 worst paths with negative slack

   func  SS setup  +26.6 ps  u_port2/u_stream_table.expiry_stream[0]/D
   func  SS hold   +20.3 ps  g_port[0].beat_near_word[136]/SI
   func  FF hold    +5.7 ps  g_port[4].beat_near_word[13]/SI
   shift FF hold    +5.7 ps  g_port[4].beat_near_word[13]/SI
   partitions, FF hold +7.9 ps (the partition alone: +7.9 ps)
