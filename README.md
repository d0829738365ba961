# Kobellite-ROB

Kobellite-ROB is the receive-side message reorder buffer of a training
accelerator's coherent scale-up port. It takes messages from eight links,
restores the sequence order of each of the 64 ordering streams of every link,
keeps early messages in a shared pool of 256 slots and releases every message on
the credit-based release channel of its port. It is built in ASAP7 for a
1.2 GHz core clock as one top level (`kobellite_rob`) holding eight copies of a
hardened port partition (`rob_port`), with 31 SRAM macros.

<img src="doc/images/kobellite_rob_routed.png" width="160" alt="routed top level">

The routed top level from its GDS (run top-route-14, `make picture-top`): the eight partitions in
a column off the west edge, the fifteen pool macros in one column in the east
region, and the write side of the pool between them.

## Status

**Release 1.0 is commit 2069c7b, and the design is not signed off.** The
partition (`rob_port`) is signed off: its release run of the sign-off
command, on a clean rebuild of that commit, gives SIGNOFF PASS with 29
checks. The top (`kobellite_rob`) is not: its release run on the same build
gives SIGNOFF FAIL with 28 checks passing (`runs/release_1_0.rst`): it fails
only on the goal of no link stall cycles, open at 2,875 cycles, and on the
record check, since the top's recorded figures are those of an earlier
layout (see Open). Commit 6eca61d, part of
the release, fixed an order violation and a deadlock under credit
back-pressure that the pipeline protocol model found.

After the release, the top was rebuilt as run top-route-15 (commit e58d713):
the partition's timing views now carry the scan arcs, which the release's
lacked, so the top times the partitions' scan inputs, and repairs them with
25 ps of hold margin in the shift mode (`runs/flat_shift_hold.rst`). Flat
timing of both levels then passes in both modes, and the clock check, the
layout checks, scan shift, reset-x and `make handoff` pass on the new layout.
The top's whole sign-off run on top-route-15 (commit e58d713, with
`RECORD=1`) gives SIGNOFF FAIL with 26 checks passing: setup +30.8 ps, hold
+6.4 ps, DRC, LVS, routing, IR drop, equivalence, clocks and the constraint
audit pass, and the link stall goal is open. It failed on crossings, since
the new scan arcs make the scan inputs read as asynchronous, which the static
crossings listed after it mend (a run of that check alone then passed, 8 of
8), and on levels, since no whole run of the partition was made in the same
build folder. Its figures are now the top's rows of `runs/signoff.csv`; their
power figure (148.6 mW) leaves out the partitions' share, because the
levels check adds it only beside the partition's own run, so a release run
with both levels will read about 385 mW and fail the record check on power
until the top is recorded again beside the partition's run.

