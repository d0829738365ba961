Kobellite-ROB target checks
===========================

The targets of the Kobellite-ROB implementation requirements that the sign-off
command does not measure are held by short scripts in ``scripts/``. Each
script reads one layout, report or log, prints the measured figure with the
file that it read, and exits with a nonzero status and a line that begins with
``FAIL`` when the target is missed or when its input is missing or cannot be
parsed. The make targets are defined in ``scripts/targets.mk``. They read the
levels in ``TARGETS_LEVELS`` (default ``$(BUILD)``) and the sign-off runs in
``SIGNOFF_OUT`` (default ``build/signoff``), and write their logs to
``TARGETS_OUT`` (default ``$(BUILD)/targets``). A target passes only on a
zero exit status, a ``PASS`` line and no ``FAIL`` line.

.. table:: Checks

   ===================  =============================  ==================================  ================================  =====
   make target          script                         input                               limit                             item
   ===================  =============================  ==================================  ================================  =====
   targets-hold-port    ``hold_cell_area.tcl``         partition, last repaired DEF        hold cells under 6% of cell area  11
   targets-hold-top     ``hold_cell_area.tcl``         top, last repaired DEF              hold cells under 6% of cell area  11
   targets-slvt         ``slvt_share.sh``              threshold reports, last stage of    SLVT at most 28% of cells, per    14
                                                       both levels                         level and over all levels
   targets-utilization  ``partition_utilization.tcl``  partition ``placed.def``            64%, held to 62 to 66%            7
   targets-channels     ``partition_channels.tcl``     top, last DEF                       every channel under 10 um         7
   targets-outline      ``outline_ratio.tcl``          top, last DEF                       3:1, held to 2.7 to 3.3           7
   targets-cells        ``placed_cells.sh``            last DEF of both levels             290,000 cells, held to 15%        5
   targets-latency      ``latency.sh``                 log of the monitored latency run    9 and 13 core cycles              13
   targets-clocks       ``clock_tree.tcl``             sign-off runs of both levels, skew  see "Clock trees"                 9, 10
                                                       schedule
   targets-flat         ``flat_timing.tcl``            sign-off runs of both levels        no negative setup or hold slack   6, 11
   targets-clocked      ``check_clocked.tcl``          last DEF of both levels, with       every register gets an active     6, 11
                                                       each mode's constraints             clock edge
   ===================  =============================  ==================================  ================================  =====

The last stage of a level is the latest of ``placed``, ``clock``, ``route``
and ``final`` for which the level has a DEF, and the last repaired stage the
latest of ``clock``, ``route`` and ``final``, since hold repair runs with the
clock tree. ``make targets-rob_port`` and ``make targets-kobellite_rob`` run
the checks of one level, and ``make -k targets`` runs them all.

Layout targets
--------------

Hold cells
~~~~~~~~~~

Hold repair names every buffer that it inserts ``hold`` followed by a number,
and no other step of the flow uses that name, so the hold cells are found by
name. Their area is taken over the area of all standard cells of the level.
Taps, fillers and end caps are left out of both, and so are macros and
partitions. A level without a repaired stage fails, since a placed stage has
had no hold repair to measure.

SLVT share
~~~~~~~~~~

The flow writes a threshold report with each stage (``STAGE.threshold``), one
line for each of ``R``, ``L`` and ``SL`` with the count of standard cells of
that flavour and its share. The check holds the top and the partition to the
limit, and also the whole die, counted as the top and eight partitions.

Partition utilization
~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of all instances (cells, taps and macros) over the
core, as the floorplan sizes it. The floorplan sets the core for 64% from the
synthesized cells, with flops at the area of their scan twins, and placement
repair then adds or removes a point or so. The check therefore reads the
placed stage and holds it to 62 to 66%. The clock tree and the hold cells that
follow add about two more points, which are not counted against the floorplan
target.

Channels and outline
~~~~~~~~~~~~~~~~~~~~

A channel is the vertical gap between two neighbouring partitions in the
column, taken from the placed partition instances in the top's DEF. Every one
of the seven must be open (above 0 um) and under 10 um, and neighbours must
overlap in x. The outline is the die's height over its width. The height is
set by the partition column, and the width is a third of it unless the
partition column, the pool column and the strips beside it need more, so the ratio can fall a little below 3.
The target of about 3:1 is held to within 10% (2.7 to 3.3).

Placed cells
~~~~~~~~~~~~

The count takes every placed component of a DEF except taps, fillers,
decaps, macros and partitions. The whole is the top's count plus the number of
partitions that the top places times the partition's count, and it must lie
within 15% of the 290,000 cells that the requirements estimate (35,000 at the
top and 32,000 in each partition). A component without a placement status
fails the check.

