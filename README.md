# Kobellite-ROB

Kobellite-ROB is the receive-side message reorder buffer of a training
accelerator's coherent scale-up port. It takes messages from eight links,
restores the sequence order of each of the 64 ordering streams of every link,
keeps early messages in a shared pool of 256 slots and releases every message on
the credit-based release channel of its port. It is built in ASAP7 for a
1.2 GHz core clock as one top level (`kobellite_rob`) holding eight copies of a
hardened port partition (`rob_port`), with 31 SRAM macros.

<img src="doc/images/kobellite_rob_routed.png" width="160" alt="routed top level">

The routed top level from its GDS (run top-eco-2, `make picture-top`): the eight partitions in
a column off the west edge, the fifteen pool macros in one column in the east
region, and the write side of the pool between them.

## Status

**Release 1.0 is commit 2069c7b. The design of commit 2609665 and later is
signed off at the partition and not at the top, whose whole sign-off run on its current layout gives SIGNOFF OPEN on two listed items.** After the release, nine faults reported from
verification at the ports were mended in the RTL and the shift-mode
constraints (`runs/verification_repairs.rst`): the gap timer, the shared slot
grant, the link FIFO's behaviour under core resets and resets that meet, the
order of pool and queued messages, the latency of a held message that is still
being written, the top ring's status holds under a core reset, and the
registers behind clock gates that the shift mode left unclocked
(`runs/top_route_16.rst`). The ring copies of the top's status counters were
then kept through a ring reset (commits f9b2aec and e535d60,
`runs/ring_copies.rst`, `runs/ring_restart.rst`).

The free list gives shared slots from a queue of free slots, and every port
that needs one is served in the same cycle while enough are free, so no early
arrival is dropped while a shared slot is free (commit 2609665,
`runs/shared_slot_queue.rst`); a case of the free list's unit bench checks
it. The top synthesizes to 106,113 cells
(105,430 before). Both levels were laid out again by the committed flow: the
partition's layout is that of port-route-13, and the top's is run top-eco-2,
its route and ECO stages. The top's mutant check then drew a survivor in the
pool arbiter, which a longer `pool_race` run now catches (commit f5f93b2).

The partition (`rob_port`) was judged by a whole sign-off run with `RECORD=1` on commit e250b4e: SIGNOFF PASS with 28 checks. The top's whole run with `RECORD=1` on top-eco-2 (commit e250b4e), started
after its GDS was built, gives SIGNOFF OPEN: 27 checks pass, the timing audit
among them (setup +14.8 ps, hold +5.1 ps, 393.3 mW, IR 0.96%/1.07%, DRC, LVS,
levels), and two items stay open, both listed in `signoff/pending`: the
mutant bar (24 of 30 on the bench of e250b4e, 25 with that of f5f93b2,
against 26) and the link stall goal (1,274 cycles against 0)
(`runs/shared_slot_queue.rst`).

