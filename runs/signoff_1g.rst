Whole sign-off of the 1 GHz grade
=================================

The grade's database is that of run 1g-m4-0 (run record 1 GHz grade,
placement and global routing). A fresh clone rebuilt it from the committed
files with the same final DEF (sha256 a0a38e79...), and rebuilt releases 1.0
and 1.1 with their released final DEFs (``make check-release-def`` and
``make check-release-def-eco1`` passed), as the last section gives.

Run signoff-1g-06922e3
----------------------

``make signoff-1g`` on the working tree of commit 06922e3 built the views,
ran ``signoff run signoff/fex_1g.toml`` and then the project checks. Every
sign-off check passed but the record, because ``runs/signoff.csv`` had no row
for the grade yet::

   PASS  slack        45 of 45 items passed, 1336 s
   PASS  clocks       16 of 16 items passed, 2985 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fex_1g: run once with --record, and commit it
   SIGNOFF FAIL fex_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed on the grade's databases (``make GRADE=1g
grade-checks``)::

   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 4.15% SLVT within 35%
   PASS check-utilization: 51.96% within 52.0%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF

The abstract check of the grade's views ran with no fault listed::

   PASS outline: 6237876 shapes of the layout and 3169 of the abstract lie inside the outline
   PASS edge south: the abstract shows what the layout has at the edge

Run record-1g-5ede794
---------------------

``signoff run signoff/fex_1g.toml --record`` on the same database, started on
commit 5ede794, wrote the grade's 22 figures into ``runs/signoff.csv`` and
passed every other check, in 3,354 s::

   PASS  slack        45 of 45 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2446 s
   PASS  exceptions   3 of 3 items passed, 3352 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fex_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

Both runs gave the same figures, and so did runs clean-4079bcc and
release-4079bcc below, but for the clock check's skew that the section of
run clean-4079bcc gives.

=================================  ===============  =========================
Figure                             Value            Source
=================================  ===============  =========================
Setup slack, func, SS / TT / FF    +30.1 / +98.2 /  sign-off slack
                                   +132.1 ps
Hold slack, func, SS / TT / FF     +20.1 / +13.0 /  sign-off slack
                                   +5.0 ps
Setup slack, shift, SS             +207.5 ps        sign-off slack
Mean arrival, clk_core, SS / FF    309.0 / 206.1    sign-off clocks
                                   ps
Mean arrival, clk_fabric, SS / FF  80.1 / 46.5 ps   sign-off clocks
Skew, sign-off                     33.2 ps          sign-off clocks
Insertion and skew, SS             325.4 / 36.1 ps  check-clock
Insertion and skew, FF             221.4 / 39.6 ps  check-clock
Power, workload at 1 GHz           146.1 mW         sign-off power (estimate)
Static IR drop                     1.03%, 6.47 mV   sign-off ir (estimate)
Router and rule violations         0 and 0          sign-off routing and drc
Excepted endpoints                 7,624 of         sign-off exceptions
                                   110,920
Mutants, all and control           96.7% and 95%    sign-off mutants
Coverage, lines and branches       99.3% and 98.7%  sign-off coverage
=================================  ===============  =========================

The 900 MHz releases on the grade's commits
-------------------------------------------

