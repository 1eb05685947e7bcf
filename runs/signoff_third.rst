IR drop at the state macros and the last scan input
===================================================

The run route-netnames keeps every port on its own net, moves the feed points
onto the centred M9 straps, and keeps 10% from the slew limits. Sign-off ran
structure, slack, electrical, sdc, power and ir on it. Structure and
electrical now pass, and power passed at 132 mW.

IR drop
-------

The first drop that sign-off could compute with the bump feed fails on VDD.
The worst nodes are the pins of the state macros, the 8.36 um wide
``fakeram7_256x32`` columns in the channels::

   Worstcase IR drop: 3.32e-02 V
   Percentage drop  : 5.27 %
   u_bank_1.u_state.u_macro,VDD,M1,58.7560,20.8560,0.596805
   u_bank_0.u_state.u_macro,VDD,M1,58.7560,62.8560,0.601458

A state macro is crossed by only one or two of the 0.12 um M5 straps at their
5.4 um pitch, so its 1.5 mW enters through a few vias, while the record
macros with 6 mW each drop less. The macro grid over these columns needs more
M5 straps or wider ones. VSS was not reported, because the run was stopped to
check the next layout.

Scan input 0
------------

One shift-mode hold check still failed by 6.8 ps, from ``scan_in[0]`` into the
first flop of the fabric chain. The flow had timed that input on the core
clock, because it compared the database's escaped register name with the
timer's plain one, and hold between the two clocks is not checked. The names
are now compared without escapes, and the run route-scan-clock gives the
input the fabric clock. Sign-off then passed slack (45 of 45 items, setup
+91 ps and hold +1.5 ps over both modes and three corners) and electrical on
it::

   PASS  slack        45 of 45 items passed, 706 s
   figures: period_ns=1.111 setup_slack_ns=0.091223 hold_slack_ns=0.001475

The other checks were not run on route-scan-clock.

========================  ==================  ==================
Figure                    route-ports         route-netnames
========================  ==================  ==================
Structure                 57 undriven nets    pass
Electrical                4 slew pins         pass
Shift hold, FF            -6.8 ps             -6.8 ps
IR drop, VDD              feed off straps     5.27%
Power                     pass                132 mW
========================  ==================  ==================
