Sign-off of both levels on top-route-17
=======================================

Both levels of commit acced00 were built into one build folder (runs
port-route-12 and top-route-17) and judged there by the sign-off command.

The partition's whole run, ``make -f signoff/signoff.mk signoff-rob_port
RECORD=1``, took 20 minutes and gave SIGNOFF PASS with 28 checks. It wrote the
partition's rows of ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_link_stall_cycles=1113 synth_cells=30161 die_area_um2=9741.8 cell_area_um2=6162.3 power_mw=30.043
            setup_slack_ns=0.067046 hold_slack_ns=0.005559 timed_endpoints=38405
   PASS  mutants      2 of 2 items passed (30 of 30, and 18 of 20 control; survivors 92 and 97)
   PASS  ir           drop/VDD 0.70757 % (at most 1), drop/VSS 0.69086 %
   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A whole run of the top takes about four and a half hours, mostly in its timing
audit, so the top's checks were run as groups with ``--only``, each into a
folder of its own under ``build/signoff``, side by side. A check's verdict in
a group is the same as in a whole run, but no group writes the top's record,
and the record check was not run.

.. table:: The top's checks by group (commit acced00, top-route-17)

   ============  ===================================================  ===========================================================
   folder        checks                                               result
   ============  ===================================================  ===========================================================
   top_timing    slack, electrical, corners, parasitics               all pass; setup +27.8 ps (func, SS), hold +4.5 ps (FF);
                                                                      shift mode setup +384.2 ps, hold +4.5 ps
   top_crossings crossings                                            pass, 8 of 8 items
   top_layout    lock, design, bench, size, structure, placement,     all pass but design (13 bench runs against at most 12,
                 macros, grid, routing, drc, lvs, levels, goals       since mended) and goals (link stall 1,113, listed);
                                                                      levels passes on the partition's run beside it
   top_function  coverage, gatesim, mutants, power, ir                all pass but mutants: 25 of 30 against 85% (listed),
                                                                      19 of 20 control; 393.2 mW, 1.07% drop
   top_logic     design, bench, equiv, rtl, goals                     design 14 of 14 and bench 24 of 24 with twelve runs;
                                                                      equiv and rtl pass; goals cannot judge the die area
                                                                      without the layout checks (it passed in top_layout)
   top_audit     clocks, sdc, constrained, exceptions                 not finished: the functional mode's audit ran 84
                                                                      minutes and the shift mode's was stopped at the
                                                                      session's end, so these four checks have no verdict
   ============  ===================================================  ===========================================================

The five surviving mutants at the top are listed in ``signoff/pending`` with
the reason for each. Mutant 2 (the link FIFO's pointer clear held off) is
caught by ``make reset-x``, whose four-state simulation shows ``lnk_credit``
unknown in 341 of 368 samples, but not by the bench, whose two-state
simulation starts every pointer from a value that the read side then follows.
Mutant 5 (bit 4 of the read scheduler's sum of beat and count) was probed in
all twelve sign-off runs: the sum stayed at 9 or less before the head's last
beat was written, and bit 4 is used only before then.
