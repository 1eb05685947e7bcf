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

Run count-limit-1g
------------------

The 1 GHz speed grade implements release 1.1's sources, so its count-limit
run builds the bench from the patched copy of the RTL and bench that the
release 1.1 build makes under ``build/eco1/source``. The bench is the locked
one, unchanged. The run was made on the working tree after commit 6a3984c, whose RTL and
bench are release 1.1's. You run it with::

   make bench-count-limit-1g NUM_CORES=4

The target makes the patched copy (``eco1-source``) and then runs
``bench-count-limit`` with the copy's sources and design description
(``BENCH_SOURCE_DIR=build/eco1/source/`` and
``BENCH_DESIGN=build/eco1/design.json``), its own bench folder
``build/checks/grade_1g/bench`` and ``COUNT_LIMIT_PERIOD_NS=1.0``. The bench
command is::

   build/checks/grade_1g/bench/obj/Vfex_tb +test=count_limit +period_ns=1.0

The grade needs ``REVISIT_LIMIT`` at 7 or less with ``TICK_SHIFT`` at 10,
written before ``CONTROL`` bit 0 is set (design review V1). The test calls
``configure(10, 2)``, which writes ``TICK_SHIFT`` 10 and then
``REVISIT_LIMIT`` 2, and only then ``sweep_on()``, which writes 1 to
``CONTROL``. The run is therefore inside the grade's setting. By the third
rule of the specification (section Time limits) the span is 2 x 1,024 us =
2.05 ms, against 2^23 cycles (8.39 ms) at 1 GHz.

The last lines of ``build/checks/grade_1g/bench/count_limit.log`` and of the
target::

   [8000224.0 ns, cycle 8000224] 7998001 packets
   [8391224.0 ns, cycle 8391224] limit reached after 8389000 cycles, 8388607 of 8388607 cycles accepted
   [8391224.0 ns, cycle 8391224] phase: export
   counters: accepted 8388608 merged 4196349 stale 0 new 1 duplicate 0 released 1 exported 1 swept 4097 walk 12289 slots 8392 limit 1
   FIGURE cycles 8392180
   fex_tb: 1 releases, 1 records, reasons idle 0 fin 0 active 0 limit 1
   BENCH PASS
   - build/eco1/source/tb/fex_tb.sv:2982: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 8ms; walltime 152.589 s; speed 55.039 us/s
   - Verilator: cpu 152.476 s on 1 threads; allocated 7 MB
   bench-count-limit: exit status 0, wall time 152.6 s, log in build/checks/grade_1g/bench/count_limit.log
   PASS bench-count-limit

=============================  ==========================  ==========================
Item                           Run count-limit-c7567aa     Run count-limit-1g
=============================  ==========================  ==========================
Sources                        release 1.0 RTL             release 1.1 patched copy
Core clock period              1.111 ns                    1.000 ns
``TICK_SHIFT``                 10                          10
``REVISIT_LIMIT``              2                           2
Verdict                        PASS                        PASS
Wall time of the bench         199.2 s                     152.6 s (152.5 s CPU)
Wall time with the build       221 s                       182.4 s (build 25.5 s)
Cycles                         8,392,170                   8,392,180
Limit reached                  cycle 8,391,174             cycle 8,391,224
Updates accepted               8,388,608                   8,388,608
Merged updates                 4,196,350                   4,196,349
Sending window                 8,388,607 of 8,388,607      8,388,607 of 8,388,607
Exports                        1, reason count limit       1, reason count limit
=============================  ==========================  ==========================

The packet count reaches 2^23 (8,388,608) in both runs, and the flow is
exported once with reason count limit and the counts that the reference
model expects. The runs differ by one merge, one walk step and ten cycles.
The difference was not traced. The sources differ (release 1.1 patches the
AHB slave and the bench), and the fabric clock stays at 2.5 ns while the core
clock is faster, so the setup over AHB is expected to end at another core
cycle and the updates to meet the sweeper at other points.

Regular bench runs at 1.0 ns
----------------------------

The same binary ran every entry of the bench list of the patched design
description once, with ``+period_ns=1.0`` and seed 1, through
``scripts/bench_run.py``. The list holds the ten runs of release 1.0 and
``fabric_release``, which release 1.1 adds. Every run exited with status 0,
ended with ``BENCH PASS`` and has no ``BENCH FAIL``, ``%Error``, ``%Fatal``
or ``Assertion failed`` line. The logs are in
``build/checks/grade_1g/bench/regular``.

================  ========  =========  ======================================
Run               Cycles    Wall time  Figures
================  ========  =========  ======================================
workload          20,240    0.5 s      update rate 100.00%, sweep rate 99.62%
merges            15,560    0.3 s
release           18,020    0.3 s
reuse             18,875    0.4 s
skewed            25,140    0.5 s      skewed update rate 49.72%, chain update
                                       rate 100.00%, longest chain stall 0
wheel             29,545    0.6 s      bank 0 sweep rate 76.19%
profiles          7,760     0.2 s
core_reset        38,720    0.6 s
fabric_reset      5,495     0.1 s
registers         11,305    0.2 s
fabric_release    5,795     0.1 s
================  ========  =========  ======================================

Not checked at 1.0 ns
---------------------

The runs use seed 1 and the RTL only, and no netlist of the grade was
simulated. The bench advances ``time_now`` by one per core cycle, so the run
shows the export at the next visit but not the revisit span in microseconds
against 8.39 ms, which rests on the rule of the specification. The reset
value of ``REVISIT_LIMIT`` (8) was not run at 1.0 ns, and the byte mark at
2^39 is still not reached.
