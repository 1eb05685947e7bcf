Whole sign-off of release 1.1
=============================

Release 1.1 is commit f814ff5. Its sign-off runs, clean-f814ff5 and
release-f814ff5, come first below. The runs on commit b54b822, the first
commit that release 1.1 was signed off on, follow as history.

Run clean-f814ff5
-----------------

``make ci`` failed once on a fresh clone of commit b54b822, in the floorplan
check, after the steps that run side by side on the placed design::

   rm: cannot remove '.../build/fex/stamps/synth.sum.$.new': No such file or directory
   FAIL ci-floorplan-check, log in build/ci/floorplan-check.log
   ci: 6 passed, 1 failed

Each content stamp of the build writes its new contents to a scratch file
and then compares it with the stamp. The stamp rule named that file with a
``$`` that reached the shell as a literal character and not as the shell's
process number, so every make process that checked the synthesis stamp used
the same scratch file, and one could remove it under another. Commit f814ff5
changes that one line of the ``Makefile`` and nothing else that the build
reads.

The test ``tests/stamps/race.sh``, added after commit f814ff5 and run by CI
before ``make ci``, takes the stamp rule out of a Makefile and makes one stamp
from eight make processes at once, ten rounds over. On the rule of commit
b54b822 it failed::

   mv: cannot stat '/tmp/tmp.oXAeVeF98L/stamps/race.sum.$.new': No such file or directory
   FAIL stamp-race: a make exited non-zero (80 makes, 88 error lines)

On the rule of commit f814ff5 it passed, once at its defaults and three times
with 20 rounds of 12 processes::

   PASS stamp-race: 80 makes in 10 rounds of 8, no error, stamp correct
   PASS stamp-race: 240 makes in 20 rounds of 12, no error, stamp correct

A fresh clone of commit f814ff5, on a new machine of the same kind, was built
from an empty build folder by ``bash .ci/run`` with an empty environment but
``PATH`` and an empty ``HOME``, and then by ``make signoff``, as the README
gives them. CI passed its seven steps in 694 s (11.6 minutes) of wall time::

   ci: finished in 687 s
   ci: 7 passed, 0 failed

``make signoff`` then built release 1.0 and release 1.1 and signed off both,
with the project checks on both databases, in 6,653 s (1.8 hours)::

   SIGNOFF PASS fex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/backend/results/asap7/fex/eco/6_final.def: OK
   PASS check-release-def
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure in the two tables of run clean-b54b822 below came out the same in
this run, to the digits given there: the project checks on both databases,
the slack, skew, IR drop, power, wire length, cell area, cell counts, timed
and excepted endpoints, the equivalence counts, the frozen items and the five
ECO goals. The rule reports of both databases are the same as those of run
clean-b54b822 but for the build path in their first line
(``rule_compliance.rpt``, ``rule_compliance_eco1.rpt``). The final DEFs have
these SHA-256 checksums:

=========== ====================================================================
Release     Final DEF, SHA-256
=========== ====================================================================
1.0         ``8cbaad14463636937f0006fa61d5c11b6cbc1450d5f2e591c124d366a1cbbb77``
1.1         ``a01a6f3bf907e49810762129816417243c42781c270d938e23c16d3a78083033``
=========== ====================================================================

Release 1.0's is the checksum of run release-110256a, which
``make check-release-def`` compares. Release 1.1's checksum was not written
down in run clean-b54b822, so this record compares its figures only.

The mutant groups measure the control mutants on their own samples. CI's
function steps caught 95% of them on both releases' sources (19 of 20), and
the mutants group of each whole sign-off run caught 100%. Both are above the
70% limit, and the README gives CI's figure.

Run release-f814ff5
-------------------

Run release-f814ff5 followed in the same checkout, after the clean ``make
signoff``: ``signoff run signoff/fex_eco1.toml --release --out
build/signoff/eco1_release`` on the database that run clean-f814ff5 had
built. It took 2,748 s and passed every group with the release bars, the
record included::

   PASS  frozen       10 of 10 items passed, 833 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures were those of run clean-f814ff5: setup slack +72.3 ps, hold slack
+6.5 ps, IR drop 0.89% on VDD, power 131.8 mW. Release 1.1 is commit f814ff5.


Run clean-b54b822
-----------------

