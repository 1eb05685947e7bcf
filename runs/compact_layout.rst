Compact derivative layout
=========================

Each run below is a whole build of the derivative (``make GRADE=compact eco``)
from one synthesis of release 1.1's patched sources at 1.111 ns (75,533 cells,
26,103 registers, 40,981 um2), with the macro places chosen by the trial (run
record Compact derivative, trial at global routing). The flow ran at eight
threads and its timing ECO at four, in ``build/grade_compact``. Placement and
the clock tree are judged on the flow's own estimates at the slow and fast
corners, global routing on its own extraction, and the layout by sign-off.
The detailed routing step refuses to start while global routing leaves an
overflowing edge.

Runs
----

================  ========  =====================================================  ==========================
Run               Commit    Change                                                 Result
================  ========  =====================================================  ==========================
compact-first     9f73204   the derivative's outline, insets, band and              global routing overflowed
                            arrangement, no spares                                  2 edges; stopped
compact-second    f60fd67   placement kept off a 3 um strip on each wheel           routed; sign-off PASS
                            macro's pin face, nothing taken off M4, spares at a     (compact-record), hold
                            62 um pitch                                             0.4 ps
compact-third     458fb43   spares kept out of the channel mouths, west-edge        routed; sign-off stopped:
                            straps only where they fit, ECO hold margin 5 ps        one slew 325.7 ps
compact-fourth    2817a1a   ECO transition limit 304 ps                             routed; sign-off PASS
                                                                                    (record-compact-2817a1a)
================  ========  =====================================================  ==========================

The build folder of compact-first was not kept when the machine was
replaced. Its figures below come from a rebuild of commit 9f73204 in a build
folder of its own, which stopped at the same step on the same two edges that
the message of commit f60fd67 records. The build folder of compact-second was
likewise rebuilt from commit 5101423, whose layout inputs equal f60fd67's,
before compact-third; its sign-off figures are those of run compact-record
(``runs/signoff_compact.rst``).

Before and after
----------------

Slack is in ps, the worst over the slow (SS) and fast (FF) corners unless a
corner is named.

==============================  ==============  ===============  ================  ============================
Figure                          compact-first   compact-second   compact-third     compact-fourth
==============================  ==============  ===============  ================  ============================
Placement, timing-driven setup  +64.6           +67.0            +67.0             +67.0
Spare modules (cells)           none            54 (810)         56 (840)          56 (840)
Spare cells in a channel mouth  none            30               0                 0
Tree latency at SS (flow)       268.2 to 296.5  260.0 to 285.9   277.7 to 305.4    277.7 to 305.4
Tree repair, setup / hold       +60.2 / 9.9     +46.8 / 8.0      +39.1 / 9.9       +39.1 / 9.9
Global route overflow (edges)   2               0                0                 0
Global route setup / hold       +42.7 / 10.0    +80.8 / 10.0     +33.8 / 10.1      +33.8 / 10.1
Worst mouth, vertical           76.8%           77.2%            77.2%             77.2%
Router markers                  n/a             0                0                 0
ECO before, setup SS / hold FF  n/a             +89.0 / 1.9      +39.8 / 3.4       +39.8 / 3.4
ECO changes                     n/a             none             1 buffer          2 buffers, 5 resized
ECO after, setup SS / hold FF   n/a             +89.0 / 1.9      +39.8 / 5.9       +39.8 / 5.9
Sign-off setup / hold           n/a             +93.2 / 0.4      n/a               +47.4 / 5.3
Sign-off verdict                n/a             PASS, 28 groups  FAIL, electrical  PASS, 28 groups
==============================  ==============  ===============  ================  ============================

compact-first
-------------

The first run routed globally with two edges one track over after the
repairs, both horizontal::

   violation type: Horizontal congestion
     comment: capacity:5 usage:6 congestion:1
     bbox = (99.1800, 146.4900) - (99.7500, 147.0600) on Layer -
   violation type: Horizontal congestion
     comment: capacity:17 usage:18 congestion:1
     bbox = (140.2200, 205.7700) - (140.7900, 206.3400) on Layer -