Clocked registers
~~~~~~~~~~~~~~~~~

``check_clocked.tcl`` reads the last DEF of one level with the constraints of
one mode and fails when no clock's active edge reaches the clock pin of a
register. The active edge is taken from the register's clock-to-output arcs.
``make targets-clocked`` runs it for both levels in both modes, the top with
the partitions as their timing views, so each run covers the registers of its
own level. The failure lists the registers without a clock by name, with the
bit indices left out.

Latency
-------

The latency run of the top-level bench is made with a monitor beside it
(``make sim-latency``). The bench lists every message that it measures, with
the message whose FIFO read starts the count (the message itself on the bypass
lane, its filler when it is held) and its limit. The monitor counts core clock
edges from the header's read into the head register of link FIFO 0 (cycle 0)
to the first beat on channel 0, and prints the worst count of each kind:

.. code-block:: text

   latency from read: worst bypass 7 cycles (...)
   latency from read: worst held 13 cycles (...)

Messages that the run sends during a long drain are printed too, but are held
to no limit, because both limits apply without contention. The monitor raises
an error for a message over its limit and for one without a read or a release
to count. The check fails when either figure is over its limit or missing,
when the log holds an error, or when the run did not end with ``BENCH PASS``.
``make targets-latency`` runs the simulator first and reads
``$(BUILD)/sim/latency_monitor.log``, and ``LATENCY_LOG`` selects another log.

The bench's own latency checks, which the sign-off run also makes, see only
the pins. They place each bound 4 link cycles and 3 core cycles after the pin
edge of the message's last beat, before the 9 or 13 core cycles. A filler that
follows a five-beat held message closely is read up to 2.3 core cycles later
than that, so the bench checks only the gaps between such a held message's
beats and leaves its latency and its filler's to the monitor.

Flat timing
-----------

Both checks below time the whole hierarchy flat, in a static timing session
of their own. The session reads the libraries of both levels at SS and FF, the
top's final netlist and the partition's, links the top with every partition
copy as its netlist, reads the constraints of the top
(``constraints/kobellite_rob.MODE.sdc``) with the clock tree taken as built,
and then reads the parasitics of each corner. The inputs are the folders of a
whole sign-off run of each level (``OUT/layout/final.v`` and
``OUT/parasitics/SS.spef`` and ``FF.spef``), given by ``FLAT_TOP`` and
``FLAT_PORT``.

The timer keeps one set of parasitics for a corner, and every ``read_spef``
replaces the set read before it, with ``-path`` too. ``scripts/merge_spef.py``
therefore writes one file a corner to ``FLAT_PARASITICS``: the top's nets, and
the partition's once for each of ``u_port0`` to ``u_port7`` under its instance
name. A net that crosses a partition pin becomes one net under the top's name,
its two halves joined at an internal node where the pin was, because the timer
looks a driver's parasitics up under the highest net above it. A merged file is
kept with the checksums of its sources and made again when they change. The
session fails when the driver of a net with a load has no parasitics, or only
some; an unloaded output, such as a half adder's unused carry, is left out.

The constraints are read before the parasitics, because a load set on a net
that already has parasitics is not applied to it. The reference pins of the port
budgets are then chosen from clock arrivals without wires, but every delay is
timed with the parasitics.

Clock trees
~~~~~~~~~~~

The sinks of a clock are the clock pins of its registers, less the clock
gates, and the clock pins of the macros that it reaches. The arrival at a sink
is the late arrival of the rising clock edge, with the derates that the
constraints set, in the functional mode at SS and at FF. Each corner is
judged on its own, because extremes taken over a session with both corners
loaded pair the early arrival at FF with the late one at SS.

.. table:: Clock limits (item 9)

   ============================  ===============  ======
   clock                         insertion delay  skew
   ============================  ===============  ======
   ``core_clk``                  640 ps           120 ps
   ``lnk0_clk`` to ``lnk7_clk``  380 ps           60 ps
   ============================  ===============  ======

The skew schedule (``flow/kobellite_rob/skew_schedule.tsv``) is a
tab-separated file with the header ``pins``, ``offset_ps``, ``path``. The
``pins`` field is a pattern over the full names of clock pins, with the
hierarchy divided by ``/``, in which ``*`` and ``?`` are the only wildcards,
because pin names carry bus brackets. The offset is in ps from balanced
arrival, positive later, and is set at SS. An offset is made of tree buffers and
wires, so it shrinks with the tree at FF: there, each row's offset is scaled by
the ratio of balanced arrival at FF to that at SS. A sink takes the first row
that matches it.

