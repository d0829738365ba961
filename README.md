# Kobellite-ROB

Kobellite-ROB is the receive-side message reorder buffer of a training
accelerator's coherent scale-up port. It takes messages from eight links,
restores the sequence order of each of the 64 ordering streams of every link,
keeps early messages in a shared pool of 256 slots and releases every message on
the credit-based release channel of its port. It is built in ASAP7 for a
1.2 GHz core clock as one top level (`kobellite_rob`) holding eight copies of a
hardened port partition (`rob_port`), with 31 SRAM macros.

![routed top level](doc/images/kobellite_rob_routed.png)

The routed top level, from its GDS: the eight partitions in a column on the
west edge, the fifteen pool macros in one column in the east region, each
bank's three macros stacked, with the write side of the pool between them and
the partitions and the channels to the east.

![routed partition](doc/images/rob_port_routed.png)

The routed partition, with its two pointer-store macros side by side at the
north edge.

## Status

The design is **not signed off**. Both levels are routed to GDS by the
committed flow. The partition (`rob_port`) signs off: a whole run of the
sign-off command on it gives SIGNOFF PASS with 27 checks. The top
(`kobellite_rob`) routes with no router violation and meets timing after
extraction in the flow; its whole sign-off run was still running its last checks when this was
written; what it had reported is recorded in `runs/top_signoff_2.rst`, and
every item that it failed is listed in `signoff/pending`. Unless a row says otherwise, figures come from the
committed flow of commit 3302883 on the RTL of commit 7f9b47f (runs
port-route-10 and top-route-11 in `runs/runs.csv`; the partition's sign-off
figures are in `runs/signoff.csv`).

| target | limit | measured | run |
|---|---|---|---|
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | port-route-10, sign-off run on this layout |
| partition setup at SS, routed, all clocks | 0 | +26.6 ps at sign-off (+19.8 ps core, +87.4 ps link in the flow) | port-route-10 |
| partition hold at FF and SS, both modes | 0 | +7.9 ps at sign-off | port-route-10 |
| partition router DRC, overflow | 0 | 0, 0 | port-route-10, `make check-route-port` |
| partition power and IR drop | 1% drop | 29.8 mW, drop check passes | port-route-10, sign-off |
| partition hold cells | under 6% | 4.20% | `make targets-hold-port` |
| partition utilization | 64% | 64.2% placed | `make targets-utilization` |
| top whole sign-off run | SIGNOFF PASS | not passed: of the checks that it had reported when this was written, 18 pass and two fail (electrical: test_mode slew and unbuffered link ports; parasitics: link port nets without wires), both listed as open | top-route-11, `runs/top_signoff_2.rst` |
| top core_clk setup at SS, placed | within 42 ps | +52.9 ps | top-place-38 |
| top core_clk setup at SS, clock tree | 0 | +2.7 ps | top-clock-8 |
| top setup at SS, routed and extracted, all clocks | 0 | +32.2 ps core, +146.2 ps link, +655.1 ps ring in the flow; slack check passes (42 of 42) at sign-off | top-route-11 |
| top hold at FF and SS, both modes | 0 | +4.9 ps in the flow; slack check passes (42 of 42) at sign-off | top-route-11 |
| top router DRC, overflow | 0 | 0 violations; no gcell edge short of tracks | top-route-11, `make check-route-top` |
| top power and IR drop | 2% drop | power check passes (12 of 12); the drop check (ir) had not reported when this was written | top-route-11, sign-off |
| top hold cells | under 6% | 2.11% | top-route-11, `make targets-hold-top` |
| flat timing, both levels, both modes | 0 | setup +26.6 ps at SS; hold -82.8 ps (func) and -79.2 ps (shift) at SS on scan inputs (open) | `make targets-flat-func targets-flat-shift` on top-route-11 |
| core_clk insertion, skew across both levels | 640 ps, 120 ps | 390.1 ps, 118.1 ps at SS; 223.9 ps, 81.1 ps at FF | `make targets-clocks` on top-route-11 |
| lnk_clk insertion, skew across both levels | 380 ps, 60 ps | at most 223.8 ps, 36.5 ps at SS | `make targets-clocks` on top-route-11 |
| scheduled offsets (pool macro clocks) | -60 ps, within 25 ps | -28.6 ps at SS, -18.2 ps at FF (open) | `make targets-clocks` on top-route-11 |
| SLVT share | 28% of cells | 0.5% over all levels | `make targets-slvt` |
| outline | about 3:1 | 222.05 x 665.28 um, 3.00:1 | `make targets-outline` |
| channels between partitions | under 10 um | 4.32 um | `make targets-channels` |
| placed cells, all levels | about 290,000 | 436,379 (open) | `make targets-cells` |
| bypass latency, no contention | 9 core cycles | 7.75 cycles | `make targets-latency` (earlier RTL) |
| held first beat, no contention | 13 core cycles | 10.88 cycles | `make targets-latency` (earlier RTL) |
| link stall cycles, workload run | 0 | 11 (open) | sign-off bench, 7f9b47f |
| testbench runs | 12 of 12 pass | 12 of 12 pass at both levels, and on the final netlists | sign-off bench and gatesim |
| coverage, lines and branches | 90% | sign-off coverage passes at both levels | sign-off coverage |
| mutants at the partition | 26 of 30, 14 of 20 control | 30 of 30, 14 of 20 | sign-off mutants |
| mutants at the top | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | sign-off mutants, 7f9b47f |
| equivalence of the final netlists | proved | proved at both levels | `make equivalence-port equivalence-top` |
| scan shift, every chain of both levels | pass | pass on the placed netlists, 8 chains in the partition and 72 at the top | `make scan-shift` on top-route-11 |
| no control output unknown after reset | pass | pass, RTL and placed netlists of both levels | `make reset-x` on top-route-11 |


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

- Flat timing across both levels finds hold missed on scan inputs: -82.8 ps
  at SS on a top-level chain link into `g_port[7].read_near_word[13]` and
  -1.4 ps at FF on a shift path inside each partition but the last
  and -79.2 ps at SS in the shift mode (`runs/top_signoff_2.rst`); setup is
  met flat in both modes at both corners.
- The top's whole sign-off run: electrical (test_mode reaches the partitions unbuffered, 0.586 ns of slew against 0.32 ns; 1,078 ports meet partition pins with no top-level buffer) and parasitics (the 1,064 link port nets lie pin on pin and have no wire); drc, lvs, slack, power, gatesim, mutants, coverage and the rest reported so far pass.
- The workload run stalls its links for 11 cycles against a goal of 0.
- A stream that never leaves the draining state sends all its traffic through
  the pool (a review case still open).
- The top is 2.8 times its estimated cell count, and all levels together hold
  436,379 placed cells against about 290,000.
- Six control mutants survive at the partition and six at the top, each listed
  with its reason.
- The CI of the last landing was not tried in a fresh clone before it landed;
  an earlier trial of the same steps on commit 6bc9a62 passed 23 of 23 in 47
  minutes, and the steps added since (the route checks, the top's routed slack
  and equivalence) were run on the default build.

## Building

`make flow` synthesizes both levels, routes both to their final stage (the
partition first, since the top reads its views), writes the layout pictures
and runs the floorplan check; `make check-route-port check-route-top` checks
the routed levels. `make gds-top` merges the GDS of both levels, and
`make signoff` rebuilds every level to GDS and runs the sign-off command at
each level and the project's own checks (outside CI; a whole run of the top
takes over two hours).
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
