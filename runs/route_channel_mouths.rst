Channel mouths and the first routed pass
========================================

Global routing is checked for overflow and for the load at the four channel
mouths, the 20 um of each channel next to the spine, where the design review
expected the queue, sweeper and close buses to meet the hold buffers of the
macro inputs. Detailed routing starts only when global routing leaves no
overflow and setup misses by no more than 60 ps.

Overflow at the macro pin edges
-------------------------------

With the platform's capacity adjustment of 25% on M2 to M7, global routing
ended with 16 overflowing edges, and 6 were left after repair. All of them lay
on the pin edges of the record and export macros, and the detailed routing
step refused to start::

   violation type: Horizontal congestion
     comment: capacity:17 usage:19 congestion:2
     bbox = (150.4800, 83.7900) - (151.0500, 84.3600) on Layer -
   route check: overflow 6.0, setup 47.57 ps, hold 7.25 ps
   Error: detail route: global routing left 6.0 overflowing edges

More congestion iterations (100 instead of 30) left the 16 edges as they were.
The M5 straps and the reserved M6 and M7 tracks already come off as
obstructions, so the adjustment counted them twice there. With 15% on M2 to M7
and 5% on M5 and M6 the overflow is zero, and the mouths are at 57 to 71% of
their capacity, close to the 70% that the plan derived.

==============================  ===================  ===================
Figure                          Adjustment 25%       15%, M5 and M6 5%
==============================  ===================  ===================
Overflow, first route           16                   0
Overflow after repair           6                    0
Vertical load, channel mouths   70 to 79%            62 to 71%
Setup after repair              +47.6 ps             +45.4 ps
Hold after repair               +7.3 ps              +7.3 ps
==============================  ===================  ===================

Detailed routing
----------------

Detailed routing took 34 s and went from 7,461 markers to 7 in seven rounds.
The 7 that stay are all on M4 pins at the seam between two macros that the
floorplan stacks without a gap: the two state macros of each channel column
and the two export macros::

   violation type: Metal Spacing
     srcs: net:_025777_ inst:u_bank_0.u_state.u_macro
     bbox = (62.9120, 41.9760) - (62.9360, 42.0240) on Layer M4
   violation type: Short
     srcs: net:_028369_ inst:u_export_queue.u_beat1.u_macro
     bbox = (191.7580, 157.2960) - (191.7950, 157.3200) on Layer M4

A pin that ends at the seam cannot be reached without coming too close to the
neighbouring macro, so routing settings cannot clear them. The stacked macros
need a gap of a few M4 pitches in the macro placement. The final report gave
+59.9 ps of setup slack on extracted wires.
