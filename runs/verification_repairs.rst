Repairs from verification at the ports
=====================================

Nine faults were reported against the RTL of commit b1cb243, each with the
input that shows it. Each was reproduced by a new test, which failed on that
RTL, and mended at its cause. The lines below are from the tests' own output,
before and after the change, in the unit benches (``make test``) or the
top-level bench (``make sim-bench TEST=name``).

.. table:: Faults, tests and results

   ===============================  ==========================  =====================================================
   fault                            test                        before, after
   ===============================  ==========================  =====================================================
   gap timer ran from the first     unit bench of the stream    ``ERROR gap per arrival skips: count 3, expected 0``
   held message, not from the gap   path, case "gap per         (three fillers lost); ``UNIT PASS``
                                    arrival"
   one shared slot a cycle for all  unit bench of the free      ``port 0 took own 16 shared 52 with 51 cycles'
   eight ports                      list, ``take_together``     pause``; ``TEST PASS`` with a slot a port every cycle
   committed entries outlived an    unit bench of the link      ``message 1339 reached the link before core_rst_n
   eight-cycle core reset           FIFO                        rose ... and was delivered after the reset``; pass
   resets meeting near their edges  unit bench of the link      ``case a at 0 ps: 3 messages delivered again`` and
   cleared one pointer              FIFO, cases a and b swept   ``case b at -850 ps``; pass over 121 and 181 phases
   pool message passed a queued     unit bench of the channel,  ``channel 2 released #656 ... seq7 out of stream
   in-order message                 bench test ``pool_order``   order``; ``BENCH PASS`` on seeds 1 to 40
   held message still being         latency run, close-filler   first beat at cycle 14 to 17 from the filler's
   written left late                part                        read; cycle 13 in all 36 cases
   status holds reloaded by a core  unit bench of the top ring  ``holds changed while the ring may copy them``;
   reset                                                        no change in 200 resets
   registers behind clock gates     ``make targets-clocked``    ``4257 of 9323 registers get no active clock
   unclocked in the shift mode                                  edge``; every register clocked in both modes
   ===============================  ==========================  =====================================================

The pipeline protocol model was extended with the input queue's registered
check of its bypass list, and then found the order fault too (``stream
released out of order or twice``, 19 cycles deep); it passes on the mended
channel. The busy stream of the link stall report improved from 2,062 to 2,790
stall cycles in 10,000 link cycles on each link to 479 with the early drain
reads (``runs/throughput.rst``, section "Early drain reads"), and stays a
listed miss.

Weak points found while mending
-------------------------------

* Three protections of the link FIFO's reset handshake (the three-cycle hold
  before the acknowledge, the core reset term of the read side's jump, and
  the link side's copy of the core reset in the acknowledge) matter only
  under synchronizer skew, which RTL simulation does not have. Removing any
  one still passes every bench, so each would survive as a mutant.
* A new pool head that has not settled waits while the input queue holds an
  in-order message of any stream, not only of its own, which costs it at most
  two cycles. The term that stops a new head while a deferred message is
  queued and a pool message started in the previous cycle was caught by no
  test when removed. The channel's unit bench now has a case for it (a new
  pool head behind a header-only pool message that a queued deferred message
  awaits), which fails without the term (``new pool head after its ticket:
  beat 85 is not the expected one``).
* The latency of the close-filler messages is measured exactly from the FIFO
  read only by the latency monitor (``make targets-latency``); the sign-off
  bench checks their beats for gaps but not their latency, since its bounds
  at the pins assume no earlier message waits in the FIFO.