The grade changed files that releases 1.0 and 1.1 read: the constraints,
which now take the period from a variable and state the real coverage of the
reset exceptions, the grid, macro and routing scripts, which take the grade's
settings, and the backend settings. In a fresh clone of commit c6a3ab2,
``make eco1`` rebuilt both released final DEFs byte for byte (run
rebuild-c6a3ab2). The clone was then brought to commit 4495dce, where ``make
views`` wrote release 1.1's views with its south-edge fault listed and the
grade's views with nothing listed, and rebuilt the grade's final DEF with the
same checksum, and then to commit c0d2d29, whose changes the release builds do
not read. The sign-off of each release on that build (run
signoff-900-c0d2d29) gave::

   SIGNOFF FAIL fex (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults
           error run: files.gds: there is no file build/backend/results/asap7/fex/eco/6_final.gds
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's GDS had not been built, because ``make eco1`` needs only its
DEF. After ``make eco`` wrote it, ``signoff run signoff/fex.toml --only
drc,lvs`` passed both groups (``PASS lvs 7 of 7``, ``PASS drc 3 of 3``). Both
runs recorded figures within 2% of ``runs/signoff.csv``. A whole ``make
signoff`` builds every GDS before it signs off.

Run clean-4079bcc: a new user's pass
------------------------------------

A fresh clone of commit 4079bcc, on a new machine, with a copy of the locked
sign-off files beside it where the sign-off's lock check looks for them, run
as the README gives: first ``bash .ci/run`` with an empty environment
(``env -i PATH="$PATH" HOME= CI=true``), then ``make signoff``, then the
release run below, one after the other in the same checkout and with nothing
else running on the machine.

``bash .ci/run`` installed its packages, emptied ``build/``, passed the
content stamp race test and ran ``make ci``, 921 s in all::

   PASS stamp-race: 80 makes in 10 rounds of 8, no error, stamp correct
   PASS ci-place-1g
   PASS ci-floorplan-check-1g
   PASS ci-equivalence-1g
   PASS ci-early-1g
   ci: finished in 913 s
   ci: 11 passed, 0 failed

``make signoff`` then built all three releases from synthesis and signed them
off one after the other, with exit status 0, in 11,849 s (3 h 17 min). Its
summary lines, in the order the target runs them::

   SIGNOFF PASS fex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 2.17% SLVT within 35%
   PASS check-utilization: 51.90% within 52.0%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF
   PASS check-release-def
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 2.16% SLVT within 35%
   PASS check-utilization: 51.95% within 52.0%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF
   PASS check-release-def-eco1
   SIGNOFF PASS fex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 4.15% SLVT within 35%
   PASS check-utilization: 51.96% within 52.0%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF

Each sign-off included its record, which compares the run's figures with
``runs/signoff.csv`` (``PASS record 24 of 24`` in each). The check of
reset values runs twice for each release, on the RTL and on the synthesized
netlist. Before the sign-off runs, ``make
views`` wrote the hand-off views of release 1.1 and of the grade, and their
abstract and plain SDC checks passed (release 1.1's with its known south-edge
shapes listed, the grade's with nothing listed). The grade's routed final DEF
has sha256 a0a38e79..., the same as the database of the earlier runs above,
and release 1.1's has a01a6f3b....

The grade's sign-off took 2,612 s, its slack group 1,102 s::

   PASS  gatesim      22 of 22 items passed, 666 s
   PASS  slack        45 of 45 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 1897 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  routing      6 of 6 items passed, 2384 s
   PASS  exceptions   3 of 3 items passed, 2610 s
   PASS  clocks       16 of 16 items passed, 2611 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the table above, to the last digit given there,
with one exception: the project's clock check read 36.2 ps of skew at SS and
39.5 ps at FF on the same final DEF, where the earlier run had given 36.1
and 39.6 ps; the insertion delays were the same (325.4 and 221.4 ps). The
check was run once more in the same checkout on the same DEF, with the
grade's constraints and its own output folder, and read 36.2 and 39.5 ps
again, so it repeats on this machine. The earlier run was made on another
machine. The section The clock check's last digit below gives the
unrounded values and the likely cause of the 0.1 ps difference. At SS the
check gives the earliest clock pin at 289.3 ps
(``u_bank_7.u_state.u_macro/clk``) and the latest at 325.4 ps
(``u_bank_2.u_record.u_macro/clk``), each rounded to 0.1 ps, so the skew
lies within 0.1 ps of their difference either way. The rule compliance
report of this run is ``runs/rule_compliance_1g.rpt``.

Run release-4079bcc
-------------------

In the same checkout, after ``make signoff``, ``signoff run
signoff/fex_1g.toml --release --out build/signoff/grade_1g_release`` read
the same database with the release bars and passed, in 2,623 s, with the
figures of run clean-4079bcc to the last digit of its figure line (setup
+30.114 ps, hold +5.02 ps, skew 33.2 ps, IR drop 1.03%, power 146.07 mW,
no router or DRC violation)::

   signoff 1.6d: fex_1g (block, asap7); logs in build/signoff/grade_1g_release
   PASS  bench        15 of 15 items passed, 94 s
   PASS  gatesim      22 of 22 items passed, 641 s
   PASS  lvs          7 of 7 items passed, 868 s
   PASS  slack        45 of 45 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 2062 s
   PASS  routing      6 of 6 items passed, 2462 s
   PASS  exceptions   3 of 3 items passed, 2606 s
   PASS  clocks       16 of 16 items passed, 2607 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left unrun. Release 2.0 was
marked on commit 4079bcc, and moved to commit 8c6c7ba after the CI failure
below.

CI of commit 85b51ca and the fix in commit 8c6c7ba
--------------------------------------------------

The project's CI, run on a fresh clone of commit 85b51ca (the last of the
record and README commits after commit 4079bcc), failed after 675 s with
one step of eleven failed: ``ci-function-eco1``, where the sign-off's
design, coverage and mutants groups stopped on a missing file::

   ERROR design       3 of 4 items passed, 0 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory')); see build/ci/function_eco1/design.traceback
   ERROR coverage     0 of 1 items passed, 0 s
   ERROR mutants      0 of 1 items passed, 0 s
   ci: 10 passed, 1 failed

The traceback was not kept. Cause, found by reading the make files: the
step runs beside ``ci-place-1g``, and both ask for release 1.1's patched
copy of the sources in ``build/eco1/source``. The copy's content stamp lay in
the build folder of the grade that asked for it, so the grade's build found
no stamp of its own, made one, and made the copy again with ``rm -rf`` while
the sign-off beside it read the first copy. The CI logs of run
clean-4079bcc, which passed, show the copy made twice, once in each step
(``eco1: applying`` in both ``build/ci/function-eco1.log`` and
``build/ci/place-1g.log``): whether the sign-off reads the copy while it is
remade depends on the two steps' timing.

Commit 8c6c7ba keeps the copy's stamp in the copy's own folder for every
grade (the content stamp rule takes an optional folder), and
``scripts/eco1_source.sh`` makes the copy under a lock and leaves a copy made
from the same stamp alone. Nothing that the layout reads changes. The new
test ``tests/stamps/eco1_source.sh``, which ``.ci/run`` runs before ``make
ci``, asks for the copy from the release's and the grade's ``make`` at once,
round after round from an empty build folder. On commit 85b51ca it fails::

   $ bash tests/stamps/eco1_source.sh 2 85b51ca
     round 1: the copy was made 2 times
     round 2: the copy was made 2 times
   FAIL eco1-source-race: 2 problems in 2 rounds

and on commit 8c6c7ba it passes, three times at 6 rounds here and in the CI
run below::

   PASS eco1-source-race: 4 rounds of two makes at once made the copy once each, the same as alone; none made it again with nothing changed

Because the make files are read by the build, release 2.0 was signed off
again on commit 8c6c7ba from a fresh clone (run clean-8c6c7ba below), as
release 1.1 was moved from commit b54b822 to f814ff5.

Run clean-8c6c7ba: a new user's pass on the release commit
----------------------------------------------------------

A fresh clone of commit 8c6c7ba, on the machine of run clean-4079bcc, with
the copy of the locked sign-off files beside it, run as the README gives:
``bash .ci/run`` with an empty environment (``env -i PATH="$PATH" HOME=
CI=true``), then ``make signoff``, then the release run below, one after the
other in the same checkout. Two small runs shared the machine: the clock
check probe of the section The clock check's last digit, in the first seven
minutes of the CI run, and run leakage-8c6c7ba, beside the release run.

``bash .ci/run`` installed its packages, emptied ``build/``, passed both
stamp tests and ran ``make ci``, 885 s in all::

   PASS stamp-race: 80 makes in 10 rounds of 8, no error, stamp correct
   PASS eco1-source-race: 4 rounds of two makes at once made the copy once each, the same as alone; none made it again with nothing changed
   PASS ci-function-eco1
   PASS ci-place-1g
   ci: finished in 872 s
   ci: 11 passed, 0 failed

Only the step on release 1.1's function made the patched copy (``eco1:
applying`` in its log and in no other step's log).

``make signoff`` then built all three releases from synthesis and signed them
off one after the other, with exit status 0, in 9,848 s (2 h 44 min). Its
summary lines, in the order the target runs them::

   SIGNOFF PASS fex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 2.17% SLVT within 35%
   PASS check-utilization: 51.90% within 52.0%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF
   PASS check-release-def
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 2.16% SLVT within 35%
   PASS check-utilization: 51.95% within 52.0%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF
   PASS check-release-def-eco1
   SIGNOFF PASS fex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 4.15% SLVT within 35%
   PASS check-utilization: 51.96% within 52.0%
   PASS check-rules
   PASS check-clock: SS
   PASS check-clock: FF

Each sign-off included its record (``PASS record 24 of 24`` in each), and
``make views`` wrote the views of release 1.1 and of the grade, whose
abstract and plain SDC checks passed as in run clean-4079bcc. The final DEFs
have the checksums of run clean-4079bcc: release 1.0 8cbaad14..., release 1.1
a01a6f3b..., the grade a0a38e79.... The grade's sign-off took 2,328 s, its
slack group 718 s, and its figure line equals that of run clean-4079bcc to
the last digit (setup +30.114 ps, hold +5.02 ps, power 146.07 mW), as do the
report's sign-off skew (33.2 ps) and IR drop (1.03%), and the clock check
(36.2 / 325.4 ps at SS, 39.5 / 221.4 ps at FF). The rule compliance report of
this run is ``runs/rule_compliance_1g.rpt``; it differs from that of run
clean-4079bcc only in the path of the DEF.

Run release-8c6c7ba
-------------------

In the same checkout, after ``make signoff``, ``signoff run
signoff/fex_1g.toml --release --out build/signoff/grade_1g_release`` read
the same database with the release bars and passed, in 2,263 s, with the
figures of run clean-8c6c7ba to the last digit of its figure line (setup
+30.114 ps, hold +5.02 ps, skew 33.2 ps, IR drop 1.03%, power 146.07 mW,
no router or DRC violation)::

   signoff 1.6d: fex_1g (block, asap7); logs in build/signoff/grade_1g_release
   PASS  bench        15 of 15 items passed, 104 s
   PASS  gatesim      22 of 22 items passed, 530 s
   PASS  lvs          7 of 7 items passed, 676 s
   PASS  slack        45 of 45 items passed, 891 s
   PASS  ir           2 of 2 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  routing      6 of 6 items passed, 2074 s
   PASS  exceptions   3 of 3 items passed, 2247 s
   PASS  clocks       16 of 16 items passed, 2248 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left unrun. Release 2.0 is
commit 8c6c7ba.

The clock check's last digit
----------------------------

Run clock-digits-4079bcc: the project's clock check, copied outside the
checkout with every ``%.1f`` of its output made ``%.4f`` (``sed
's/%\.1f/%.4f/g' scripts/check_clock.tcl``), on the grade's final DEF of run
clean-4079bcc (sha256 a0a38e79...) with the grade's constraints, at SS and
FF, once with one thread and once with eight (``openroad -threads``)::

   clock_skew_ss_ps 36.1656
   clock_insertion_ss_ps 325.4389
   clock_skew_ff_ps 39.5426
   clock_insertion_ff_ps 221.3897

The four runs gave these values to the last of the four digits, so on this
machine the check repeats and does not depend on the thread count. The skews
lie 0.016 ps (SS) and 0.007 ps (FF) from the boundaries at which the printed
figure turns to 36.1 and 39.6 ps. A difference of a few hundredths of a
picosecond in the extracted parasitics or the delay arithmetic between the two
machines is therefore enough to give the earlier run's 36.1 and 39.6 ps. The
earlier machine is gone, and its unrounded values were not printed, so this
is the likely cause, not a shown one. Both readings lie far inside the 80 ps
limit.
