Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 92db7fd with an empty build folder. It synthesized the
frozen RTL, ran the floorplan, scan, placement, clock tree, routing, GDS and views, then the whole
sign-off in both modes at the three corners, then the project checks. The flow took about 15 minutes
and the sign-off 47 minutes on a shared machine::

   SIGNOFF FAIL fex (not signed off): 24 passed; failed: routing, ir, drc, slack, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The run came before the open items were listed, so its verdict is FAIL. With the list, the same
failures give OPEN. Function, logic, timing closure of the functional mode, electrical rules, LVS,
power and the goals pass.

Figures
-------

=================================  ==============================  =====================
Figure                             Value                           Limit or goal
=================================  ==============================  =====================
Synthesized cells                  75,508                          147,000 (1.5 x 98,000)
Setup slack, func, SS / TT / FF    +57.1 / +196.4 / +235.4 ps      0
Hold slack, func, SS / TT / FF     +11.0 / +5.9 / +1.6 ps          0
Setup slack, shift, SS             +214.9 ps                       0
Hold slack, shift, FF              -6.8 ps                         0
Clock latency, clk_core, SS        302 ps (mean arrival)           350 ps
Clock skew                         34.8 ps                         80 ps
Clock slew at registers, TT        30.1 ps                         60 ps
Power, workload                    131.7 mW (120.2 mW in SRAMs)
IR drop, VDD / VSS                 5.27% / 4.87%                   2.5%
Router markers                     7                               0
bench_update_rate_pct              100                             100
bench_sweep_rate_pct               99.67                           99
=================================  ==============================  =====================

Failures by class
-----------------

::

   fail drop/VDD: 5.269 % (at most 2.5), 33.2 mV at u_bank_1.u_state.u_macro (58.756, 20.856)
   fail drop/VSS: 4.873 % (at most 2.5), 30.7 mV at u_bank_1.u_state.u_macro (58.756, 21.24)
   fail rule/M9.W.5: 8 of 'Max. width of M9 : 2000nm' at (167.50, 176.17) in fex, ...
   fail rules/Metal_Spacing/M4: 6 ... _026136_ and inst:u_bank_0.u_state.u_macro at 62.924 42.000 um ...
   fail rules/Short/M4: 1 ... _028728_ and inst:u_export_queue.u_beat1.u_macro at 191.794 157.308 um
   fail hold/shift/FF: -0.006762 ns (at least 0), scan_in[0] to u_ahb_slave.core_write_data[20]$_DFF_P_/SI

The power grid causes the first three. The state macros are 8.36 um wide and only one or two M5
straps cross each, so their supply enters through a few vias and the drop peaks there. The M9 straps
are drawn 12 um wide under each pad, where the deck allows 2 um. The router markers lie where two
macros abut without a gap (the stacked state macros of each channel and the two export macros). The
shift-mode hold miss is on the first scan input, which the flow of this commit budgeted on the core
clock. The flow was corrected after this commit, and the run route-scan-clock passed slack with it.
``record`` fails because ``runs/signoff.csv`` has no row yet.

Project checks
--------------

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
check-latency          6 cycles from acceptance to stored record     PASS
check-reset-x          7 control outputs known after reset           PASS
check-scan             28 chains shifted through                     PASS
check-slvt             2.53% of instances                            PASS
check-utilization      52.36% against the 52% of the outline         FAIL
=====================  ============================================  =======

The checks stopped at the first failure in that run, so check-rules and check-clock were run
afterwards on the same layout with ``make -k``. The signoff target now runs every check whatever the
earlier ones give. check-rules found no shape of the 185,880 on M6 and M7 across a reserved track and
a free site on each side of all 43,928 listed cells, but 177 clock wire pieces below M6 on nets that
it counts as trunk, 158 of them on nets that feed clock gates::

   PASS track: none of 185880 shapes on M6 and M7 crosses a reserved track
   PASS padding: 43928 cells with a free site on each side
   FAIL trunk: 177 trunk wires below M6 (158 on nets that feed clock gates), 0 trunk nets without wiring

check-clock passed at both corners, with the macros' clock pins counted among the sinks:

======  ==========  ===============
Corner  Skew (ps)   Insertion (ps)
======  ==========  ===============
SS      46.8        321.1
FF      22.6        212.9
======  ==========  ===============
