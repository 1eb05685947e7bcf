Timing ECO on the routed database
=================================

The ECO stage (``make eco``, script ``flow/eco.tcl``) runs on the routed and
filled database of the base variant, ``6_1_fill.odb``, and writes the eco
variant beside it (``results/asap7/fex/eco``). The flow's own finishing steps
then make its final report, DEF, netlist, SPEF and GDS. The views,
``signoff/fex.toml`` and the project checks take the eco variant, so what is
signed off is what the ECO left. ``make signoff`` runs the stage after routing
and finishing and before the GDS and the views.

The stage extracts the routed wires once, reads the SPEF into each timing
corner (``read_spef -corner``), and times the flow's constraints, in which
``scan_en`` is left free so that shift paths are timed with the functional
ones. When nothing misses, it copies the database unchanged. Otherwise it
repairs only what misses: slew, capacitance and fanout when a limit is broken,
and setup or hold when a worst slack is below zero. The repairs take no
margin, because a margin would reach every end and net near a limit. Ends that
miss hold are aimed 5 ps past zero, the flow's hold margin. Cells that the
repair left alone are locked during legalization, and only new nets, nets
whose pins changed and nets on a changed cell lose their wires and are routed
again. The round of repair, legalization, routing and extraction is repeated,
up to three times, while anything still misses.

Every run writes ``reports/asap7/fex/eco/eco.rpt`` with the slack by corner
before the stage, after each round and at the end, the cells added, resized,
moved and removed, and the rerouted nets. The stage always runs on 4 threads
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

Damaged copies
--------------

``make check_eco`` damages two copies of the routed database, runs the stage
on each and fails unless the report says that it repaired the misses.
``check_eco_hold_removed`` (run eco-hold-removed) takes out the eight hold
buffers nearest to missing hold (``tests/cases/eco_hold_removed.tcl``) and
routes the joined nets. ``check_eco_clock_tightened`` (run
eco-clock-tightened) shortens the core clock in the copy's constraints from
1,111 to 981 ps (``tests/cases/eco_clock_tightened.tcl``).

The first attempt on the hold case used the flow's repair margins. It reached
every end under 5 ps, added 4,696 buffers and resized 3,490 cells for eight
missed ends, rerouted 15,239 nets and left two slew violations, so the test
failed. It also used the barred ``HB*xp67`` delay cells, because the session
had not set the flow's barred cells. With no margin and the barred cells set,
the stage changes only what the damage needs::

   before (ps)
     slow            87.89         0.00        -5.67        -6.36
     fast           224.41         0.00       -15.40       -43.57
   round 1 repair: timing (hold)
   round 1: 8 cells changed, 15 nets stripped
   cells added 8, resized 0, moved 0, removed 0
   after (ps)
     slow            87.89         0.00         4.20         0.00
     fast           224.41         0.00         0.24         0.00
   router markers after the ECO 7
   result: repaired, no violations left

With one round, the clock case ended 0.7 ps short, because the 3,733 nets
routed anew came out a little slower than the repair had estimated. A second
round mended the last end with two cells::

   before (ps)
     slow           -42.11      -460.57         4.20         0.00
   round 1 repair: timing (setup)
   round 1: 1705 cells changed, 3733 nets stripped
   after round 1 (ps)
     slow            -0.67        -0.67         3.20         0.00
   round 2 repair: timing (setup)
   round 2: 2 cells changed, 4 nets stripped
   cells added 554, resized 1126, moved 25, removed 0
   after (ps)
     slow             0.05         0.00         3.17         0.00
   result: repaired, no violations left

====================  ============  ============  =========  ========
Run                   WNS before    WNS after     Cells      Nets
====================  ============  ============  =========  ========
Hold, with margins    -15.40 hold   +8.17 hold    8,186      15,239
Hold                  -15.40 hold   +0.24 hold    8          15
Clock, one round      -42.11 setup  -0.71 setup   1,705      3,733
Clock                 -42.11 setup  +0.05 setup   1,705      3,733
====================  ============  ============  =========  ========

The repair moved 25 cells of unchanged size although cell moves were barred,
and it resized 174 scan flops, whose clock leaf nets were then routed again.
The seven router markers are those of the routed database, where macros
abut. In the hold case the detailed route of the 15 nets took 30 s and each
extraction 9 s. The clock case took about three minutes.

Repeatability
-------------

Each case ran twice at 4 threads from the same input, and both runs wrote the
same report. On the routed database both runs wrote a ``6_1_fill.odb`` equal
to the input, and the finishing steps wrote the same DEF, netlist and
database as the base variant:

==============================  ====================================================================
File                            SHA-256, both runs
==============================  ====================================================================
eco ``6_1_fill.odb``            ``cd9934b5a52a6072160bda9c83962c644fd4f981a1ae5694c045d16c665053c0``
eco ``6_final.def``             ``aec7087a8a6c1f8fd9963024a897f6b73d490fb6692dc2cb2d3d963a6c7a96e0``
eco ``6_final.v``               ``d3bcd634d9c6b14233056a104ea56bfc5401362e8e4f40f55f02e73b55ef6c17``
hold case, repaired database    ``6c55d0217f959798dd30986178ad3816a2fe6c090f0ff56115b195b931ffb517``
clock case, repaired database   ``0e599c5ee6e107af59e81bc84fa105bb64424b375f080afeb0a816d9976a6fe5``
==============================  ====================================================================

The GDS of the eco and base variants differ only in the dates of their
library and cell records.

Not run or not covered
----------------------

- The copies were older than the worktree's scripts, so ``make eco``,
  ``make views`` and ``make check_eco`` ran with ``-o`` on the base
  ``6_1_fill.odb`` to keep make from rebuilding the layout. ``make signoff``
  from a clean checkout was not run, and only the slack check of sign-off was
  run on the result.
- The stage times one set of constraints. The shift mode, which sign-off times
  on its own with ``constraints/shift.sdc``, is covered only through the free
  ``scan_en`` and the scan-input budgets of the flow.
- The electrical repair and the second route after a pin without an access
  point did not run, since no input needed them and the router found every
  pin.
- Sign-off, the rule check and the Vt share were not run on the damaged
  copies. Their repairs resized scan flops, rerouted clock leaf nets and
  swapped cells to SLVT.
- The stage repairs no router markers, IR drop or rule faults.
