Release 1.1 functional ECO
==========================

Release 1.1 changes the AHB slave's response after a fabric reset by a
functional ECO on release 1.0's routed database (specification, section
Release 1.1 ECO). ``make eco1`` applies ``eco/ahb_reset_rtl.patch`` and
``eco/ahb_reset_bench.patch`` to a copy of the sources, synthesizes the
patched RTL with the release's script, takes the new fan-in cones of the
changed endpoints from that netlist and brings them into the database that
release 1.0's timing ECO left. The release's own timing ECO then runs on the
result.

Run eco1-work
-------------

The stage ran on the working build of commit 873f019, whose release 1.0
database is the same, byte for byte in its final DEF, as that of run
release-110256a. The cone extraction found five endpoints and 51 cells in
their cones::

   eco-cone: 5 endpoints, 51 cells in their cones, 30 leaves (10 cell, 20 port)
   eco-cone: endpoint register u_ahb_slave.state[0] D
   eco-cone: endpoint register u_ahb_slave.state[1] D
   eco-cone: endpoint register u_ahb_slave.state[2] D
   eco-cone: endpoint port ahb_hreadyout
   eco-cone: endpoint port ahb_hresp

The edit's report (``reports/asap7/fex/base/eco_function.rpt`` of the ECO
build)::

   functional ECO eco1 on the released database at 4 threads
   cells added for the new cones: 51, new nets 51
   endpoints moved: u_ahb_slave.state\[0\]$_DFFE_PP_/D, u_ahb_slave.state\[1\]$_DFFE_PP_/D,
     u_ahb_slave.state\[2\]$_DFFE_PP_/D, output677/A, output678/A
   dead gates removed: 13
   nets stripped for routing: 98
   cells moved: 0
   router markers after the edit: 0

Most of the old cones' gates also feed the address decode and the clock gate
enables, which the patch leaves alone, so only 13 of them drove nothing after
the edit. The new cones repeat that shared logic, so the cell count grows by
38. The timing ECO found nothing to repair and passed the database through::

   result: nothing to fix, database passed through unchanged

The edit took 32 s, and the timing ECO, the finishing report and the GDS 87 s
more. Slack in ps, from the flow's own extraction:

======  ==================  =================  =================  ================
Corner  Setup before        Setup after        Hold before        Hold after
======  ==================  =================  =================  ================
slow    68.30               68.30              16.12              16.12
fast    212.07              212.07             3.04               3.04
======  ==================  =================  =================  ================

The worst paths of the block lie far from the slave, so the edit moved no
worst slack. Its own paths run from the fabric ports and the state flops at
400 MHz.

Project checks on the ECO's database
------------------------------------

``make eco1-checks`` ran every project check on the working build's release
1.1 database and the patched sources. All passed::

   PASS check-latency: 6 cycles within 7
   PASS check-reset-x: 7 control outputs known after reset
   PASS check-scan: 28 chains
   PASS check-slvt: 2.16% SLVT within 35%
   PASS check-utilization: 51.95% within 52.0%
   PASS check-rules

The scan shift simulation ran through all 28 chains of the ECO's database with
no bit error, so no flop left its chain. The utilization is measured on the
final layout here, where release 1.0's figure (51.90%) came from the placed
one. ``make views`` built the hand-off views from the same database, and the
abstract and plain SDC checks passed on them.

Sign-off, run eco1-record
-------------------------

A whole ``signoff run signoff/fex_eco1.toml --record`` on the same working
build (commit c7e2f79) took 47 minutes and gave::

   PASS  equiv        6 of 6 items passed, 620 s
   PASS  frozen       10 of 10 items passed, 938 s
           note: placement: frozen.except allows 13 changes
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS fex_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures against their goals:

==============  =====  ====
Figure          Value  Goal
==============  =====  ====
cells_added     51     61
cells_removed   13     60
cells_resized   0      10
cells_moved     0      0
nets_rerouted   112    150
==============  =====  ====

Setup slack was +72.3 ps and hold slack +6.5 ps, the same as release 1.0, and
static IR drop 0.89% on VDD and 0.65% on VSS. The run wrote release 1.1's
figures to ``runs/signoff.csv`` under the name ``fex_eco1``. The clean sign-off
of release 1.1 is recorded in ``signoff_eco1.rst``.