Layout figures come from runs port-route-11 and top-route-14, built by the
committed flow from the RTL of commit 6eca61d (the partition's RTL is that of
8a2c8d5), and repeated exactly by the release rebuild from a clean checkout
of commit 2069c7b, unless a row names top-route-15, the layout of commit
e58d713. The run and commit behind each figure are in the table.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | release run, commit 2069c7b (`runs/release_1_0.rst`) |
| partition setup, all clocks, SS | 0 | +18.6 ps at sign-off; +10.5 ps core and +78.7 ps link in the flow | release run; port-route-11 |
| partition hold, both modes, FF and SS | 0 | +5.3 ps at sign-off; +5.5 ps in the flow | release run; port-route-11 |
| partition router DRC, overflow | 0 | 0 violations, no gcell edge short of tracks; DRC and LVS of the GDS pass | port-route-11; release run |
| partition power, IR drop | 1% drop | 29.5 mW, 0.71% (VDD) | release run |
| partition die area | at most 9,750 um2 | 9,741.8 um2 (125.28 x 77.76 um) | release run |
| partition hold cells | under 6% | 2.99% of cell area | `make targets-hold-port`, port-route-11 |
| partition utilization | 64% | 64.0% placed | `make targets-utilization`, port-route-11 |
| partition coverage | 90% of lines and branches | 100% (594 lines, 275 branches) | release run |
| partition mutants | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 | release run |
| top whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL with the release bars: 28 checks pass; goals (link stall) and record (stale) fail | release run, commit 2069c7b |
| top whole sign-off run on top-route-15 | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass (setup +30.8 ps, hold +6.4 ps); crossings (since listed), levels (no partition run beside it) fail; link stall goal open | whole run with `RECORD=1`, commit e58d713 (`runs/flat_shift_hold.rst`) |
| top setup, all clocks, SS | 0 | +42.1 ps in the release run's reports; +29.6 ps core and +99.2 ps link in the flow | release run; top-route-14 |
| top hold, both modes, FF and SS | 0 | +6.4 ps in the release run's reports; +6.5 ps in the flow | release run; top-route-14 |
| top router DRC, overflow | 0 | 0 violations, no gcell edge short of tracks; DRC and LVS of the GDS pass | top-route-14, `make check-route-top`; release run |
| top power, IR drop | 2% drop | 385.1 mW; 0.945% (VDD), 1.053% (VSS) | release run |
| top die area | at most 150,600 um2 | 150,598 um2 (226.37 x 665.28 um) | top-route-14 |
| top coverage | 90% of lines and branches | 100% of lines and branches | release run |
| top mutants | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | release run |
| top hold cells | under 6% | 1.43% of cell area (1.33% on top-route-14) | `make targets-hold-top`, top-route-15 |
| SLVT share | at most 28% | 0.7% top, 0.3% partition, 0.4% all levels | `make targets-slvt`, top-route-14 |
| outline | about 3:1 | 226.37 x 665.28 um, 2.94:1 | `make targets-outline`, top-route-14 |
| channels between partitions | under 10 um | 4.32 um | `make targets-channels`, top-route-14 |
| clock insertion and skew, skew schedule | 640/120 ps core, 380/60 ps link, offsets within 100 ps | 533.6/64.8 ps core and 209.0/12.5 ps link at SS, 305.5/54.2 ps core at FF; macro offset -65.4 ps (SS), -38.9 ps (FF) | `make targets-clocks` on the sign-off run of top-route-15 and the partition's release run (commit e58d713) |
| flat timing, both levels, both modes, SS and FF | 0 | setup met; hold +5.3 ps at FF in both modes (inside `u_port0`) | `make targets-flat` on the same runs (commit 594ae82) |
| bypass latency, no contention | 9 core cycles | 7.75 cycles | `make targets-latency`, commit 6eca61d |
| held first beat, no contention | 13 core cycles | 10.88 cycles | `make targets-latency`, commit 6eca61d |
| link stall cycles, workload run | 0 | 2,875 (open) | sign-off bench, release run |
| synthesized top | about 35,000 cells | 104,659 (open; the size check's ceiling is 105,000) | top synthesis, commit 6eca61d |
| placed cells, all levels | about 290,000 | 424,299 (open) | `make targets-cells`, top-route-15 and port-route-11 |
| hand-off views | every view read back | 22 of 22 views of both levels read back | `make handoff` on the layouts of port-route-11 and top-route-15 (commit e58d713) |
| scan shift, every chain | pass | pass, 8 chains in the partition and 72 at the top | `make scan-shift`, port-route-11 and top-route-15 (commit e58d713) |
| no control output unknown after reset | pass | pass, RTL and placed netlists of both levels | `make reset-x`, commit e58d713 |

## Open

Every open item is listed with its figure in `signoff/pending`.

- **Link stall goal.** The workload run stalls its links for 2,875 cycles
  against a goal of 0: none in its own window, 1,045 in the mixed window (the
  banks are busy 91% of the cycles with 2.3 writes a cycle against 1.67) and
  1,830 in the busy window (one five-beat stream a port with every fourth
  message early; the held message's write-then-read turnaround leaves the
  channel idle about five cycles a group against four spare). Three changes
  were made at the cause, each recorded in `runs/throughput.rst` with its
  figures: the pool arbiter's full write stage, deferred messages for
  draining streams, and deferred eligibility on the channel's start. The top
  is open in sign-off on this goal alone among its functional items.
- **Size.** The top synthesizes to 104,659 cells against the requirements'
  estimate of 35,000, and all levels hold 424,035 placed cells against about
  290,000. The specification's Size section gives the cells by unit and by
  origin, and the planned size of 105,000, which leaves the top 341 cells of
  room under the size check's ceiling.
- **Mutant survivors.** Control mutants 92 and 99 survive at the partition
  and 9, 22 and 26 at the top, each listed with its reason; the command's
  proof did not try the top's ("design too large").
- **A pool head may pass a queued bypass message of its stream in one
  cycle.** Found by reasoning, and by no test or model: the bypass head's
  stream check is registered, so in the cycle after the last beat of an
  eligible deferred message loads, a pool head of that stream that has just
  reached the lane could start through the unchecked path while a bypass
  message of its stream is still queued. A channel change that also checks
  the queued bypass entries passed the bench, but synthesized to 105,043 to
  105,384 cells, over the ceiling, so it is not in.
- **Scan inputs in the functional mode.** With the scan arcs in the
  partition's views, the sign-off command's crossing search reads each scan
  input into a partition as an asynchronous input in the functional mode.
  They are listed as static crossings, which the command takes on their
  reason without verifying them; the equivalence check, which compares the
  netlist with the RTL at `scan_en` = 0, is what shows that they cannot
  reach an output there.
- **Review finding DR-22** stays open: a back-to-back stream after a run of
  three or more tickets sends its in-order arrivals through the pool.
- **The top's record** in `runs/signoff.csv` is from its whole run on
  top-route-15, but its power figure lacks the partitions' share (see
  Status); a `RECORD=1` run of the top beside the partition's whole run in
  one build folder is still to be made.

