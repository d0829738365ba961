Kobellite-ROB integration
=========================

The die carries four instances of ``kobellite_rob``, one for each station of
eight links. Each instance is a hard block with its own power grid up to M7,
its own clock trees and its own scan chains, and it is placed, timed and
checked as it stands. This document gives what the chip needs to place,
connect, clock, test and sign off the block.

Unless a table or row says otherwise, every figure is taken from the final
layouts of runs top-route-14 (the top, which holds eight copies of the
partition) and port-route-11 (the partition), which the release rebuild of
commit 2069c7b reproduced exactly, and sign-off figures from the release
runs of the sign-off command on them. Timing is signed off at SS (0.63 V,
100 C) and FF (0.77 V, 0 C), power at TT (0.70 V, 25 C).

Outline
-------

The block is a rectangle of 226.368 x 665.28 um (150,598 um2), with its
origin at the lower left corner. Its standard-cell rows fill the whole die,
so the core box equals the die box. It contains the eight partitions
``u_port0`` to ``u_port7`` in a column 4.32 um off the west edge, with
``u_port0`` at the north, and the fifteen pool macros in one column in the
east region. The Kobellite-ROB floorplan describes the arrangement.

.. table:: Boxes (final DEF of top-route-14)

   ===============  ==============================  ================
   box              lower left, upper right (um)    size (um)
   ===============  ==============================  ================
   die              (0, 0), (226.368, 665.28)       226.368 x 665.28
   core             (0, 0), (226.368, 665.28)       226.368 x 665.28
   ``u_portN``      (4.32, 581.04 - 82.08 N),       125.28 x 77.76
                    (129.6, 658.8 - 82.08 N)
   pool macros      (185.76, 8.64),                 16.72 x 646.8
                    (202.48, 655.44)
   ===============  ==============================  ================

The block routes on M1 to M7, and its abstract closes M1 to M7 over the whole
area, so the chip can route over it on M8 and above only. Its GDS holds no
layout for the pool macros and pointer-store macros, which the kit provides
as abstracts alone (see "Estimates and open checks").

Pins
----

Signal pins stand on the die edge in bands, one band for each port, in port
order from the north. Within a band, the pins are placed for the shortest
wire to their logic, not in bit order. The east, north and south pins are placed
again in every run of the flow, so their positions within a band and the
band's ends can move between layouts (the ``rel0_*`` band ended at y 657.660
on top-route-13, the earlier layout of the same floorplan), and the chip must
take them from the LEF abstract of the release. East and west pins are
0.084 x 0.024 um shapes on M4, north and south pins 0.024 x 0.084 um shapes
on M5.

.. table:: Signal pins (final DEF of top-route-14)

   =====================================  =====  =====  ==========================  =============
   ports                                  edge   layer  span along the edge (um)    pitch (um)
   =====================================  =====  =====  ==========================  =============
   ``lnk0_*`` (133 pins)                  west   M4     y 586.332 to 634.236        0.096 or more
   ``lnkN_*``, each next N                west   M4     82.08 lower for each N,     0.096 or more
                                                        ``lnk7_*`` at 11.772 to
                                                        59.676
   ``lnkN_clk``                           west   M4     y 614.076 - 82.08 N
   ``rel0_*`` (170 pins)                  east   M4     y 581.052 to 629.724        0.288 or more
   ``rel1_*`` to ``rel7_*``               east   M4     in port order to the        0.288 or more
                                                        south, each within the
                                                        height of ``u_portN``,
                                                        ``rel7_*`` at 35.292 to
                                                        83.964
   ``core_clk``                           east   M4     y 332.652 (the middle of
                                                        the edge is 332.64)
   ``core_rst_n``                         east   M4     y 334.524
   ``ring_*`` (96 pins)                   north  M5     x 48.828 to 135.228         0.288 or more
   ``ring_clk``                           north  M5     x 91.452
   ``ring_rst_n``                         north  M5     x 131.196
   ``scan_in[71:0]``, ``scan_out[71:0]``  south  M5     x 1.308 to 225.084          0.288 or more
   ``scan_en``                            south  M5     x 147.036
   ``test_mode``                          south  M5     x 130.908
   =====================================  =====  =====  ==========================  =============

A link pin lies level with the pin of its partition across the 4.32 um strip
at the west edge, which holds for all 1,064 link pins, so adjacent link pins
can stand 0.096 um apart, as the partition's own pins do. Every other pin is
at least 0.288 um from its neighbour. ``core_clk`` and ``core_rst_n`` lie
between the bands of ``rel3_*`` and ``rel4_*``. The 2,668 signal pins are
those of the netlist and of the abstract.