A fresh clone of commit b54b822 was built from an empty build folder by the
two commands that the README gives, ``make ci`` and then ``make signoff``,
with the README as the only guide. ``make ci`` passed its seven steps in 892 s
(14.9 minutes of wall time), with the function groups of both releases'
sources beside the flow to placement::

   ci: finished in 890 s
   ci: 7 passed, 0 failed

``make signoff`` then built release 1.0 (clock tree, routing, timing ECO and
GDS), release 1.1 on top of it (the patched copy, its synthesis and the
functional and timing ECO), the views of release 1.1, and signed off both
releases one after the other with the project checks on both databases::

   SIGNOFF PASS fex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/backend/results/asap7/fex/eco/6_final.def: OK
   PASS check-release-def
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's final DEF had the checksum of run release-110256a, so ``make``
still rebuilds release 1.0 byte for byte. Release 1.1's final DEF was the same,
byte for byte, as that of run eco1-work in the working build. The record check
of release 1.1 passed against the figures that run eco1-record wrote (24 of 24
items).

The ECO's equivalence check proved the final netlist against the patched RTL
as synthesized anew::

   equiv outputs pass 305 of 305 outputs proved equal to the synthesised netlist
   equiv registers pass 26103 of 26103 registers' next states proved equal to the synthesised netlist

and the frozen check kept release 1.0's ports, pins, pin order, outline,
placement (but for the 13 removed gates), clock tree and M8 and M9 grid::

   frozen placement pass 0 changes
   frozen clock_tree pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   goals cells_added pass 51 (at most 61)
   goals cells_removed pass 13 (at most 60)
   goals cells_resized pass 0 (at most 10)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 112 (at most 150)

Every project check passed on both databases:

=====================  ==========================  ==========================
Check                  Release 1.0                 Release 1.1
=====================  ==========================  ==========================
check-latency          6 cycles                    6 cycles
check-reset-x          7 outputs, RTL and netlist  7 outputs, RTL and netlist
check-scan             28 chains, no bit errors    28 chains, no bit errors
check-slvt             2.17%                       2.16%
check-utilization      51.90% (placed layout)      51.95% (final layout)
check-rules            pass                        pass, 43,924 padded
check-clock, SS        44.9 ps / 342.2 ps          44.9 ps / 342.2 ps
check-clock, FF        30.0 ps / 224.8 ps          30.0 ps / 224.8 ps
check-abstract         (views of release 1.1)      pass
check-plain-sdc        (views of release 1.1)      pass
=====================  ==========================  ==========================

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==================
Setup slack, worst mode and corner  +72.3 ps            +72.3 ps
Hold slack, worst mode and corner   +6.5 ps             +6.5 ps
Clock skew, sign-off                35.0 ps             35.0 ps
Static IR drop, VDD / VSS           0.89% / 0.65%       0.89% / 0.65%
Power, workload                     131.8 mW            131.8 mW
Wire length                         1,160,813 um        1,160,978 um
Cell area (sign-off placement)      17,750 um2          17,754 um2
Synthesized cells                   75,508              75,513
Timed endpoints, excepted           110,920, 7,627      110,921, 7,626
==================================  ==================  ==================

Slack, IR drop and power rest on the typical-only SRAM views and the estimated
SRAM powers, so they are estimates.

Run release-b54b822
-------------------

Run release-b54b822 followed in the same checkout, after the clean ``make
signoff``: ``signoff run signoff/fex_eco1.toml --release`` on the database that
run clean-b54b822 had built. It took 2,601 s and passed every group with the
release bars, the record included::

   PASS  frozen       10 of 10 items passed
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures were those of run clean-b54b822: setup slack +72.3 ps, hold slack
+6.5 ps, IR drop 0.89% on VDD.

Not run
-------

``make model``, ``make mutant-proofs``, ``make bench-count-limit`` and ``make
check-exceptions`` are outside ``make ci`` and ``make signoff`` and were not run
in the checkouts of runs clean-f814ff5 and clean-b54b822. The protocol models
and the mutant proofs read no file that release 1.1 changed. The count-limit run and the exception count were run on
release 1.0's RTL and database (run records ``count_limit.rst`` and the
specification, section Constraints). ``make eco1-test-first`` ran in the working
build (run record ``eco1_test_first.rst``).