Balanced arrival is the mean arrival of the sinks outside the schedule.
Insertion delay is the latest arrival of any sink. Skew is the spread of the
arrivals after each scheduled sink's offset is taken off, and the spread of
the sinks outside the schedule alone must meet the same limit. A row's
measured offset is the mean arrival of its sinks less balanced arrival. It
must lie within 25 ps of the row's offset at that corner, which is about the delay of one
buffer of the tree at SS, and within 100 ps of balanced arrival (item 10), as
must the offset written in the row. A row that matches no sink, a row that
cannot be parsed and a missing schedule fail the check. When the schedule is
missing, the clocks are still measured and printed. The check also holds the
layout to the schedule in both directions, by the offset buffers of the top's
clock stage and by leaf groups, as Kobellite-ROB clocking, "Skew schedule"
gives. ``ring_clk`` has no limit in the requirements, so its insertion delay
and skew are printed but not judged.

Worst paths
~~~~~~~~~~~

``flat_timing.tcl`` runs once for each mode (``targets-flat-func`` and
``targets-flat-shift``). For each corner and each path group (one for every
capturing clock, and the groups of the bounded crossings, gated clocks and
asynchronous checks) it writes the worst setup and the worst hold path in
full to ``TARGETS_OUT/flat_MODE.rpt``, prints one line for each, and fails
on any negative slack or when no constrained path is found.

The top's constraints bound only the crossings of the top's own logic, so
the flat session applies the crossing bounds of the partition's constraints
of the same mode to every partition instance, with that port's link clock.

In the shift mode ``scan_en`` is held at 1 only at the ``SE`` pins of the
scan flops, which the constraints find by their scan input, and has a budget
at its port like the scan inputs. Held at the port, it would reach the test
enable of every clock gate, and the timing tool passes no rising edge through
a gate whose test enable is held at 1. Every register behind a clock gate
would then be untimed and left out of the mean clock arrival that the scan
ports' budgets count from. The session fails if the shift constraints hold the
``scan_en`` port by case analysis.

Before the levels are routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets-stub`` writes a stand-in for the two sign-off folders into
``TARGETS_OUT/stub``: the netlist of each level's last DEF and parasitics
estimated from its placement, the same for SS and FF because the kit has one
set of wire rules. Flat timing then runs with
``FLAT_TOP=$(TARGETS_OUT)/stub/kobellite_rob`` and
``FLAT_PORT=$(TARGETS_OUT)/stub/rob_port``. Figures from the stand-in are
estimates.

Negative cases
--------------

``make targets-negative`` writes one bad input for each check into
``TARGETS_OUT/cases``, made from the current layouts or typed in by
``scripts/negative_cases.sh``, and runs the check on it. The target fails
unless every check fails on its case with a ``FAIL`` line.

.. table:: Negative cases

   ===========  ==============================================================
   check        bad input
   ===========  ==============================================================
   hold cells   the partition's repaired DEF with every eighth logic cell
                renamed as a hold buffer
   utilization  the partition's placed DEF with one more row 125 um east of
                the core
   channels     the top's DEF with ``u_port7`` moved 12 um south
   outline      the top's DEF with a square die
   SLVT         a threshold report with 30% SLVT cells
   cells        the top's DEF given as the partition's
   latency      a latency log with a held first beat at cycle 14
   clocks       a skew schedule with an offset of 150 ps
   flat timing  a sign-off folder without parasitics
   clocked      the partition's shift constraints with ``scan_en`` held at 1
                at the port
   ===========  ==============================================================

``make targets-negative-clocks`` holds the clock check to the layout. Its
cases are timed flat on the sign-off runs that ``targets-clocks`` reads, so
each takes a whole timing session, and each must fail with the ``FAIL`` lines
that the table names.

.. table:: Negative cases of the clock check

   ==================  ===================================================  ===========================
   case                bad input                                            expected failure
   ==================  ===================================================  ===========================
   schedule_empty      a skew schedule with no rows                         ``FAIL unscheduled``
   schedule_unlisted   a skew schedule whose row names only the data        ``FAIL unscheduled``
                       macros, so the side macros' offsets are not listed
   schedule_unapplied  the skew schedule with a row of +20 ps for the       ``FAIL applied``
                       banks' ``op_*`` registers, which hang on the
                       ordinary tree
   clock_moved         the top's sign-off layout with the buffer of bank    ``FAIL offset`` and
                       0's high data macro fed two nets higher in the       ``FAIL group``
                       tree, and the leaf buffer of
                       ``u_core_reset_pipe.stage[18]`` two nets higher
   ==================  ===================================================  ===========================

The buffers of ``clock_moved`` are found by walking up the tree from the
macro's and the register's clock pins, since the tree's names change with
every build. Each moved input pin is added to the parasitics of its new net
through 1 ohm from the net's driver, so that every loaded driver stays
annotated, and its node in the old net is kept with its wire.