Power
-----

``VDD`` and ``VSS`` are pins on M7: 26 straps each, 0.544 um wide at an
8.64 um pitch, running the full height of the block and 9 nm past its north
and south edges. The ``VDD`` straps are centred at x = 2.8 + 8.64 k um and
the ``VSS`` straps at x = 2.16 + 8.64 k um (k = 0 to 25). The chip's grid
must drop onto these straps from M8. The M6 straps and the M1 and M2 rails
also end at the east and west edges, where the DEF lists their ends as pin
shapes, but the block is analysed with its supply on the M7 straps alone.

The static IR drop limit of 3% on each rail is shared as 1% inside the
partition and 2% in the top's grid. Each level is analysed with ideal
supplies at its own pins (the top at its M7 straps, the partition at its M5
straps), and the two drops add at a partition's cells.

.. table:: Static IR drop (TT, workload activity)

   =====  ===============================  ==========================================
   rail   top (limit 2%)                   partition (limit 1%)
   =====  ===============================  ==========================================
   VDD    0.945%, 6.62 mV, at ``u_port0``  0.708%, 4.95 mV, at the pointer-store
                                           macro ``u_pointer_store.u_high``
   VSS    1.053%, 7.37 mV, at ``u_port0``  0.691%, 4.83 mV, at the pointer-store
                                           macro ``u_pointer_store.u_low``
   =====  ===============================  ==========================================

The figures are those of the release runs of the sign-off command, the top
with its supply at its M7 straps and the partition at its 29 M5 pin shapes
of each rail. The worst partition drop and the top's worst drop can meet at
one partition's cells, which gives at most 1.65% on VDD and 1.74% on VSS,
within the block's 3%. The block's 3% is counted from its M7 straps, so the drop in the chip's
grid above them is the chip's own share.

One partition draws 29.5 mW at TT in the workload run, by the same run.
The whole block draws 385.1 mW at TT in the workload run, by the top's
release run, which counts each partition with the 29.5 mW of its own run.

Clocks
------

Every clock is asynchronous to every other. The block contains all
synchronizers and bounds every crossing itself, so the chip needs no timing
exception between these clocks. ``lnkN_clk`` is forwarded by the link adapter
of link N and may differ from 1.0 GHz by 300 ppm either way. The block is
timed at the fastest such period, 999.7 ps.

.. table:: Clocks at the pins (``constraints/kobellite_rob.func.sdc`` and ``.shift.sdc``)

   ============  =========================  ========  ======  ===========  ===========
   clock         source                     func      shift   setup        hold
                                            period    period  uncertainty  uncertainty
   ============  =========================  ========  ======  ===========  ===========
   ``core_clk``  chip core clock, east      833 ps    10 ns   25 ps        10 ps
                 edge middle
   ``lnkN_clk``  link adapter N, west edge  999.7 ps  10 ns   30 ps        10 ps
                 on the band of ``lnkN_*``
   ``ring_clk``  chip ring clock, north     4.0 ns    10 ns   100 ps       10 ps
                 edge
   ============  =========================  ========  ======  ===========  ===========

The uncertainties are those that the block was closed with, and the chip's
jitter at each pin must stay within them. Insertion delay is the late
arrival of the rising edge at a register's clock pin, counted from the
block's pin through the trees of both levels, with the derates of the
constraints.

.. table:: Insertion delay from each clock pin (ps, release runs on top-route-14 and port-route-11)

   ============  ===============  ==============  =====  ===============  ==============  =====
   clock         SS mean          SS latest       skew   FF mean          FF latest       skew
   ============  ===============  ==============  =====  ===============  ==============  =====
   ``core_clk``  500.9            536.2           66.8   275.5            305.2           53.0
   ``lnkN_clk``  202.1 to 202.2   209.0 to 209.1  12.5   108.5            116.0           12.6
   ``ring_clk``  522.9            551.7           44.7   316.1            338.5           40.5
   ============  ===============  ==============  =====  ===============  ==============  =====

The ``core_clk`` and ``lnkN_clk`` rows are those of ``make targets-clocks``
(the check of commit 2069c7b), which timed the netlists and parasitics of the
two release runs flat and passed. The mean is taken over the sinks of both
levels outside the skew schedule, and the skew is the spread once each
scheduled offset is taken out. ``core_clk`` has 71,434 sinks (registers and
macro clock pins) and each link clock 4,781. The limits are 640 ps of
insertion and 120 ps of skew for ``core_clk``, and 380 ps and 60 ps for each
link clock. The clock pins of the 15 pool macros are scheduled 60 ps early
(Kobellite-ROB clocking, section "Skew schedule") and lie 65.2 ps early on
average at SS and 38.8 ps at FF.

