Power grid from a budget
========================

The clean run (clean-92db7fd) failed static IR drop on both rails, DRC on the
M9 width and routing at the macro seams::

   fail drop/VDD: 5.269 % (at most 2.5), 33.2 mV at u_bank_1.u_state.u_macro (58.756, 20.856)
   fail drop/VSS: 4.873 % (at most 2.5), 30.7 mV at u_bank_1.u_state.u_macro (58.756, 21.24)
   fail rule/M9.W.5: 8 of 'Max. width of M9 : 2000nm' at (167.50, 176.17) in fex, ...
   fail rules/Metal_Spacing/M4: 6 ... _026136_ and inst:u_bank_0.u_state.u_macro at 62.924 42.000 um ...

Cause
-----

The worst drop sat on the state macros. Each draws 4.06 mW in the analysis
(1.5 mW estimated plus its Liberty power) over an 8.36 um column, almost four
times the density of a record macro, and only one or two M5 straps of 5.4 um
pitch crossed each column. Their current entered through a handful of V5
cuts of 11.8 ohm and one-track M6 straps every 5.12 um. Column A (x = 58.8)
dropped 33 mV and column B (x = 176.3) 23 mV, because column A was crossed by
one VDD strap and column B by two. The M9 straps were 12 um wide under the
pads, six times the kit's maximum.

Fix
---

The grid was derived again from a budget (specification, Power grid and IR
drop): dense M5 straps and one-track M6 and M7 straps over every macro, cuts
at every crossing, 1.5 um M8 straps at 5 um, and four 2 um M9 straps under
each pad with the feed points on them. A reviewer with no part in the grid
worked the first draft and showed seven cases (design review G1 to G7): the
grid generator had kept two of four M9 straps per pad, the south corners and
not the state columns were the worst case, the M8 spacing was under the
kit's 1.0 um, and some cuts only touched their wires. All were fixed before
the run below. The stacked state macros and the export macros now stand
0.192 um apart.

Run grid-budget
---------------

Layout of the merged grid on the frozen outline, flow to the final database
with the hold margin of the time (5 ps), then ``signoff run --only
ir,routing,slack``::

   Worstcase IR drop: 5.75e-03 V     Percentage drop  : 0.91 %     (VDD)
   Worstcase IR drop: 4.34e-03 V     Percentage drop  : 0.69 %     (VSS)
   note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 420 points of power.sources
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row fex:routing:*: remove the row
   figures: wire_length_um=1.1662e+06 period_ns=1.111 setup_slack_ns=0.086133 hold_slack_ns=0.002974

The only failures are the pending rows of the clean run, which no longer
match anything. ``scripts/ir_map.py`` drew the map below (``runs/ir_map.png``,
VDD left and VSS right, full scale 2.5%). The worst pins lie along the south
edge below the west and east record macros, where the derivation put the
worst case, and every macro stays below 1%.

.. image:: ir_map.png
   :width: 300

==============================  ===================  ===================
Figure                          clean-92db7fd        grid-budget
==============================  ===================  ===================
IR drop, VDD                    5.27%                0.91%
IR drop, VSS                    4.87%                0.69%
Worst place                     state macro, bank 1  south edge, x = 153
Router markers                  7                    0
Setup / hold slack, sign-off    +57.1 / -6.8 ps      +86.1 / +3.0 ps
==============================  ===================  ===================

The drop is well below the derivation's one-dimensional estimate of about
2.0%, which left out the current that the M8 mesh spreads to the next
columns. Both rest on the estimated SRAM powers. DRC was not run on this
layout, so the M9 width and the M8 spacing are confirmed by the whole run.
