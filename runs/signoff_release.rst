Whole sign-off of the release
=============================

Run clean-f6e3790
-----------------

A fresh clone of commit f6e3790 was built from an empty build folder by the
two commands that the README gives, ``make ci`` and then ``make signoff``. The
README was the only guide. ``make ci`` passed its six steps in 955 s (15.9
minutes of wall time, on a machine that ran other jobs)::

   ci: finished in 955 s
   ci: 6 passed, 0 failed

``make signoff`` then built the clock tree, routing, ECO stage, GDS and views
on the placement that CI had made, ran the whole sign-off and the project
checks, 80 minutes in all. The ECO stage found nothing to fix. The layout was
the same, byte for byte in its final DEF, as the one built in the working
folder at the same commit (run clock-feed)::

   result: nothing to fix, database passed through unchanged
   FAIL  record       23 of 24 items passed, 0 s
           fail cell_area_um2: 17750, recorded as 18150 (within 363)
   SIGNOFF FAIL fex (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every sign-off group passed except ``record``. ``runs/signoff.csv`` had been
written by run closure-7b9cc7f, before the macro clock feeds were changed, and
that change took 400 um2 of hold and clock buffers out (2.2%, against a 2%
bar). All other recorded figures lay within their bars, the wire length for
example 0.9% below. The placement check was run again with ``--record`` on
the same layout at commit 110256a, which renewed the cell area alone.

Every project check passed:

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
check-latency          6 cycles                                      PASS
check-reset-x          7 control outputs known, RTL and netlist      PASS
check-scan             28 chains, 964 flops at most, no bit errors   PASS
check-slvt             2.17% of instances                            PASS
check-utilization      51.90%                                        PASS
check-rules            643 trunk nets, none below M6; 0 of 517,707   PASS
                       shapes on reserved tracks; 43,918 padded
check-clock, SS        skew 44.9 ps, insertion 342.2 ps              PASS
check-clock, FF        skew 30.0 ps, insertion 224.8 ps              PASS
check-abstract         reserved tracks open, pins W, E and N only    PASS
check-plain-sdc        func and shift SDC read as plain SDC          PASS
=====================  ============================================  =======

The rule compliance report of this layout is ``runs/rule_compliance.rpt``,
and its IR map is ``runs/ir_map.png`` (VDD left, VSS right, full scale 2.5%).

====================================  ==============================  =====================
Figure                                clean-f6e3790                   Limit or goal
====================================  ==============================  =====================
Setup slack, worst mode and corner    +72.3 ps (estimate at SRAMs)    0
Hold slack, worst mode and corner     +6.5 ps (estimate at SRAMs)     0
Clock skew, sign-off                  35.0 ps                         80 ps
Mean clock arrival, clk_core          323.3 ps SS, 210.2 ps FF
Static IR drop, VDD / VSS             0.89% / 0.65% (estimate)        2.5%
Power, workload                       131.8 mW (estimate)
Wire length                           1,160,800 um
Cell area (sign-off placement)        17,750 um2
====================================  ==============================  =====================

Other commands of the README
----------------------------

The commands that ``make ci`` and ``make signoff`` do not run were tried in
another fresh clone of the same commit, from an empty build folder.
``make model`` passed all its models in 6 minutes, and ``make
mutant-proofs`` gave the expected result in all seven cases in 3.6 minutes::

   model bank_data: pass as expected
   PASS mutant-proofs: 7 cases

``make synth``, ``make place``, ``make cts route final gds``, ``make eco``,
``make views``, ``make checks`` and ``make equivalence`` ran as parts of the
two runs above and were not run alone.

Release run
-----------

Run release-110256a was ``make signoff SIGNOFF_ARGS=--release`` in another
fresh clone, of commit 110256a, from an empty build folder. The sign-off
command ran whole with its release bars, and the layout was the same, byte
for byte in its final DEF, as that of run clean-f6e3790::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable groups have nothing to judge in this block: nothing is
frozen for an ECO configuration, the kit has no antenna rules, no view is
committed to be rebuilt, the block has no hardened partition, and no project
fault is listed. Its figures equal those of clean-f6e3790 in the table above.
The project checks that ``make signoff`` runs after it all passed again, with
the same figures as clean-f6e3790 (check-clock 44.9 and 342.2 ps at SS, 30.0
and 224.8 ps at FF). The whole run took 64 minutes.