``ring_clk`` has no limit, and the clock check does not judge it. Its row
comes from a flat timing session of the same netlists and parasitics, set up
as for the flat checks, over its 2,164 registers (180 at the top, 248 in each
partition), without offsets.

The top's trees end at the partitions' clock pins, where the partition's
trees start. ``lnkN_clk`` is not buffered at the top and reaches its
partition's pin across the link strip.

.. table:: Arrival at the clock pins of ``u_port0`` to ``u_port7`` (ps, release run of the top on top-route-14 with the partition's views)

   ============  ==============  ==============
   pin           SS              FF
   ============  ==============  ==============
   ``core_clk``  259.3 to 271.7  141.1 to 163.5
   ``lnk_clk``   12.7            6.1
   ``ring_clk``  422.7 to 448.6  252.5 to 286.9
   ============  ==============  ==============

These arrivals come from a timing session on the netlist and parasitics of
the top's release run in the functional mode, in which each partition is its
timing view of port-route-11.

Port budgets
------------

The block was closed against the port budgets of
``constraints/kobellite_rob.func.sdc``. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The core and ring
budgets are counted from the arrival of their clock at the register nearest
the mean arrival of the block's registers, so they include the block's
insertion delay. The link budgets are counted from ``lnkN_clk`` at the pin,
since the link clocks have no tree at the top.

.. table:: Port budgets in the functional mode

   ====================================  ==========  =========  ========  ========
   ports                                 clock       reference  max       min
   ====================================  ==========  =========  ========  ========
   ``lnkN_rx_valid``, ``lnkN_rx_sop``,   lnkN_clk    pin        450 ps    120 ps
   ``lnkN_rx_data`` (input)
   ``lnkN_credit`` (output)              lnkN_clk    pin        500 ps    0 ps
   ``relN_valid``, ``relN_data``,        core_clk    mean       330 ps    0 ps
   ``relN_sideband`` (output)
   ``relN_credit`` (input)               core_clk    mean       420 ps    0 ps
   ``ring_in_*`` (input)                 ring_clk    mean       2000 ps   0 ps
   ``ring_out_*`` (output)               ring_clk    mean       2000 ps   0 ps
   ``scan_in``, ``scan_out``             chain's     mean       250 ps    0 ps
                                         clock
   ``core_rst_n``, ``ring_rst_n``,       none                   750 ps
   ``lnkN_rst_n``                                               to the
                                                                first
                                                                flop
   ====================================  ==========  =========  ========  ========

An input delay is the time after the reference edge at which the input
settles, and an output delay the time that the chip needs after the pin
before its capturing edge. The scan ports are timed in the shift mode alone
and are false paths in the functional mode. A reset pin reaches only the
first flop of its synchronizer and has no hold check. ``scan_en`` and
``test_mode`` are held by case analysis in both modes and carry no budget.

.. table:: Worst slack of the top with these budgets (timing reports of the release run on top-route-14)

   ======  ======  =========  =========
   mode    corner  setup      hold
   ======  ======  =========  =========
   func    SS      +42.1 ps   +19.9 ps
   func    TT      +183.3 ps  +13.0 ps
   func    FF      +234.2 ps  +6.4 ps
   shift   SS      +475.7 ps  +19.9 ps
   shift   TT      +570.5 ps  +13.0 ps
   shift   FF      +621.5 ps  +6.4 ps
   ======  ======  =========  =========

The partitions are timed by their timing views in these sessions, and the
slack check passed with all 42 items. The flow's own timing of the same
layout, on its extracted parasitics at SS and FF together, gives
``core_clk`` setup +29.6 ps and hold +6.5 ps (run top-route-14). In the
functional mode at SS, the smallest margins at an output pin are 99.3 ps of
setup on ``lnk5_credit`` and 113.5 ps of hold on ``rel7_data[38]``, by the
timing of the top's release run.

Resets
------

Each clock domain has its own reset pin, active low and asynchronous, which
the block synchronizes in its own domain. A reset pin must stay low for at
least eight cycles of its clock with the clock running.

* ``core_rst_n`` clears the stream, pool, channel and counter state of the
  whole block. The senders must restart their sequence numbers with it, and
  the receiver of each release channel must grant its credits again, because
  a channel holds none after the reset. The links return no credit during
  the reset, and the beats that arrive meanwhile are discarded and counted.
* ``lnkN_rst_n`` drops the uncommitted beats of link N and clears its link
  counters. Stream state and committed beats survive, and the link's credit
  restarts once the reset ends.
* ``ring_rst_n`` returns the ring registers to their reset values and copies
  the configuration to the core again. Traffic continues.

The two FIFO pointers of a link are cleared together, or neither is, however
the core reset and that link's reset meet. At power-up the two resets must
overlap by at least eight cycles of the slower clock. The first
access taken after each reset is given in Kobellite-ROB specification,
section "Resets", and the full effect of each reset in Kobellite-ROB
interface, section "Resets".

Test
----

The block has 72 scan chains, stitched by location, each on one clock. The
top's own chains were stitched again after its clock tree, leaf by leaf.
Chain ``8N + c`` is chain ``c`` of ``u_portN``, and chains 64 to 71 are the
top's own. No chain crosses a clock domain. The flops of the reset
synchronizers that have an asynchronous clear (two at the top for each of
``core_rst_n`` and ``ring_rst_n``, two in each partition for its link reset)
are not scan flops and are on no chain.

.. table:: Scan chains (final netlists of the release runs on top-route-14 and port-route-11)

   ================================  ==============  =====================
   chains                            clock           flops a chain
   ================================  ==============  =====================
   ``8N`` to ``8N + 3``              ``core_clk``    1,073
   ``8N + 4`` to ``8N + 6``          ``lnkN_clk``    1,593
   ``8N + 7``                        ``ring_clk``    248
   64 to 69                          ``core_clk``    5,292
   70                                ``core_clk``    5,297
   71                                ``ring_clk``    178
   ================================  ==============  =====================

Each chain was traced in the final netlists of both release runs, from its
``scan_out`` pin back through buffers, pairs of inverters and flops to its
``scan_in`` pin, with the same counts as the stitching logs of both levels,
and every scan flop lies on one chain. The longest chain, 70, takes 5,297
shift cycles, 53.0 us at the 10 ns shift period. The block holds 111,779 scan
flops in all, 37,227 at the top and 9,319 in each partition.

.. table:: Test controls

   =============  ===========  ==========  =================================================
   pin            functional   shift       effect
   =============  ===========  ==========  =================================================
   ``scan_en``    0            1           selects the scan input of every scan flop and
                                           enables every clock gate, so that each chain
                                           shifts on every edge of its clock
   ``test_mode``  0            1           none in this version: the pin reaches each
                                           partition's pin through buffers and ends there
   =============  ===========  ==========  =================================================

The reset pins are held high while the chains shift, as in the scan-shift
simulation. The block defines no capture mode. The netlist carries the
chains, and no separate scan description is handed off.

Register ring
-------------

Every instance answers to the same stations. The top's ring stop is
station 8, a constant of the RTL, and each partition's station input is tied
to its index at the top (``u_port0`` is station 0), so the numbers are fixed
in the netlist of every instance. A stop serves a packet whose
``addr[11:8]`` equals its station and whose ``ack`` is low, and sets
``ack``. Every later stop passes a packet with ``ack`` set unchanged.

Four instances chained on one ring would therefore all claim stations 0 to
8, and the first instance in the chain would serve every packet, leaving the
registers of the other three out of reach. No chain order avoids this. The
chip must give each instance a ring of its own, either from its own ring
master or from a ring fabric that steers each packet to the instance that it
addresses, by a field outside the block's 12 address bits, and takes the
packet back from that instance's ``ring_out_*``. A packet takes ten ring
cycles from ``ring_in_*`` to ``ring_out_*`` of one instance. Stations 9 to
15 exist in no instance, and a packet for them leaves unserved, with
``ack`` low.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` and reads each of them back. The top's views refer
to the partition as the cell ``rob_port``, so the chip takes the partition's
views as well, under the same names with ``rob_port`` in place of
``kobellite_rob``. The GDS, netlist and parasitics are copies of the final
stage's files of top-route-14 and port-route-11, and the constraints are
those of the tree.

.. table:: Views of the top

   ===================================  =========  ====================================================
   view                                 corners    origin
   ===================================  =========  ====================================================
   ``kobellite_rob.gds``                           merged from the final DEF, the partition's GDS and
                                                   the kit's cell layouts (all three threshold
                                                   flavours); the pool and pointer-store macros are
                                                   empty cells
   ``kobellite_rob.lef``                           abstract of the final layout, with every used layer
                                                   closed but within 0.5 um of the boundary, where the
                                                   real shapes stand
   ``kobellite_rob_SS.lib``,            SS, TT,    timing model of the final layout with its extracted
   ``_TT.lib``, ``_FF.lib``             FF         parasitics, one corner a session, from the functional
                                                   constraints without the driving cells and derates
   ``kobellite_rob.v``                             netlist of the final layout, with the scan chains
                                                   stitched and the partitions as instances
   ``kobellite_rob_SS.spef``,           SS, TT,    extraction of the final layout; the kit has one set
   ``_TT.spef``, ``_FF.spef``           FF         of extraction rules, so the three files are the same
   ``kobellite_rob.func.sdc``,          func,      the block's constraints, one a mode
   ``kobellite_rob.shift.sdc``          shift
   ===================================  =========  ====================================================

The timing models of release 1.0 were written with ``scan_en`` and
``test_mode`` held low and the scan ports cut by false paths, as in the
functional mode, so they carry no arc on ``scan_in`` and time no scan input
in the shift mode. From commit e58d713 on, both levels' models are written
without that hold and those false paths, and carry setup and hold arcs on
``scan_in`` and ``scan_en``. The chip should time the shift mode with the
later views.

The read-back opens each view in a session of its own with the kit, and for
the top with the partition's views. Every item passed at both levels.

.. table:: Read-back of the views (``make handoff`` on the layouts of top-route-14 and port-route-11)

   ============  ===============================================  ===============================================
   view          ``kobellite_rob``                                ``rob_port``
   ============  ===============================================  ===============================================
   netlist       linked, 2,668 ports, 1,255,453 instances of      linked, 432 ports, 146,471 instances of 272
                 326 masters (1,119,779 fillers and taps)         masters (110,421 fillers and taps)
   GDS           one top cell over 362 cells, empty only          one top cell over 283 cells, empty only
                 ``fakeram_256x64``, ``fakeram7_256x32`` and      ``fakeregfile_64x64``
                 ``fakeregfile_64x64``
   LEF           block of 226.37 x 665.28 um, 2,668 signal pins   block of 125.28 x 77.76 um, 432 signal pins
                 as in the netlist, 2 supply pins                 as in the netlist, 2 supply pins
   Liberty       each corner 2,668 pins as in the netlist,        each corner 432 pins as in the netlist,
                 5,190 timing arc sets                            849 timing arc sets
   SPEF          each corner every loaded net annotated,          each corner every loaded net annotated,
                 738 unloaded outputs without wires               286 unloaded outputs without wires
   SDC           each mode read on the linked netlist, 10 clocks  each mode read on the linked netlist, 3 clocks
   ============  ===============================================  ===============================================

The timing models carry the clock tree latency of the block, and the chip
applies its own derates to them, as the top does to the partition. Shift
mode timing is not in the models. At both levels the model writer leaves out
the exceptions that name an end point, which are the crossing bounds, so the
models may be tighter than the level's own timing. The constraints
name the block's own cells and take the reference pins of their budgets from
the sign-off command's SDC procedures, so they serve to time the block alone
and not the chip.

Estimates and open checks
-------------------------

The pool macros (``fakeram_256x64``, ``fakeram7_256x32``) and the
pointer-store macros (``fakeregfile_64x64``) have typical timing views only
and no layout in the kit. The figures below rest on them and are estimates.

* Every setup and hold figure through a macro, timed with the typical view
  and a 10% derate at SS and FF: the bank read path (218 ps access), the
  macro input hold of the skew schedule's offset S1, and the pointer reads.
* Power and the partition's IR drop, since the macros' power is only what
  their Liberty and the sign-off configuration state (3.0, 1.8 and 1.5 mW a
  macro). The partition's worst drop lies at its pointer-store macros.
* The GDS, DRC and LVS, which take each macro as a black box by its LEF pins.

The following was not measured or checked on these layouts.

* The clock check of the release runs was that of commit 2069c7b. The later
  rules of the check for offset buffers, schedule rows and leaf groups were
  not run on them.
* IR drop was analysed statically with ideal supplies at each level's pins.
  Dynamic drop and electromigration were not analysed.
* Shifting through the chains was simulated on the placed netlists
  (``make scan-shift``), not on the final ones.
* Capture with the functional clocks is not constrained or timed.
* The views were read back one level at a time, not in a chip-level session.
* Four instances on one die: the ring steering above, the placement of the
  instances and the chip's grid over them have not been tried.

The partition is signed off. The top is not: the goal of no link stall cycles
in the workload run is open, at the figure that the README gives with its run
and commit, and the sign-off pending list gives the state of each open item. The README gives the verdict of the top's
release run.
