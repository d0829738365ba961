Partition clock tree
====================

A clock stage was added behind placement for the partition
(``flow/lib/clock.tcl`` with the settings of ``flow/rob_port/clock.tcl``). It
builds the three trees on M4 and M5 with RVT buffers, repairs setup and then
hold at SS and FF together, and writes ``build/rob_port/clock.def`` and
``clock.v``.

The first trial reported four ``core_clk`` ends failing by up to 114.6 ps, all
of them scan outputs:

.. code-block:: text

   245.50 ^ u_port_out.stage_data[116]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
   353.26 v scan_out[3] (out)
   -550.00  258.00   output external delay
   -95.26   slack (VIOLATED)

The launching flop was 245 ps into the tree while the budget still counted from
an ideal clock. The port budgets of the constraints count from the mean clock
arrival once the tree is built, so the stage now sets ``clock_tree_built`` and
reads the constraints again before it repairs. Hold was then repaired at both
corners.

.. table:: Partition before and after the clock stage (func mode, SS and FF)

   ==================  ======================  ====================
   figure              placed (port-place-6)   clock (port-clock-1)
   ==================  ======================  ====================
   ``core_clk`` setup  +43.7 ps                +27.9 ps
   ``lnk_clk`` setup   +173.7 ps               +81.0 ps
   worst hold          -3.5 ps (ideal clocks)  +2.9 ps
   hold cells          none                    45.8 um2, 0.78%
   SLVT                1.3%                    0.3%
   ==================  ======================  ====================

.. table:: Insertion delay and skew reported by the tree builder

   ============  =================  =======  ========================
   clock         insertion          skew     limits (insertion, skew)
   ============  =================  =======  ========================
   ``core_clk``  222.6 to 229.9 ps  7.3 ps   640 ps, 120 ps
   ``lnk_clk``   200.9 to 211.2 ps  10.3 ps  300 ps, 60 ps
   ``ring_clk``  92.0 to 93.3 ps    1.3 ps
   ============  =================  =======  ========================

The link tree stays under the 300 ps that the link credit leaves it.

Not done: the skew schedule of the pointer macros and their input registers,
hold in the shift mode, and the same stage at the top, which still times the
partition by views written from the placed partition with ideal clocks.