## Release 1.0

Release 1.0 is commit 2069c7b, rebuilt from a clean checkout with an empty
build folder and judged with `make signoff RELEASE=1`'s commands, one level
at a time (`runs/release_1_0.rst`). The partition's run gives SIGNOFF PASS;
the top's gives SIGNOFF FAIL on goals and record alone, and the top is not
signed off. Of the project's checks on the release build, the layout, clock, latency,
scan-shift and reset-x checks pass, placed cells is a listed miss, and flat
timing fails in the shift mode by 10.6 ps of hold (see Open). An earlier release attempt on commit 4ebf39d is recorded there
too: its top run was killed for memory beside a second top run.

## Building

`make flow` synthesizes both levels and routes both to their final stage (the
partition first, since the top reads its views), writes the layout pictures
and runs the floorplan check; `make check-route-port check-route-top` checks
the routed levels and `make gds-top` merges the GDS of both. `make handoff`
writes the hand-off views of both levels into `build/handoff` and reads each
back (`doc/integration.rst`). `make signoff` rebuilds every level to GDS and
runs the sign-off command at each level and then the project's own checks;
`make signoff RELEASE=1` applies the command's release bars, under which an
open item fails. A whole run of the top takes about four and a half hours.
`make test` runs the unit benches and is the test command that CI calls.
`make targets` runs the project's own checks of the targets that the sign-off
command does not measure (`doc/targets.rst`), `make scan-shift` and
`make reset-x` the scan and reset simulations, and `make model` the protocol
models (not in CI). `bash .ci/run` runs everything that CI runs. Stages are
redone only when the content of their inputs changes; `make BUILD=folder ...`
builds in another folder.

The project needs the machine's `signoff` command, which is its sign-off, and
the installed synthesis, layout, simulation and equivalence tools; `tools/`
holds everything that names them, with their versions and the steps each
runs (`tools/README.rst`). The open tools used are Verilator, OpenROAD,
OpenSTA, KLayout, Yosys, Rumur and ImageMagick.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers, resets and colliding requests
- `doc/clocking.rst`: clock trees at both levels and the skew schedule
- `doc/floorplan.rst`: floorplan, pins, macros, power grid, routing and views
- `doc/integration.rst`: integration notes for the chip team, with the hand-off views
- `doc/targets.rst`: the project's own target checks
- `doc/protocol_models.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