The first lies in the last gcell column over the west wheel macro's pin edge
(the macro spans x = 91.512 to 99.7 um): the wires that cross the macro on M6
drop there to the sweeper cells that placement packed against its face. The
second is an M4 edge in the column of an M5 strap in the spine, whose via
pads already come off M4 as obstructions, as in release 2.0's run 1g-m4-5.
The first congestion report of the router (five iterations) had eight such
edges, and the last pass left these two. compact-second keeps global
placement off a 3 um strip along each wheel macro's pin face with soft
blockages (``FEX_WHEEL_FACE_STRIP``), and takes nothing off M4 beyond its
obstructions, as release 2.0 does (``FEX_ROUTE_ADJUSTMENTS``). It also adds
the spares.

compact-second
--------------

compact-second routed with no overflow and no router marker, and its timing
ECO found nothing to mend and passed the database through. Its sign-off,
run compact-record, passed with setup +93.2 ps and hold +0.4 ps. A fresh
review of the layout then found two spare modules, m008 and m009, inside the
south channel mouths, which the specification keeps clear: the spare script
kept clear of the 8 um soft blockages at the mouths, not of the 20 um mouth
windows, and the spare check did not test the mouths. The check now reports
each mouth, and on this layout it fails::

   check-spares: spare_m009_dffrs lies in the south B channel mouth
   FAIL check-spares: 30 faults, first: spare_m008_and2 lies in the south A channel mouth

The review also found that the grid had silently dropped the two west-edge
VDD straps of the grid script, which in this die land on the first VSS pad
column's straps, and that 0.4 ps of hold left no margin against the 1.5 ps by
which sign-off read the worst hold below the ECO's own timing (+1.9 ps at
FF).

compact-third
-------------

compact-third keeps every spare module clear of the mouths, lays the
west-edge straps only where they fit (the grid log says that this die gets
none, with its first VSS pad column centred 11.872 um from the edge), and
counts hold below 5 ps as missed in the ECO. The lattice moved (shifted
38.75 um east instead of 23.25 um north, 56 modules), the channel mouths
routed as before, and the ECO added one hold buffer, which took hold to
+5.9 ps. Sign-off, run record-compact-458fb43, stopped after its electrical
group failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 358 s
           fail slew/func/SS: 1 pins over; worst port_buffer_scan_out_2/A 0.3257 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst port_buffer_scan_out_2/A 0.3257 ns (at most 0.32)

The pin is the input of the north port buffer of ``scan_out[2]``, at the end
of a 179 um net on M5 and M7 from the chain's output gate (an AND2x2) in the
spine, which the ECO's own extraction had put under 320 ps.

Setup fell from +80.8 ps to +33.8 ps at global routing between compact-second
and compact-third. The worst path of compact-fourth, which has the same
placement, is in the register port in the north band (below). Placement
before the spares is the same in both runs, so the change follows from where
the spares and the clock tree (its latency at SS rose by about 18 ps) moved
the cells; the path was not traced further, and +39.8 ps is 3.6% of the
period.

compact-fourth
--------------

compact-fourth holds every pin to 304 ps of transition in the ECO, 5% inside
the limit (``FEX_ECO_MAX_TRANSITION``). The ECO found six pins above it and
mended them with one buffer and five gates resized, the ``scan_out[2]`` gate
among them, and one hold buffer, with no router marker after rerouting 24
nets. Sign-off, run record-compact-2817a1a (``signoff run
signoff/fex_compact.toml --record``), gave SIGNOFF PASS fex_compact with 28 groups passed (setup +47.4 ps at
SS, hold +5.3 ps at FF), and its figures
stand in runs/signoff.csv and ``runs/signoff_compact.rst``.

Worst paths by class
--------------------

``make measure-compact`` timed compact-fourth's routed layout at each mode and
corner, one session each, with the flow's extraction, and listed every
endpoint within 150 ps of setup or 15 ps of hold. Nothing misses.

