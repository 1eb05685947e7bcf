Timing ECO on the routed database
=================================

The ECO stage (``make eco``, script ``flow/eco.tcl``) runs on the routed and
filled database of the base variant, ``6_1_fill.odb``, and writes the eco
variant beside it (``results/asap7/fex/eco``), whose final report, DEF,
netlist, SPEF and GDS are made by the flow's own finishing steps. The views,
``signoff/fex.toml`` and the project checks take the eco variant, so what is
signed off is what the ECO left. ``make signoff`` runs it after routing and
finishing and before the GDS and the views.

The stage extracts the routed wires once, reads the SPEF into each timing
corner (``read_spef -corner``), and times the flow's constraints, in which
``scan_en`` is left free so that shift paths are timed with the functional
ones. It repairs only what misses: slew, capacitance and fanout when a limit
is broken, and setup or hold when a worst slack is below zero. Repairs take no
margin, because a margin would reach every end and net near a limit, and ends
that miss hold are aimed 5 ps past zero (``HOLD_SLACK_MARGIN``). Cells that the
repair left alone are locked during legalization, and only new nets, nets
whose pins changed and nets on a changed cell lose their wires and are routed
again. When nothing misses, the stage copies the database unchanged. Every
run writes ``reports/asap7/fex/eco/eco.rpt`` with the slack before and after
by corner, the counts and names of the cells added, resized, moved and
removed, and the rerouted nets. The stage always runs on 4 threads
(``ECO_CORES``), because repair and routing repeat exactly only at one thread
count.

Routed database
---------------

The stage ran on a copy of the routed layout of run route-scan-clock (design
area 46,686 um2) in run eco-pass, and found nothing to fix::

   ECO on results/asap7/fex/base/6_1_fill.odb at 4 threads
   before (ps)
     corner      setup WNS    setup TNS     hold WNS     hold TNS
     slow            87.89         0.00         4.20         0.00
     fast           224.41         0.00         0.24         0.00
     limit violations: slew 0, capacitance 0, fanout 0
   result: nothing to fix, database passed through unchanged

Sign-off's slack check on the eco variant (run eco-slack, ``--only slack``)
agrees. All 45 timing items pass, with the figures of route-scan-clock::

   figures: period_ns=1.111 setup_slack_ns=0.091223 hold_slack_ns=0.001475

=====================  =================  ==================
Figure                 ECO stage (ps)     Sign-off (ps)
=====================  =================  ==================
Setup, slow / SS       +87.9              +91.2
Setup, fast / FF       +224.4             +249.1
Hold, slow / SS        +4.2               +11.2
Hold, fast / FF        +0.2               +1.5
=====================  =================  ==================

The slack check still fails on one item, because the row
``fex:slack:hold/shift/*`` in ``signoff/pending`` no longer matches a failure
and must be removed.

Layout with hold buffers taken out
----------------------------------

``make check_eco_hold_removed`` (run eco-hold-removed) copies the routed
database, takes out the eight hold buffers nearest to missing hold
(``tests/cases/eco_hold_removed.tcl``), routes the joined nets, runs the stage
on the copy and fails unless the report says that it repaired the misses. The
first attempt used the flow's repair margins. It reached every end under 5 ps,
added 4,696 buffers and resized 3,490 cells for eight missed ends, rerouted
15,239 nets and left two slew violations, so the test failed. It also used
the barred ``HB*xp67`` delay cells, because the session had not set the flow's
barred cells. With no margin and the barred cells set, the stage changes only
what the damage needs::

   before (ps)
     slow            87.89         0.00        -5.67        -6.36
     fast           224.41         0.00       -15.40       -43.57
   repair: timing (hold)
   cells added 8, resized 0, moved 0, removed 0
   nets rerouted 15
   after (ps)
     slow            87.89         0.00         4.20         0.00
     fast           224.41         0.00         0.24         0.00
   router markers after the ECO 7
   result: repaired, no violations left

=====================  =================  =================  =================
Run                    Hold WNS, fast     Cells changed      Nets rerouted
=====================  =================  =================  =================
damaged copy           -15.40 ps          n/a                n/a
ECO with margins       +8.17 ps           8,186              15,239
ECO without margins    +0.24 ps           8                  15
=====================  =================  =================  =================

The seven router markers are those of the routed database, where macros abut.
Detailed routing of the 15 nets took 30 s, and each extraction 9 s.

Repeatability
-------------

Each case ran twice at 4 threads from the same input. On the routed database
both runs wrote the same ``6_1_fill.odb`` as the input and the same report, and
the finishing steps wrote the same DEF, netlist and database as the base
variant:

==============================  ====================================================================
File                            SHA-256, both runs
==============================  ====================================================================
eco ``6_1_fill.odb``            ``cd9934b5a52a6072160bda9c83962c644fd4f981a1ae5694c045d16c665053c0``
eco ``6_final.def``             ``aec7087a8a6c1f8fd9963024a897f6b73d490fb6692dc2cb2d3d963a6c7a96e0``
eco ``6_final.v``               ``d3bcd634d9c6b14233056a104ea56bfc5401362e8e4f40f55f02e73b55ef6c17``
==============================  ====================================================================

The GDS of the eco and base variants differ only in the dates of their
library and cell records. On the damaged copy both runs wrote the same damaged
database (``470a68b3...``), the same repaired database (``6c55d021...``) and
the same report. The repaired copy's final DEF is ``8a7b510a...``.

Not run or not covered
----------------------

- The copies were older than the worktree's scripts, so ``make eco`` and
  ``make views`` ran with ``-o`` on the base ``6_1_fill.odb`` to keep make from
  rebuilding the layout. ``make signoff`` from a clean checkout was not run,
  and only the slack check of sign-off was run on the result.
- The stage times one set of constraints. The shift mode, which sign-off times
  on its own with ``constraints/shift.sdc``, is covered only through the free
  ``scan_en`` and the scan-input budgets of the flow.
- Only the hold repair was exercised. The setup and electrical repairs, and
  the second route after a pin without access (DRT-1231), did not run, since
  no input needed them and the router found every pin.
- The stage repairs no router markers, IR drop or rule faults.
