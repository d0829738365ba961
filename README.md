# Kobellite-ROB

Kobellite-ROB is the receive-side message reorder buffer of a training
accelerator's coherent scale-up port. It takes messages from eight links,
restores the sequence order of each of the 64 ordering streams of every link,
keeps early messages in a shared pool of 256 slots and releases every message on
the credit-based release channel of its port. It is built in ASAP7 for a
1.2 GHz core clock as one top level (`kobellite_rob`) holding eight copies of a
hardened port partition (`rob_port`), with 31 SRAM macros.

![routed top level](doc/images/kobellite_rob_routed.png)

The routed top level, from its GDS (run top-route-12): the eight partitions in
a column 4.32 um off the west edge, with the link ports' buffers in the strip
between, the fifteen pool macros in one column in the east region, each bank's
three macros stacked, with the write side of the pool between them and the
partitions and the channels to the east.

![routed partition](doc/images/rob_port_routed.png)

The routed partition, with its two pointer-store macros side by side at the
north edge.

## Status

The design is **not signed off**. Both levels are routed to GDS by the
committed flow. The partition (`rob_port`) signs off: its whole run of the
sign-off command gives SIGNOFF PASS with 27 checks. The top (`kobellite_rob`)
gives SIGNOFF OPEN in its whole run: 28 checks pass, and the one open item is
the goal of no link stall cycles in the workload run (11 measured), which
`signoff/pending` lists. Both runs were made on the layout rebuilt from
commit 56432f5 (`runs/top_signoff_5.rst`), and both levels' sign-off figures
are in `runs/signoff.csv`. The runs judged the bench of that commit; the
bench sections added after it (`runs/mutants_port.rst`) passed runs of lock,
design, bench and mutants alone at both levels. Every open item is listed in
`signoff/pending`.
Unless a row says otherwise, the partition's figures come from the committed
flow of commit 3302883 (run port-route-10) and the top's from that of commit
23e463b (run top-route-12), both on the RTL of commit 7f9b47f; the rebuilds
of the later sessions repeated both runs to the picosecond.

| target | limit | measured | run |
|---|---|---|---|
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | port-route-10, rebuilt at commit 56432f5; `runs/top_signoff_5.rst` |
| partition setup at SS, routed, all clocks | 0 | +26.6 ps at sign-off (+19.8 ps core, +87.4 ps link in the flow) | port-route-10 |
| partition hold at FF and SS, both modes | 0 | +7.9 ps at sign-off | port-route-10 |
| partition router DRC, overflow | 0 | 0, 0 | port-route-10, `make check-route-port` |
| partition power and IR drop | 1% drop | 29.8 mW, drop check passes | port-route-10, sign-off |
| partition hold cells | under 6% | 4.20% | `make targets-hold-port` |
| partition utilization | 64% | 64.2% placed | `make targets-utilization` |
| top whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, goals open (link stall cycles) | top-route-12, rebuilt at commit 56432f5; `runs/top_signoff_5.rst` |
| top core_clk setup at SS, placed | within 42 ps | +40.7 ps | top-place-39 |
| top core_clk setup at SS, clock tree | 0 | +19.5 ps | top-clock-9 |
| top setup at SS, routed and extracted, all clocks | 0 | +24.2 ps core, +97.9 ps link, +641.0 ps ring in the flow; +33.3 ps at sign-off (slack 42 of 42) | top-route-12, `runs/top_signoff_5.rst` |
| top hold at FF and SS, both modes | 0 | +5.8 ps in the flow; +5.7 ps at sign-off | top-route-12, `runs/top_signoff_5.rst` |
| top slew, capacitance, port buffers, parasitics | Liberty and SDC limits; a buffer at every port; every net extracted | electrical and parasitics pass at sign-off, with no pending row | top-route-12, `runs/top_signoff_5.rst` |
| top router DRC, overflow | 0 | 0 violations; no gcell edge short of tracks | top-route-12, `make check-route-top` |
| top DRC and LVS of the GDS | clean | drc and lvs pass at sign-off | top-route-12 |
| top power and IR drop | 2% drop | power (12 of 12) and ir (2 of 2) pass at sign-off | top-route-12, `runs/top_signoff_5.rst` |
| top hold cells | under 6% | 2.39% | top-route-12, `make targets-hold-top` |
| flat timing, both levels, both modes | 0 | setup +26.6 ps at SS; hold +5.7 ps at FF (func and shift) | `make targets-flat-func targets-flat-shift` on top-route-12 |
| core_clk insertion, skew across both levels | 640 ps, 120 ps | 593.0 ps, 67.6 ps at SS; 337.2 ps, 45.9 ps at FF | `make targets-clocks` on top-route-12 |
| lnk_clk insertion, skew across both levels | 380 ps, 60 ps | at most 235.1 ps, 16.3 ps at SS | `make targets-clocks` on top-route-12 |
| scheduled offsets (pool macro clocks) | -60 ps at SS, within 25 ps | -58.2 ps at SS; -34.7 ps at FF against -33.3 ps scaled | `make targets-clocks` on top-route-12 |
| SLVT share | 28% of cells | 0.5% over all levels | `make targets-slvt` on top-route-12 |
| outline | about 3:1 | 226.37 x 665.28 um, 2.94:1 | `make targets-outline` on top-route-12 |
| channels between partitions | under 10 um | 4.32 um | `make targets-channels` on top-route-12 |
| placed cells, all levels | about 290,000 | 437,599 (open) | `make targets-cells` on top-route-12 |
| bypass latency, no contention | 9 core cycles | 7.75 cycles | `make targets-latency` (earlier RTL) |
| held first beat, no contention | 13 core cycles | 10.88 cycles | `make targets-latency` (earlier RTL) |
| link stall cycles, workload run | 0 | 11 (open) | sign-off bench, 7f9b47f |
| testbench runs | 12 of 12 pass | 12 of 12 pass at both levels, and on the final netlists | sign-off bench and gatesim |
| coverage, lines and branches | 90% | sign-off coverage passes at both levels | sign-off coverage |
| mutants at the partition | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | sign-off mutants with the bench of commit 43b2bf3 (15 of 20 with that of 9b526a8); `runs/mutants_port.rst` |
| mutants at the top | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | sign-off mutants with the benches of commits 9b526a8 and 43b2bf3 |
| equivalence of the final netlists | proved | proved at both levels | `make equivalence-port equivalence-top` on top-route-12 |
| scan shift, every chain of both levels | pass | pass on the placed netlists, 8 chains in the partition and 72 at the top | `make scan-shift` on top-route-12 |
| no control output unknown after reset | pass | pass, RTL and placed netlists of both levels | `make reset-x` on top-route-12 |


