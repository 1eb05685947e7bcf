Count-limit bench run
=====================

The bench run ``+test=count_limit`` covers design review R5. It sets
``TICK_SHIFT`` to 10 and ``REVISIT_LIMIT`` to 2, starts one flow on handle
622 (bank 6, row 77) with profile 5, whose timeouts are never reached, and
sends 2^23 - 1 back-to-back updates of 65,535 bytes to it. The new flow and
the updates take the packet count to 2^23 (8,388,608), which sets the
count-limit bit. The byte count ends at 549,747,425,280, just below 2^39, so
only the packet mark is crossed. The flow must then be released and exported
at its next visit with reason count limit, and the reference model compares
the exported record word, counts included, and the counters.

Run count-limit-c7567aa
-----------------------

You run it with::

   make bench-count-limit

The target builds the bench from a checkout of commit c7567aa, with the RTL
as committed. It takes the files of ``design.json``, the SRAM models, the
clock gate model and the bench files, and builds them with Verilator
(``--binary --timing --timescale 1ns/1ps`` with the warning set of the
sign-off bench, compiled at the default ``-Os``) into
``build/checks/bench/obj/Vfex_tb``. It then runs::

   build/checks/bench/obj/Vfex_tb +test=count_limit +period_ns=1.111

and echoes the bench's progress line every million cycles. The run passes
only when the bench exits with status 0, no line holds ``BENCH FAIL``,
``%Error``, ``%Fatal`` or ``Assertion failed``, and the last line before the
simulator's own closing notes is ``BENCH PASS``.

The last lines of ``build/checks/bench/count_limit.log``::

   [8896193.5 ns, cycle 8000174] 7998001 packets
   [9330985.5 ns, cycle 8391174] limit reached after 8389000 cycles, 8388607 of 8388607 cycles accepted
   [9330985.5 ns, cycle 8391174] phase: export
   counters: accepted 8388608 merged 4196350 stale 0 new 1 duplicate 0 released 1 exported 1 swept 4097 walk 12290 slots 8392 limit 1
   FIGURE cycles 8392170
   fex_tb: 1 releases, 1 records, reasons idle 0 fin 0 active 0 limit 1
   BENCH PASS
   - tb/fex_tb.sv:2444: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 9ms; walltime 199.168 s; speed 47.387 us/s
   - Verilator: cpu 196.932 s on 1 threads; allocated 7 MB
   bench-count-limit: exit status 0, wall time 199.2 s, log in build/checks/bench/count_limit.log
   PASS bench-count-limit

=============================  ============  ===================================
Item                           Before        Run count-limit-c7567aa
=============================  ============  ===================================
Verdict                        not run       PASS
Wall time of the bench         196 s, est.   199.2 s (196.9 s CPU, one thread)
Wall time with the build       n/a           221 s (Verilator build 19.0 s)
Cycles                         8.4 million   8,392,170
Updates accepted               n/a           8,388,608, of which 4,196,350 merged
Sending window                 n/a           8,388,607 of 8,388,607 cycles accepted
Exports                        n/a           1, reason count limit
=============================  ============  ===================================

Failing inputs
--------------

With ``COUNT_LIMIT_TEST=count_limt`` the bench rejects the test name. Note
that the simulator's ``$finish`` does not stop the process that calls it, so
the bench goes on to print its closing lines and ``BENCH PASS`` after the
failure. The target fails it on the ``BENCH FAIL`` line::

   BENCH FAIL unknown test 'count_limt'
   ...
   BENCH PASS
   ...
   FAIL bench-count-limit: 1 BENCH FAIL and 0 error lines
   FAIL bench-count-limit: exit status 1, log in build/checks/count_limit.log

A copy of the passing log cut after the progress line of cycle 6,000,174,
judged alone with ``python3 scripts/bench_run.py bench-count-limit LOG``,
fails as well::

   FAIL bench-count-limit: last line is '[6672193.5 ns, cycle 6000174] 5998001 packets', not BENCH PASS

Not checked
-----------

The run uses seed 1 and the RTL only. No netlist was simulated. The byte mark
at 2^39 is not reached, so the byte-count path of the count-limit bit is not
covered by this run. The run does not show that the reset value of
``REVISIT_LIMIT`` keeps a revisit inside the 2^23-cycle margin, because it
sets the limit to 2.