=================  ==============  ================================================  ===================================
Class              Worst (ps)      Endpoint                                          Start point
=================  ==============  ================================================  ===================================
other (register    +39.8           ``u_core_registers.stale_quad[0][24]``            ``u_core_registers.stale_pair[0][0]``
port)
sweeper            +42.2           ``u_sweeper.check_idle_left_q[31]``               ``u_sweeper.age_profile_q[2]``
merge_forward      +54.9           ``u_bank_5.wr_entry[24]``                         ``u_bank_5.u_hazard.count_before[1]``
wheel              +60.9           ``u_wheel.prep_distance_q[31]``                   ``u_core_registers.cfg_tick_shift[2]``
bank_queue         +101.6          ``u_bank_queue_4.tail_bytes[39]``                 ``u_ingress.xfer_update_entry[53]``
west_port          +115.5          ``upd_ready``                                     ``u_reset_sync_core.second_stage``
macro_write        +145.8          ``u_bank_1.u_state.u_macro/addr_in[1]``           ``u_bank_queue_1.head_index[0]``
macro_read,        none within
east_port,         150 ps
time_now_port,
crossing
hold (func and     +6.2 at FF      ``u_bank_3.cl_record[245]/SI``                    ``u_bank_queue_3.g_entry[2].value[15]``
shift)
=================  ==============  ================================================  ===================================

At the slow corner 355 setup endpoints lie within 150 ps, and at the fast
corner 4,837 hold endpoints within 15 ps, all on scan inputs in both modes.
The shift mode has no setup endpoint within 150 ps at its 10 ns period.

Channel mouths
--------------

The flow's route check gave these loads at global routing, in the 20 um of
each channel next to the spine:

=========  ======================  =========================  =========================
Mouth      compact-first           compact-second             compact-third and -fourth
           vertical / horizontal   vertical / horizontal      vertical / horizontal
=========  ======================  =========================  =========================
south A    68.8% / 54.3%           70.0% / 49.9%              69.9% / 50.0%
south B    69.4% / 57.7%           69.5% / 53.2%              69.5% / 53.2%
north A    73.8% / 54.4%           73.9% / 50.0%              74.5% / 50.0%
north B    76.8% / 56.5%           77.2% / 51.9%              77.2% / 52.0%
=========  ======================  =========================  =========================

The trial forecast about 77% for the worst mouth, and the bar is about 85%.

Spares and utilization
----------------------

``make GRADE=compact check-spares`` on compact-fourth's final DEF: 840 spare
cells in 56 modules, 0.26% of the 317,591 components with fill, 0.72% of the
116,519 that are not fill, decap or tap cells, and 1.11% of the 75,533 cells
of the synthesized netlist; no spare cell in a channel mouth; the farthest
site from a spare of each kind is 33.94 um (``dff``), within 35 um, measured
as the Manhattan distance from a site centre to the spare cell's centre.
``check-spares-removed`` fails the check on a copy without the module that
leaves the largest hole.

``check-utilization`` on compact-fourth's placed design gives 57.98% of the
74,962.5 um2 of rows with the spares (116.8 um2 of them) and 57.83% without,
against the bound of 58.5% and release 1.1's 51.95%.

Releases 1.0, 1.1 and 2.0
-------------------------

compact-third changed three scripts that the releases also run (the spare
script runs only where a build sets a lattice pitch, the grid script and the
timing ECO). The releases were rebuilt from an empty build folder with the
changed scripts (``make place``, ``make eco eco1``, ``make GRADE=1g eco``),
and their final DEFs kept the released checksums:

.. code-block:: text

   build/backend/results/asap7/fex/eco/6_final.def: OK
   PASS check-release-def
   build/eco1/backend/results/asap7/fex/eco/6_final.def: OK
   PASS check-release-def-eco1
   build/grade_1g/backend/results/asap7/fex/eco/6_final.def: OK
   PASS check-release-def-1g

compact-fourth changed only the ECO's transition limit, which the releases do
not set.

Layout
------

.. image:: layout_compact.png
   :width: 260

compact-fourth's routed layout (``make GRADE=compact picture_routed``): the
record rows at the south and north, each channel's state column on its
centre line, the wheel macros at the spine centre and the export macros at
its east end.
