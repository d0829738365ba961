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

## Status

The design is **not signed off**. Both levels are synthesized and placed, and
the partition has a trial clock tree; no level is routed yet and no whole
sign-off run has been made. Figures come from the runs named, listed in
`runs/runs.csv`, on the commit named.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition cells | 32,000 planned | 29,779 synthesized | port-place-8, d565620 |
| top cells | 35,000 planned | 98,373 synthesized (open) | top-place-10, fab663f |
| partition utilization | 64% | 64.1% (127.4 x 75.6 um) | port-place-7, 8ff6110 |
| outline | about 3:1 | 216 x 648 um | top-place-6, 8ff6110 |
| partition core_clk setup at SS, placed | within 42 ps | +42.9 ps | port-place-8, d565620 |
| partition lnk_clk setup at SS, placed | within 50 ps | +143.8 ps | port-place-8, d565620 |
| partition hold at SS and FF, trial clock tree | 0 | +2.1 ps | port-clock-3, d565620 |
| partition link clock insertion | 240 ps in the partition | 206 to 218 ps | port-clock-2, 8ff6110 |
| top core_clk setup at SS, placed | within 42 ps | -213.0 ps (open) | top-place-10, fab663f |
| top lnk clocks setup at SS, placed | within 50 ps | +311.9 ps | top-place-10, fab663f |
| SLVT share | 28% of cells | 6.5% top | top-place-10, fab663f |
| bypass latency, no contention | 9 core cycles | 6 cycles | bench latency, fab663f |
| held first beat, no contention | 13 core cycles | 13 cycles | bench latency, fab663f |
| link stall cycles, workload run | 0 | 59 (open) | bench workload, fab663f |
| testbench runs | 12 of 12 pass | 12 of 12 pass, also in the four-state simulator | bench, bd9ef96 |
| mutants at the partition | 26 of 30, 14 of 20 control | 30 of 30, 14 of 20 control | signoff mutants, bd9ef96 |
| protocol models | no error | no error, 2 models | make model, ca9071b |

Open items and their figures are in `signoff/pending`. The main ones:

- The top misses `core_clk` at placement on wires from each port's pool write
  registers and read scheduler to the bank column.
- The workload run stalls its links for 59 cycles against a goal of 0, because
  the top's input queues raise `beat_hold`.
- A stream that never leaves the draining state sends all its traffic through
  the pool (a review case still open).
- The top is 2.8 times its estimated cell count, and the flat design is about
  337,000 cells against 290,000.
- The top's mutant check catches 23 of 30 mutants over all modules against 26;
  its survivors are listed in its report.
- The top has no clock tree yet, and no level is routed, streamed to GDS or
  analysed for IR drop.

## Building

`make flow` synthesizes, floorplans and places both levels, writes the
partition's views and the layout pictures, and runs the floorplan check.
`make test` runs the unit benches, and is the test command that CI calls. `make model` runs the protocol models (not
in CI). `bash .ci/run` runs everything that CI runs; on commit e6c08f0 it took 45 minutes on this machine and passed 14 steps, one of them open as listed. `make sim-bench TEST=name` runs one bench run in the four-state simulator.

The project needs the machine's `signoff` command, which is its sign-off, and
the installed synthesis, layout, simulation and equivalence tools; `tools/`
holds everything that names them, with their versions. The open tools used
are Verilator, OpenROAD, Yosys, Rumur and ImageMagick.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers, resets and colliding requests
- `doc/protocol_models.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`: floorplan, pins, macros and power grid
- `runs/`: the table of runs and a record of each run that decided something
