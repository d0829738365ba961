# Kobellite-ROB

Kobellite-ROB is the receive-side message reorder buffer of a training
accelerator's coherent scale-up port. It takes messages from eight links,
restores the sequence order of each of the 64 ordering streams of every link,
keeps early messages in a shared pool of 256 slots and releases every message on
the credit-based release channel of its port. It is built in ASAP7 for a
1.2 GHz core clock as one top level (`kobellite_rob`) holding eight copies of a
hardened port partition (`rob_port`), with 31 SRAM macros.

![placed top level](doc/images/kobellite_rob_placed.png)

The top level as placed: the eight partitions in a column on the west edge,
the five pool banks of three macros each in the east region.

![routed partition](doc/images/rob_port_routed.png)

The routed partition, with its two pointer-store macros side by side at the
north edge.

## Status

The design is **not signed off**. The partition (`rob_port`) is routed to
GDS and signs off: a whole run of the sign-off command on it gives SIGNOFF
PASS with 27 checks (commit 6ce80f0, layout built by the flow of 4753b5f;
excerpts in `runs/port_signoff.rst`, figures in `runs/signoff.csv`). The top is placed within its timing target
and has its clock tree, but is not routed: its detailed route was stopped at
35,550 violations, so there is no top GDS and no whole sign-off run of the
top. Figures come from the runs named, listed in `runs/runs.csv`; unless a row
says otherwise they were built by the committed flow from a clean build of
commit 4753b5f (RTL of commit 055d894).

| target | limit | measured | run |
|---|---|---|---|
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | port-route-9, 6ce80f0 |
| partition setup at SS, routed, all clocks | 0 | +26.2 ps at sign-off (+17.1 ps core, +85.3 ps link in the flow) | port-route-9 |
| partition hold at FF and SS, both modes | 0 | +7.9 ps at sign-off | port-route-9 |
| partition router DRC, overflow | 0 | 0, 0 | port-route-9 |
| partition power and IR drop | 1% drop | 29.8 mW, drop check passes (0.71% in port-route-8) | port-route-9 |
| partition hold cells | under 6% | 4.20% | `make targets-hold-port` |
| partition utilization | 64% | 64.2% placed, 68.8% routed | `make targets-utilization` |
| top core_clk setup at SS, placed | within 42 ps | -1.1 ps (one end) | top-place-36 |
| top core_clk setup at SS, clock tree | 0 | -94.6 ps, 115 ends (clock gate enables, open) | top-clock-6 |
| top core_clk setup at SS, global route | 0 | -496.4 ps after repair (open) | top-route-3 |
| top hold after the clock tree, SS and FF | 0 | +3.4 ps | top-clock-6 |
| top hold cells | under 6% | 0.46% at the clock stage | top-clock-6, `make targets-hold-top` |
| core_clk insertion, skew across both levels | 640 ps, 120 ps | 538 to 601 ps, 63 ps at SS | top-clock-3 (doc/clocking.rst) |
| lnk_clk insertion to the partition's registers | 380 ps | 174 to 205 ps at SS | top-clock-3 |
| SLVT share | 28% of cells | 0.5% over all levels | `make targets-slvt` |
| outline | about 3:1 | 222.05 x 665.28 um, 3.00:1 | `make targets-outline` |
| channels between partitions | under 10 um | 4.32 um | `make targets-channels` |
| placed cells, all levels | about 290,000 | 431,650 (open) | `make targets-cells` |
| bypass latency, no contention | 9 core cycles | 7.75 cycles | `make targets-latency` |
| held first beat, no contention | 13 core cycles | 10.88 cycles | `make targets-latency` |
| link stall cycles, workload run | 0 | 11 (open) | bench workload |
| testbench runs | 12 of 12 pass | 12 of 12 pass, also on the partition's netlists from random and all-ones starts | sign-off bench and gatesim, 6ce80f0 |
| coverage, lines and branches | 90% | 100% and 100% at both levels | runs/coverage.rst |
| mutants at the partition | 26 of 30, 14 of 20 control | 30 of 30, 14 of 20 | sign-off mutants |
| mutants at the top | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | sign-off mutants on 9de7061 |
| scan shift, every chain of both levels | pass | pass (72 chains at the top) | `make scan-shift` |
| no control output unknown after reset | pass | pass, RTL and placed netlists | `make reset-x` |

Commit names 4753b5f, 6ce80f0, 055d894, 9de7061 and 506ff09, here and in
the run records of `runs/`, belong to a work session whose commits did not
land. Their content landed unchanged in commits 6f15c62 to 60e03a6 and the one
that adds this paragraph; the figures are rebuilt on the landed history as
runs are made again.

Open items and their figures are in `signoff/pending`. The main ones:

- The top's routing. After the clock tree the top misses `core_clk` by
  94.6 ps at clock gate enables, which the tree reaches before their
  registers, and by about 500 ps on global routes, where wires detour around
  the bank column. Detailed routing did not converge.
- The workload run stalls its links for 11 cycles against a goal of 0.
- A stream that never leaves the draining state sends all its traffic through
  the pool (a review case still open).
- The top is 2.8 times its estimated cell count.
- Flat timing and the flat clock check across both levels need the routed
  top and have not been run on routed data.
- The RTL is not frozen, since the top's timing fixes may still touch it.

## Building

`make flow` synthesizes both levels, routes the partition to its views,
places the top, writes the layout pictures and runs the floorplan check.
`make gds-top` goes on through the top's clock tree, routing and GDS, and
`make signoff` rebuilds every level to GDS and runs the sign-off command at
each level and the project's own checks (outside CI; the top does not yet
route, so it stops there).
`make test` runs the unit benches, and is the test command that CI calls.
`make targets` runs the project's own checks of the targets that the sign-off
command does not measure (doc/targets.rst), `make scan-shift` and
`make reset-x` the scan and reset simulations, and `make model` the protocol
models (not in CI). `bash .ci/run` runs everything that CI runs. Stages are
redone only when their inputs change; `make BUILD=folder ...` builds in
another folder.

The project needs the machine's `signoff` command, which is its sign-off, and
the installed synthesis, layout, simulation and equivalence tools; `tools/`
holds everything that names them, with their versions and the steps each
runs. The open tools used are Verilator, OpenROAD, OpenSTA, KLayout, Yosys,
Rumur and ImageMagick.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers, resets and colliding requests
- `doc/clocking.rst`: clock trees at both levels and the skew schedule
- `doc/floorplan.rst`: floorplan, pins, macros, power grid, routing and views
- `doc/targets.rst`: the project's own target checks
- `doc/protocol_models.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
