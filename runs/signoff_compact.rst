Compact derivative sign-off
===========================

Run compact-record is ``signoff run signoff/fex_compact.toml --record`` on the
derivative's timing ECO database (build/grade_compact, commit f60fd67 with the
make and CI changes of the next commit, which do not touch the layout). It
gave SIGNOFF PASS with 28 groups passed and wrote the fex_compact rows of
runs/signoff.csv. It is not a release run. ``make -k GRADE=compact
grade-checks`` passed on the same database.

.. code-block:: text

   PASS  size         2 of 2 items passed, 94 s
   PASS  bench        15 of 15 items passed, 119 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 631 s
   PASS  gatesim      22 of 22 items passed, 790 s
   PASS  slack        45 of 45 items passed, 899 s
   PASS  lvs          7 of 7 items passed, 1023 s
   PASS  power        4 of 4 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  routing      6 of 6 items passed, 1886 s
   PASS  exceptions   3 of 3 items passed, 2011 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fex_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==================  ===============
Figure                   Compact derivative  Release 1.1
=======================  ==================  ===============
Die area (um2)           75,092.1            83,566.7
Setup slack at SS (ns)   0.093               see README
Hold slack (ns)          0.000433            see README
Power at 900 MHz (mW)    131.6               131.8
Worst IR drop, VDD       5.91 mV (0.94%)
Worst IR drop, VSS       5.29 mV (0.84%)
Exceptions (endpoints)   16 (7,624)
=======================  ==================  ===============

Hold slack is 0.4 ps, which passes but leaves no margin. The IR figures are
estimates, because the memories' power is only what their views state.

Run record-compact-2817a1a
--------------------------

A fresh review of compact-second's layout found spare modules in two channel
mouths and the 0.4 ps of hold (run record Compact derivative layout). The
layout was built again with the fixes (compact-third, whose sign-off stopped
on one slew of 325.7 ps, then compact-fourth). Run record-compact-2817a1a is
``signoff run signoff/fex_compact.toml --record`` on compact-fourth's timing
ECO database (build/grade_compact, commit 2817a1a with the measurement script
of the next commit, which does not touch the layout). It gave SIGNOFF PASS
with 28 groups passed in 1,083 s and wrote the fex_compact rows of
runs/signoff.csv anew (commit daaaa87). It is not a release run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 220 s
   PASS  gatesim      22 of 22 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 362 s
   PASS  slack        45 of 45 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  power        4 of 4 items passed, 643 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  ir           2 of 2 items passed, 900 s
   PASS  routing      6 of 6 items passed, 1036 s
   PASS  exceptions   3 of 3 items passed, 1083 s
   PASS  clocks       16 of 16 items passed, 1083 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fex_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are an excerpt; the groups structure, grid, design,
crossings, coverage, rtl, macros, parasitics, corners, constrained and sdc
passed as well.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Figure
     - record-compact-2817a1a
     - Release 1.1 (run clean-f814ff5, runs/signoff.csv)
   * - Die area (um2)
     - 75,092.1
     - 83,566.7
   * - Setup slack at SS
     - +47.4 ps, ``u_core_registers.stale_pair[0][0]`` to ``stale_quad[0][24]``
     - +72.3 ps
   * - Hold slack
     - +5.3 ps at FF, a scan input of ``u_bank_6.cl_record``
     - +6.5 ps
   * - Power at 900 MHz
     - 131.6 mW (120.2 mW in the SRAMs)
     - 131.8 mW
   * - Worst IR drop, VDD
     - 5.92 mV (0.94%)
     - 0.89%
   * - Worst IR drop, VSS
     - 5.20 mV (0.82%)
     - 0.65%
   * - Exceptions (endpoints)
     - 16 (7,624 of 110,920 timed)
     - 16 (7,626 of 110,921)
   * - Standard cell area (um2)
     - 17,951.9
     - 17,753.5
   * - Synthesized cells
     - 75,513
     - 75,513
   * - Wire length (um)
     - 1,169,006
     - 1,160,980

The IR map is ``runs/ir_map_compact.png`` (VDD left, VSS right, full scale
2.5%), drawn by ``scripts/ir_map.py`` from this run:

.. image:: ir_map_compact.png
   :width: 300

The VDD drop is highest over the record macros at the west and east edges
and worst at a macro clock buffer on the south edge beside bank 3's record
macro; VSS is lowest at the side edges, where its pad columns stand, and
worst at a clock leaf buffer in the north row's channel B. Every figure here
rests on the SRAM estimates.

Run clean-daaaa87: the whole sign-off of the four releases
----------------------------------------------------------

A fresh clone of commit daaaa87, with ``build/`` a link to an empty folder
and a copy of the locked sign-off files beside it where the sign-off's lock
check looks for them, ran ``make signoff SIGNOFF_ARGS=--release``, so that
every sign-off applied the release bars and compared its figures with
runs/signoff.csv. The target built releases 1.0 and 1.1 from synthesis, then
signed them off while the builds of releases 2.0 and 3.0 ran beside them, and
then signed off the grade and the derivative, one sign-off at a time. It ended
with exit status 0 in 6,618 s (1 h 50 min). Its summary lines, in the order
the target runs them (the scan check's chain lines left out)::

   SIGNOFF PASS fex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-slvt: 2.17% SLVT within 35%
   PASS check-utilization: 51.90% within 52.0%
   PASS check-rules
   PASS check-release-def
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-utilization: 51.95% within 52.0%
   PASS check-release-def-eco1
   SIGNOFF PASS fex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-utilization: 51.96% within 52.0%
   PASS check-release-def-1g
   SIGNOFF PASS fex_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-slvt: 2.20% SLVT within 35%
   PASS check-utilization: 57.98% within 58.5%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF
   PASS check-spares: 840 spares of 13 kinds in 56 modules, farthest site 33.94 um (dff) within 35 um

Each sign-off passed its record (``PASS record 24 of 24``). The derivative's
sign-off took 1,069 s. Its figure line equals that of run
record-compact-2817a1a in every figure, and its final DEF has the same
sha256 (6115eea7...), which ``eco/release-3.0.sha256`` now holds. The
project checks of releases 1.0, 1.1 and 2.0 printed the same lines as in
run clean-8c6c7ba, and the abstract and plain SDC checks passed on the views
of all three parts that the target builds (release 1.1 with its known
south-edge shapes listed). The check of release 3.0's DEF
against its checksum was added after this run (commit a2c93c5).

Run ci-f88d14c
--------------

A fresh clone of commit f88d14c, which marks the release and adds only
documents, run records, the abstract check's edge printout and release
3.0's checksum check to commit daaaa87, ran ``bash .ci/run`` with an empty
environment (``env -i PATH="$PATH" HOME= CI=true``), on the same machine
after run clean-daaaa87, with nothing else running. It installed its
packages, passed both stamp tests and ran ``make ci``, 461 s in all::

   PASS stamp-race: 80 makes in 10 rounds of 8, no error, stamp correct
   PASS eco1-source-race: 4 rounds of two makes at once made the copy once each, the same as alone; none made it again with nothing changed
   PASS ci-spares-compact
   PASS ci-early-compact
   ci: finished in 450 s
   ci: 16 passed, 0 failed

The earlier CI run of commit 2037bf3 took about 18 minutes on a busier
machine; this one ran alone.