Commit names 4753b5f, 6ce80f0, 055d894, 9de7061 and 506ff09 in the older run
records of `runs/` belong to a work session whose commits did not land; their
content landed unchanged in commits 6f15c62 to 6bc9a62.

### RTL freeze

The RTL is frozen at commit 7f9b47f. From here on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. The open items below that may need one are the link stall goal and
the busy draining stream.

### Open

Open items and their figures are in `signoff/pending`. The main ones:

- The top's whole sign-off run is open only on its goal: the workload run
  stalls its links for 11 cycles against a goal of 0. A whole top run takes
  about four and a half hours here, most of it in the single-threaded timing
  audit (`runs/top_signoff_5.rst`), so it must start first in a session.
- The bench run `expiry_full_rate` fails on the frozen RTL: under in-order
  traffic at the full link rate, three gap timers of a 40-tick limit expire
  up to 179.4 ns late against 54.9 ns. It runs outside the sign-off runs, by
  hand (`build/signoff/kobellite_rob/bench/obj/bench +test=expiry_full_rate
  +period_ns=0.833` after a sign-off bench check), and the specification must settle which bound holds before the RTL
  changes.
- A stream that never leaves the draining state sends all its traffic through
  the pool (a review case still open).
- The top is 2.8 times its estimated cell count, and all levels together hold
  437,599 placed cells against about 290,000.
- Two control mutants survive at the partition and three at the top, each
  listed with its reason. The partition's 102 and the top's three are
  equivalent by reasoning, since the command's own proof did not settle them.
  The other (92) gives the ring a fresher counter value, which the interface
  allows, and stays until the specification fixes the value at the request or
  a crossing check covers it.
- CI: a trial of `.ci/run` in a fresh clone of commit c7e8bc0, with an empty
  HOME, passed 27 of 27 steps (one open and listed, all_levels_cells) in 40
  minutes, after the top's sign-off run had ended.

## Building

`make flow` synthesizes both levels, routes both to their final stage (the
partition first, since the top reads its views), writes the layout pictures
and runs the floorplan check; `make check-route-port check-route-top` checks
the routed levels. `make gds-top` merges the GDS of both levels, and
`make signoff` rebuilds every level to GDS and runs the sign-off command at
each level and the project's own checks (outside CI; a whole run of the top
takes about four and a half hours).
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
