Clock trunks on M6 and M7
=========================

The manufacturability rule holds clock trunks to M6 and M7, with nothing below M6 but the via
stacks to their pins. The rule check of the clean run found 177 trunk wire pieces below M6, 158 of
them on nets that feed clock gates, while the specification then counted a clock gate as a sink of
a leaf cluster. The definition is now one, in the specification's clock tree section (Trunk and leaf
nets): a clock net is a trunk net when a buffer or inverter of the tree lies below it, through clock
gates too. ``scripts/check_rules.tcl`` traces ``clk_core`` and ``clk_fabric`` by it.

The tree
--------

The tree has 1,933 nets. 668 are trunk nets: 570 feed only buffers, 61 only clock gates and 37
both. The 1,265 leaf nets drive registers (1,245) or SRAM clock pins (20). Each of the 197 clock
gates has a subtree of its own, with 1 to 18 buffers over 8 to 320 registers, so every net into a
gate is a trunk net. No net carries both registers and a gate, so the former and the present
definition pick the same 668 nets on this tree. The new case ``rules_gated`` has such a net (a gate
with a buffer below it and a register beside it on the same net), routed partly on M4: the former
check passed it and the present one fails it::

   clknet_gate: M4 wire (9.604 5.468) (9.628 5.832) away from its pins, buffers behind a clock gate below
   FAIL trunk: 1 trunk wires below M6 (1 on nets with buffers behind a clock gate), 0 trunk nets without wiring

``check-cases`` was run for the six ``rules_*`` cases and the two ``clock_*`` cases, and all eight
gave their expected verdicts. The other cases were not run.

Cause
-----

The flow sets ``set_routing_layers -clock M6-M7``. The router's help gives that range to "clock nets
that reach no clock pin of a register or macro". The Liberty view marks the ``CLK`` pin of
``ICGx1`` as a clock pin but not as a register clock (``is_register_clock`` 0, ``is_clock`` 1), so
it was tried on the database. Three global routes were made on the clock tree database of the
earlier layout, each counting the guide boxes below M6 other than the gcell of a pin:

* grt-probe-plain: routed as the flow does.
* grt-probe-split: the same, after a buffer was put in front of each gate's ``CLK`` pin on the 61
  nets that feed only gates, so that those nets touch only buffer inputs.
* grt-probe-held: the same as plain, with every trunk net given M6 to M7 as its own layer range.

=================  ====  ==================  ==================  =================
Trunk nets         Nets  grt-probe-plain     grt-probe-split     grt-probe-held
=================  ====  ==================  ==================  =================
Buffers only       570   6 nets, 23 boxes    8 nets, 27 boxes    12 nets, 35 boxes
Gates only         61    56 nets, 247 boxes  1 net, 1 box        2 nets, 2 boxes
Gates and buffers  37    37 nets, 818 boxes  37 nets, 811 boxes  5 nets, 10 boxes
=================  ====  ==================  ==================  =================

The router chooses the layer range of a net from the pins on the net itself and counts a clock
gate's ``CLK`` pin as a register clock pin. A net that touches a gate is routed as a leaf net on
M2 to M7, whatever lies below the gate. The boxes that remain under the per-net range are single
gcells beside a pin and the taller top row of gcells at the clock ports.

Fix
---

A buffer in front of each gate would not meet the definition, because the short net from that
buffer to the gate is still a trunk net and would fall to the signal layers. Gates that drive their
registers directly would make the nets into them leaf nets, but the 197 gates drive 24,600
registers, up to 320 each, which would take several hundred copies of the gates and change the
netlist that equivalence and scan are checked on. That was not tried.

The routing preparation (``flow/route.tcl``) now traces the trees by the definition and hands the
668 trunk nets to a routing hook in the tool settings, which holds them to M6 and M7 with the
router's own per-net layer range. The clock tree itself is unchanged.

Runs
----

Both runs started from the placed database of the earlier layout, with the tree rebuilt:

* trunk-hold: the hook, with the hold margin at 5 ps.
* trunk-margin: the same with the hold margin at 10 ps, which the flow now uses.

At global routing trunk-hold kept 43 guide boxes below M6 on 15 trunk nets, all single gcells beside
a pin or in the top row at the clock ports, and detailed routing left no trunk wire below M6 beyond
the stacks. trunk-hold missed hold at sign-off by 1.1 ps at the fast corner, into an SRAM write data
pin::

   fail hold/func/FF: -0.001079 ns (at least 0), u_bank_3.buffer_older[20]$_DFF_P_/QN to u_bank_3.u_state.u_macro/wd_in[20]

The flow's own hold figure had moved from +7.4 ps at global routing to -2.7 ps after extraction, on
scan input paths whose routed wires came out faster than estimated. The nets into the gated branches
also changed layers, and the clock arrivals at the registers compared on those paths moved by up to
2.5 ps against the earlier layout. The hold margin was raised to 10 ps, and sign-off slack passed at
every corner in both modes, including the shift-mode hold that is listed as open::

   FAIL  slack        45 of 46 items passed, 1002 s
         fail pending/hold/shift/*: nothing fails under the pending row fex:slack:hold/shift/*: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.043725 hold_slack_ns=0.002121

===================================  ==============  ============  =============  =============
Figure                               clean-92db7fd   trunk-before  trunk-hold     trunk-margin
===================================  ==============  ============  =============  =============
Trunk wires below M6 (check-rules)   177             172           0              0
of them on nets into gated branches  158             153           0              0
Reserved tracks and padding          pass            pass          pass           pass
Skew SS / FF (check-clock, ps)       46.8 / 22.6     not run       46.3 / 22.2    47.0 / 22.6
Insertion SS / FF (check-clock, ps)  321.1 / 212.9   not run       321.8 / 213.5  322.9 / 214.8
Setup, flow final report (ps)        see its record  +87.9         +92.7          +41.6
Hold, flow's timer, one SPEF (ps)    see its record  +0.2          -2.7           -1.5
Sign-off setup / hold (ps)           +57.1 / -6.8    not run       +94.1 / -1.1   +43.7 / +2.1
Global-route overflow                0               not read      0              0
Router markers                       7               not read      7              7
Hold buffers                         not read        not read      21,710         25,535
Design area (um2)                    46,647          not read      46,585         46,984
===================================  ==============  ============  =============  =============

clean-92db7fd is the whole sign-off from a clean checkout, whose rule check counted trunk nets by
the former definition. trunk-before is ``make check-rules`` on the routed layout that the runs
started from, a later layout of the same RTL whose rule check had not been recorded. The former
definition gives it the same 172 pieces. Its setup figure is from its final report, and its hold
figure from the same timing session as the two runs (the flow's timer with the one extracted SPEF
at both corners). The seven router markers are those of the open routing item, where macros abut.
Sign-off was run with ``--only slack`` alone: the other checks, the views and GDS were not run on
these layouts.

Open
----

The layer range per net is the router's own setting, applied by the hook in the tool settings. With
a router that takes only OpenROAD's commands, the routing preparation says that no hook is set, and
the trunk nets then get the clock layers only where that router gives them. The guide counts at
global routing come from a script that was run by hand and is not committed. The figures of
paths that touch the SRAMs rest on their typical timing views and are estimates.