Figures come from runs port-route-13 and top-eco-2, built by the committed
flow, and from the whole sign-off runs on them (commit e250b4e), unless a row
names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | whole run with `RECORD=1` on port-route-13, commit e250b4e (`runs/shared_slot_queue.rst`) |
| partition setup, all clocks, SS | 0 | +35.5 ps at sign-off; +27.2 ps core and +86.6 ps link in the flow | same run; port-route-13 |
| partition hold, both modes, FF and SS | 0 | +5.1 ps at sign-off; +5.1 ps in the flow | same run; port-route-13 |
| partition router DRC, overflow | 0 | 0 violations; DRC and LVS of the GDS pass | flow log of port-route-13; same run |
| partition power, IR drop | 1% drop | 30.1 mW, 0.71% (VDD), 0.69% (VSS) | same run |
| partition die area | at most 9,750 um2 | 9,741.8 um2 (125.28 x 77.76 um) | same run |
| partition hold cells | under 6% | 3.58% of cell area | `make targets-hold-port`, port-route-13 |
| partition utilization | 64% | 64.1% placed | `make targets-utilization`, port-route-13 |
| partition coverage | 90% of lines and branches | 100% (593 lines, 270 branches) | same run; the same with the bench of f5f93b2 (`--only bench,coverage,mutants,gatesim`) |
| partition mutants | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 | same run; the same with the bench of f5f93b2 |
| top whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the timing audit (clocks, sdc, constrained, exceptions) among them; open: mutants and the link stall goal, both listed | whole run with `RECORD=1` on top-eco-2, commit e250b4e (`runs/shared_slot_queue.rst`) |
| top setup, all clocks, SS | 0 | +14.8 ps at sign-off (func SS); +15.7 ps core and +106.9 ps link in the flow | top's whole run; top-eco-2 |
| top hold, both modes, FF and SS | 0 | +5.1 ps at sign-off (FF, both modes); +5.2 ps in the flow | top's whole run; top-eco-2 |
| top slew | 320 ps | 294 ps at sign-off (SS), 0 pins over | top's whole run |
| top router DRC, overflow | 0 | 0 violations after routing and after the ECO, no gcell edge short of free tracks at global route; DRC and LVS of the GDS pass | flow logs of top-eco-2; top's whole run |
| top power, IR drop | 2% drop | 393.3 mW with the partitions; 0.96% (VDD), 1.07% (VSS) | top's whole run |
| top crossings | every crossing listed and built as listed | 9 of 9 items | top's whole run |
| top equivalence, RTL match | pass | equiv 6 of 6, rtl 7 of 7 | top's whole run |
| top coverage | 90% of lines and branches | 100% of lines and branches | top's whole run; the same with the bench of f5f93b2 |
| top mutants | 85% of 30, 70% of 20 control | 25 of 30 (open), 19 of 20, with the bench of f5f93b2; 24 of 30 in the whole run | `--only bench,coverage,mutants,gatesim` on f5f93b2; top's whole run |
| top die area | at most 150,600 um2 | 150,598 um2 (226.37 x 665.28 um) | top-eco-2 |
| top hold cells | under 6% | 1.65% of cell area | `make targets-hold-top`, top-eco-2 |
| SLVT share | at most 28% | 0.8% top, 0.4% partition, 0.5% all levels | `make targets-slvt`, top-eco-2 and port-route-13 |
| outline | about 3:1 | 226.37 x 665.28 um, 2.94:1 | `make targets-outline`, top-eco-2 |
| channels between partitions | under 10 um | 4.32 um | `make targets-channels`, top-eco-2 |
| clock insertion and skew, skew schedule | 640/120 ps core, 380/60 ps link, offsets within 100 ps | 583.9/64.6 ps core and 229.6/14.9 ps link at SS, 327.6/42.1 ps core at FF; macro offset -52.3 ps (SS), -31.6 ps (FF) | `make targets-clocks` on the top's `--only slack,electrical` run on top-eco-2 (same GDS as the whole run) and the partition's whole run |
| flat timing, both levels, both modes, SS and FF | 0 | setup met (+14.8 ps, func SS); hold +5.1 ps at FF in both modes (the partitions' link FIFO scan inputs and port 7's input queue) | `make targets-flat` on the same runs |
| bypass latency, no contention | 9 core cycles | 7 cycles from the FIFO read | `make targets-latency`, commit 2609665 |
| held first beat, no contention | 13 core cycles | 13 cycles from the filler's FIFO read, with the close filler | `make targets-latency`, commit 2609665 |
| link stall cycles, workload run | 0 | 1,274 (open) | sign-off bench in the whole runs of both levels, commit e250b4e |
| synthesized top | about 35,000 cells | 106,113 (open; the size check's ceiling is 108,000) | top synthesis, commit 2609665 |
| placed cells, all levels | about 290,000 | 439,576 (open) | `make targets-cells`, top-eco-2 and port-route-13 |
| hand-off views | every view read back | 22 of 22 views of both levels read back | `make handoff` on top-eco-2 and port-route-13 |
| scan shift, every chain | pass | pass, 8 chains in the partition and 72 at the top | `make scan-shift`, port-route-13 and top-eco-2 (the placed netlists) |
| no control output unknown after reset | pass | pass, RTL and placed netlists of both levels | `make reset-x`, commit 2609665 (port-route-13, top-eco-2) |
| every register clocked in each mode | pass | 9,338 partition and 38,476 top registers in both modes | `make targets-clocked`, port-route-13 and top-eco-2 |

## Open

Every open item is listed with its figure in `signoff/pending`.

- **Mutant bar at the top.** 25 of 30 mutants are caught against 26 (control
  19 of 20 against 14) with the bench of commit f5f93b2; the whole run, on the
  bench before it, caught 24. Each survivor is listed in `signoff/pending`
  with its reason; the command's proof does not try them at this size.
- **Link stall goal.** The sign-off bench's workload run stalls its links for
  1,274 cycles against a goal of 0 (1,113 before the shared slots were given
  from a queue, 2,875 before the repairs). With one busy
  five-beat stream a link, sent in groups of four with one message early, every
  link stalls 479 of 10,000 link cycles (4.8%): the channel is idle 5.0 core
  cycles a group against 3.8 spare, because the ports' reads of the banks
  collide and the held message's first beat leaves a cycle late in most groups
  (`runs/throughput.rst`). The bench runs `busy_stream` and `workload_mix`,
  outside the sign-off list, fail on their stall counts.
- **`expiry_full_rate`**, a bench run outside the sign-off list, fails: one
  gap of 16 expires 380 ps after its bound, as it did before the repairs.
- **Size.** The top synthesizes to 106,113 cells against the requirements'
  estimate of 35,000, and all levels hold 439,576 placed cells against about
  290,000. The specification's Size section gives the cells by unit.
- **Mutant survivors.** Control mutants 92 and 97 survive at the partition,
  each listed with its reason.
- **Weak points** found while mending, each in `runs/verification_repairs.rst`:
  three protections of the link FIFO's reset handshake act only under
  synchronizer skew and would survive as mutants; a new pool head waits on an
  in-order message of any stream; the close-filler latency is measured from the FIFO read only by
  `make targets-latency`, not by the sign-off bench.
- **Scan inputs in the functional mode** are listed as static crossings, which
  the command takes on their reason; the equivalence check at `scan_en` = 0
  shows that they cannot reach an output there. `scan_en` in the shift mode is
  listed the same way at the partition.
- **Review finding DR-22** stays open: a back-to-back stream after a run of
  three or more tickets sends its in-order arrivals through the pool.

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
partition first, since the top reads its views, and the top through an ECO
stage on its routed database), writes the layout pictures
and runs the floorplan check; `make check-route-port check-route-top` checks
the routed levels and `make gds-top` merges the GDS of both. `make handoff`
writes the hand-off views of both levels into `build/handoff` and reads each
back (`doc/integration.rst`). `make signoff` rebuilds every level to GDS and
runs the sign-off command at each level and then the project's own checks;
`make signoff RELEASE=1` applies the command's release bars, under which an
open item fails. A whole run of the top took 5 hours 15 minutes on commit 0228a6a, and 6 hours 8 minutes on e250b4e.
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
